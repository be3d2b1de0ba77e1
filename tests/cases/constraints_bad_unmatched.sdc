# Slice constraints with a port name that matches nothing, which the flow checks must refuse

source constraints/cre_slice/func.sdc
set_input_delay -clock core_clk -max 550 [get_ports rx_dta*]
