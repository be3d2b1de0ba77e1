# After global placement

# Stitch the scan chains by location while cells may still move
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# Join the new cells of the stage to VDD and VSS
global_connect
