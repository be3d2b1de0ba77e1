# Netlist and parasitics of one level

set level $::env(LEVEL)
set out $::env(OUT)
set corners $::env(CORNERS)
set parasitics $::env(PARASITICS)
file mkdir $out
puts "level: $level from $::env(DB), parasitics $parasitics"

read_db $::env(DB)

# Read the first corner's views, to tell logic from physical-only cells
set corner [lindex $corners 0]
foreach library [glob $::env(LIB_DIR)/asap7sc7p5t_*_${corner}_nldm_*.lib* $::env(LIB_DIR)/*_${corner}.lib] {
  read_liberty $library
}
if {[info exists ::env(LEVEL_VIEWS)]} {
  read_liberty $::env(LEVEL_VIEWS)/cre_slice_${corner}.lib
}

# Drop cells without a timing view, and refuse any that has signal pins
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set physical {}
set untimed {}
dict for {name count} $masters {
  if {[sta::find_liberty_cell $name] ni {NULL ""}} continue
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals} {
    lappend untimed "$name ($count)"
  } else {
    lappend physical $name
    puts "level: leaving out $count $name, which has no signal pin"
  }
}
if {[llength $untimed]} {
  puts "level FAIL: cells with signal pins and no timing view: $untimed"
  exit 1
}

# Write the netlist
write_verilog -remove_cells $physical $out/$level.v
puts "level: wrote $out/$level.v"

# Write one SPEF a corner. The ASAP7 rules hold a single process corner, so
# one extraction serves all three.
if {$parasitics eq "extract"} {
  source [file join [file dirname [info script]] ../../flow/common/via_resistance.tcl]
  set_via_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  foreach corner $corners {
    write_spef $out/${level}_$corner.spef.raw
    puts "level: extracted $out/${level}_$corner.spef.raw"
  }
} elseif {$parasitics eq "estimate"} {
  # Development only: placement estimates, with the level's own wire layers
  source $::env(LEVEL_SETUP)
  estimate_parasitics -placement -spef_file $out/${level}_[lindex $corners 0].spef.raw
  foreach corner [lrange $corners 1 end] {
    file copy -force $out/${level}_[lindex $corners 0].spef.raw $out/${level}_$corner.spef.raw
  }
  puts "level: estimated parasitics from placement, not extracted"
} elseif {$parasitics ne "given"} {
  puts "level FAIL: unknown parasitics source $parasitics"
  exit 1
}
puts "level PASS: $level"
