# Engine top, functional mode

# Times in ps, capacitance in fF

# Clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 40 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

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
set_max_transition -clock_path 60 [get_clocks {core_clk apb_clk}]

# Hold scan shift off. The scan paths and scan_en itself are timed in the
# shift mode.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The flow repairs the output ports to a tighter slew than the limit,
# because the slice's routed port wires read up to 46 ps more in
# extraction than in the flow's estimate (rpt_data[4], 146 ps against
# 100 ps at SS). Sign-off keeps the limit.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_max_transition 60 [all_outputs]
}

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival core_clk]
set apb_io [at_mean_arrival apb_clk]

set rail_inputs [get_ports -filter "direction == input" rail*]
set rail_outputs [get_ports -filter "direction == output" rail*]
set_input_delay {*}$core_io -max 500 $rail_inputs
set_input_delay {*}$core_io -min 0 $rail_inputs
set_output_delay {*}$core_io -max 500 $rail_outputs
set_output_delay {*}$core_io -min 0 $rail_outputs

set host_inputs [get_ports {desc_valid desc_data* cpl_ready scan_en scan_in*}]
set host_outputs [get_ports {desc_ready cpl_valid cpl_data* scan_out*}]
set_input_delay {*}$core_io -max 680 $host_inputs
set_input_delay {*}$core_io -min 0 $host_inputs
set_output_delay {*}$core_io -max 680 $host_outputs
set_output_delay {*}$core_io -min 0 $host_outputs

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_io -max 4500 $apb_inputs
set_input_delay {*}$apb_io -min 0 $apb_inputs
set_output_delay {*}$apb_io -max 4500 $apb_outputs
set_output_delay {*}$apb_io -min 0 $apb_outputs

# Resets
#
# core_rst_n and apb_rst_n are asserted asynchronously into the reset
# synchronizers of both domains and released through them. Bound the wire to
# one core_clk period so that assertion reaches every first stage within a
# cycle, and drop the hold check, which the synchronizers make meaningless.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# Clock domain crossings
#
# The APB port and the register bank meet by a request and acknowledge
# handshake through two-flop synchronizers, with the address, write data,
# read data and status held stable until the handshake has passed. The core
# reset also reaches the APB domain through its own synchronizer. Every path
# between the two clocks is one of these. Bound each to one core_clk period,
# so the held words settle well before the two-stage synchronizer passes the
# request or acknowledge, and drop their hold checks, which have no meaning
# between asynchronous clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
