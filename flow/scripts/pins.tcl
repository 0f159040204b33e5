# Pin placement

source [file join [file dirname [info script]] common.tcl]
open_stage macros

source $flow_dir/$level/pins.tcl

save_stage pins
