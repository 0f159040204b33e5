# Detailed route

source [file join [file dirname [info script]] common.tcl]
read_db $build_dir/global_route.odb
if {![grt::have_routes]} {
  error "global_route.odb holds no global routes"
}

# Route on the global router's layers
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 10 -verbose 1

# Count the markers that the router leaves
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
  set file [open $report_dir/route_drc.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type*" [string trim $line]]} {
      incr markers
    }
  }
  close $file
}
puts "Router violations: $markers"
set out [open $report_dir/route.rpt w]
puts $out "router_violations $markers"
close $out

save_stage detail_route
