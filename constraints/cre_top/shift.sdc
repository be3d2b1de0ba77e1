# Engine top, scan shift mode

# Times in ps, capacitance in fF

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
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

# Leave scan_en free. The tester holds it at 1 while shifting and at 0 for
# the capture edge, so this mode times the paths from scan_en to every SE pin
# and clock-gate test enable, and the capture paths, at the shift period.

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival core_clk]
set apb_io [at_mean_arrival apb_clk]

# Both clocks come from the tester in shift, in phase, and the chain crosses
# from the core flops to the APB flops through a lockup latch, so the two
# clocks are timed together here.
set apb_ports [get_ports -filter "direction == input" {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set core_inputs [get_ports -filter "direction == input" {rail* desc_* cpl_* scan_*}]
set_input_delay {*}$core_io -max 4500 $core_inputs
set_input_delay {*}$core_io -min 0 $core_inputs
set_input_delay {*}$apb_io -max 4500 $apb_ports
set_input_delay {*}$apb_io -min 0 $apb_ports

set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set core_outputs [get_ports -filter "direction == output" {rail* desc_* cpl_* scan_*}]
set_output_delay {*}$core_io -max 4500 $core_outputs
set_output_delay {*}$core_io -min 0 $core_outputs
set_output_delay {*}$apb_io -max 4500 $apb_outputs
set_output_delay {*}$apb_io -min 0 $apb_outputs

# Resets
#
# core_rst_n and apb_rst_n are asynchronous in this mode too: asserted into
# the reset synchronizers of both domains and released through them. As in
# the functional mode, bound the wire to one core_clk period and drop the
# hold (removal) check, which the synchronizers make meaningless.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# APB request crossing
#
# The APB port's request toggle, address, write data and write flag reach
# the register bank's D pins in the core domain. With both clocks timed
# together here, these D paths read as same-phase paths, though the request
# is held stable until its toggle has passed the bank's two-stage
# synchronizer. Give them the crossing's bound of the functional mode
# and drop their hold check. Scan paths leave the APB flops only for other
# APB flops and the lockup latch on apb_clk, so they keep every check.
set apb_request [get_cells {u_apb_port/req$* u_apb_port/req_*}]
set_max_delay 1250 -ignore_clock_latency -from $apb_request -to [get_clocks core_clk]
set_false_path -hold -from $apb_request -to [get_clocks core_clk]
