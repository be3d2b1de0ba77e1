# Rail slice, functional mode

# Times in ps, capacitance in fF

# Clock
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The staging macro has a typical view only, so its own delays get 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Long-life grade, written by make grade
if {[info exists ::env(GRADE_DIR)]} {
  source $::env(GRADE_DIR)/derate.sdc
} else {
  source build/grade/derate.sdc
}

# Electrical limits
set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [get_clocks core_clk]

# Hold scan shift off. The scan paths and scan_en itself are timed in the
# shift mode.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load. Timing views are written without the driving cell,
# which the model would otherwise count into every arc.
if {![info exists ::env(ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# The flow repairs the output ports to a tighter slew than the limit,
# because the slice's routed port wires read up to 46 ps more in
# extraction than in the flow's estimate (rpt_data[4], 146 ps against
# 100 ps at SS). Sign-off keeps the limit.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_max_transition 60 [all_outputs]
}

# Port budgets
#
# Rail ports (north edge) face the top's rail ports through one port buffer
# and under 10 um of wire. The top gives the rail outside 500 ps, and the
# buffer (BUFx4 at SS with the grade, about 30 ps) and its wire bring that
# to 550 ps at the slice pin.
#
# Strip ports (south edge) are driven by, or captured in, the top's own
# strip registers below the slice. Clock to output of such a register (about
# 60 ps), two repeaters and up to 60 um of strip wire come to about 150 ps,
# which is rounded up to 250 ps, leaving the slice 960 ps.
source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival core_clk]

set north_inputs [get_ports {rx_valid rx_data* rx_sop rx_eop rx_flow* rx_header* tx_ready cd_out_ready}]
set north_outputs [get_ports {rx_ready tx_valid tx_data* tx_sop tx_eop tx_header* cd_out_valid cd_out_data*}]
set_input_delay {*}$core_io -max 550 $north_inputs
set_input_delay {*}$core_io -min 0 $north_inputs
set_output_delay {*}$core_io -max 550 $north_outputs
set_output_delay {*}$core_io -min 0 $north_outputs

set south_inputs [get_ports {cd_in_valid cd_in_data* cfg_enable cfg_slot_timeout* rst_n scan_en scan_in*}]
set south_outputs [get_ports {cd_in_ready rpt_valid rpt_data* scan_out*}]
set_input_delay {*}$core_io -max 250 $south_inputs
set_input_delay {*}$core_io -min 0 $south_inputs
set_output_delay {*}$core_io -max 250 $south_outputs
set_output_delay {*}$core_io -min 0 $south_outputs
