# Detailed placement and placement reports

source [file join [file dirname [info script]] common.tcl]
open_stage resize

detailed_placement
optimize_mirroring
check_placement -verbose

# Stop on a supply pin that is not on the grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Stop on an unconstrained endpoint
estimate_parasitics -placement
check_timing_setup

save_stage place
source [file join [file dirname [info script]] place_reports.tcl]
