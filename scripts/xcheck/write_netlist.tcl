# Gate netlist of a level

set level $::env(LEVEL)
set source $::env(NETLIST_SOURCE)
puts "netlist: $level from $source"

# Open a database, or link a synthesized netlist against the kit's LEFs
if {[string match *.odb $source]} {
  read_db $source
} else {
  set lef_dir $::env(PLATFORM_DIR)/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeregfile_128x64.lef
  if {[info exists ::env(EXTRA_LEFS)]} {
    foreach lef $::env(EXTRA_LEFS) {
      read_lef $lef
    }
  }
  suppress_message ORD 2011
  read_verilog $source
  link_design $level
}

# Apply a test's edit
if {[info exists ::env(EDIT_TCL)] && $::env(EDIT_TCL) ne ""} {
  puts "netlist: applying $::env(EDIT_TCL)"
  source $::env(EDIT_TCL)
}

write_verilog $::env(NETLIST)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(NETLIST)"
