# Rail slice, scan shift mode

# Times in ps, capacitance in fF

# Clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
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

# Leave scan_en free. The tester holds it at 1 while shifting and at 0 for
# the capture edge, so this mode times the paths from scan_en to every SE pin
# and clock-gate test enable, and the capture paths, at the shift period.

# Port drive and load. Timing views are written without the driving cell,
# which the model would otherwise count into every arc.
if {![info exists ::env(ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
#
# The top gives every port 4.5 ns in shift, and the slice takes the same.
# The strip between a host port and a slice pin adds up to 0.5 ns, which the
# shift paths inside the slice have to spare, while rst_n and cfg_enable run
# straight through to cd_in_ready and need the cycle that 4.5 ns a side leaves.
source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival core_clk]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$core_io -max 4500 $inputs
set_input_delay {*}$core_io -min 0 $inputs
set_output_delay {*}$core_io -max 4500 [all_outputs]
set_output_delay {*}$core_io -min 0 [all_outputs]
