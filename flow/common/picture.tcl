# Layout picture of a level

read_db $::env(DB)

# Hide the supply grid and rails, which would cover the cells
set options {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2 Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}

# Cells too small for the picture's scale show as placement density instead
if {[info exists ::env(PICTURE_DENSITY)]} {
  lappend options -display_option [list {Heat Maps/Placement Density} true]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE)
