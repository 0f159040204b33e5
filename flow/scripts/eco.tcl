# Incremental repair of the routed database

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_corners_stage detail_route
set block [ord::get_db_block]

# Drop the global routes read with the database. Repair would otherwise
# update them for each changed net, which stops on this database
# (GRT-0703), so changed nets are estimated from placement instead.
grt::clear_route_guides

# Time on the extracted wires at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_before.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/eco_before.spef
}
report_corner_slack eco_before

# Note each cell's master and place, to find the nets that the repair touches
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set before [cell_state]

# Repair slew, setup and hold on the extracted wires, then legalize the new
# and resized cells
repair_design
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose

# Take the wires off every net of a changed or moved cell, so that the
# router connects them again
set nets {}
dict for {name state} [cell_state] {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Rerouting [dict size $nets] nets of changed cells"

# Give every net new guides; the router keeps the wires that remain
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion_eco.rpt

# Route the changed nets
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
global_connect

save_stage eco
