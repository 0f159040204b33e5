# Macro placement

source [file join [file dirname [info script]] common.tcl]
open_stage floorplan

source $flow_dir/$level/macros.tcl

save_stage macros
