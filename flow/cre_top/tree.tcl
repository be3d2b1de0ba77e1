# Engine top tree edits

set block [ord::get_db_block]

# Balance the top's registers to the slices' registers, middle of range to
# middle of range. Balanced latest to the slices' mean, from views that held
# pin loads alone, the top's registers came 98 ps early in flat timing of
# cre_top-route-9 (389.8 to 463.2 ps against the slices' 495.5 to 553.8 ps
# at SS), and the skew across the hierarchy read 164.1 ps.
set record $::env(SLICE_VIEW_DIR)/cre_slice_SS_clock.txt
set fh [open $record]
set text [read $fh]
close $fh
foreach key {earliest latest} {
  if {![regexp "${key}_arrival_ps\\s+(\\S+)" $text -> slice_$key]} {
    utl::error FLW 954 "No $key clock arrival in $record"
  }
}
balance_rail_roots $::rail_nets {g_rail[0].u_slice/core_clk} $slice_earliest $slice_latest BUFx2_ASAP7_75t_L
