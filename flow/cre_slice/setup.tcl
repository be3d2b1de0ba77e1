# Rail slice stage setup

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on the lowest trunk layer of the grade
source $::env(GRADE_DIR)/clock_layers.tcl
set_wire_rc -clock -layer [lindex $::clock_trunk_layers(cre_slice) 0]
