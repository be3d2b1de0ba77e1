# Engine top, shift mode with scan_en held

# The shift constraints with scan_en held at 1 again, which leaves every scan
# enable without a path. Flat timing must refuse them.
source constraints/cre_top/shift.sdc
set_case_analysis 1 [get_ports scan_en]
