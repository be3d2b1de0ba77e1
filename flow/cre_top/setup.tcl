# Engine top stage setup

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires on the lowest trunk layer of the grade
source $::env(GRADE_DIR)/clock_layers.tcl
set_wire_rc -clock -layer [lindex $::clock_trunk_layers(cre_top) 0]
