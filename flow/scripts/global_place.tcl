# Global placement

source [file join [file dirname [info script]] common.tcl]
open_stage scan_swap

global_placement -timing_driven -density $place_density

# Level's own steps after global placement
if {[file exists $flow_dir/$level/global_place.tcl]} {
  source $flow_dir/$level/global_place.tcl
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
