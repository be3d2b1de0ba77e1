# Engine top tree edits

set block [ord::get_db_block]

# Balance the top's registers to the slices' registers
set record $::env(PROJECT_ROOT)/build/cre_slice/views/cre_slice_SS_clock.txt
set fh [open $record]
regexp {mean_arrival_ps\s+(\S+)} [read $fh] -> slice_insertion
close $fh
balance_rail_roots $::rail_nets {g_rail[0].u_slice/core_clk} $slice_insertion BUFx2_ASAP7_75t_L
