# Floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the kit and the synthesized netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  set tag [string range $vt 0 end-2]
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $build_dir/1_synth.v
link_design $level
read_constraints

# Count the area to place, flops at the size of their scan twins
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^DFFHQNx} [$master getName]]} {
    set cell_area [expr {$cell_area + $area * $scan_flop_growth}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the die: from the level's own outline script where it has one,
# else the core height from the target utilization, taps included
if {[file exists $flow_dir/$level/outline.tcl]} {
  source $flow_dir/$level/outline.tcl
} else {
  set core_width [expr {$die_width - 2 * $core_margin}]
  set rows_area [expr {($cell_area + $macro_area) / $target_utilization / (1.0 - $tap_share)}]
  set row_height 0.270
  set rows [expr {int(ceil($rows_area / $core_width / $row_height))}]
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  puts [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Signals route on M2 to M5, M6 stays free for the top, which sets its own
# top layer
set top_layer [expr {[info exists top_routing_layer] ? $top_routing_layer : "M5"}]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

save_stage floorplan
