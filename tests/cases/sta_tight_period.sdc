# Engine top, functional mode at 2 GHz

# The functional constraints with core_clk redefined at 500 ps, which no
# path of the engine meets. Flat timing must refuse the layout under them.
source constraints/cre_top/func.sdc
create_clock -name core_clk -period 500 [get_ports core_clk]
