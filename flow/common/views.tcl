# Abstract and timing view of a placed level

set level $::env(LEVEL)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
puts "views: $level at $corner from $::env(DB)"

read_db $::env(DB)

# Read one corner only, so the view gets that corner's clock to output
foreach library [glob $::env(LIB_DIR)/asap7sc7p5t_*_${corner}_nldm_*.lib* $::env(LIB_DIR)/*_${corner}.lib] {
  read_liberty $library
}

# Read the constraints without the port driver, which the model would
# otherwise count into every arc
set ::env(ABSTRACT_VIEW) 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the model with the tree's own latency, not the source's
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
puts "views: wrote $out/${level}_$corner.lib"
