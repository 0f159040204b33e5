# Incremental repair of the routed database

source [file join [file dirname [info script]] common.tcl]

# Stop before any work if the level's settings lack what this stage reads
foreach name {setup_margin hold_margin hold_buffer_percent hold_cells load_delay_cells clock_port
    signal_layers clock_layers layer_adjustment} {
  if {![info exists $name]} {
    error "the ECO stage needs $name in flow/$level/settings.tcl"
  }
}
if {[info exists port_hold_margin] && ![info exists port_hold_cells]} {
  error "flow/$level/settings.tcl sets port_hold_margin without port_hold_cells"
}

# The stage runs in two sessions. The first (ECO_STEP=setup) repairs setup
# on a global route of its own and writes eco_setup.odb; the second
# (ECO_STEP=route) repairs slew and hold without global routes, and routes
# the changed nets. Once the global router has routes in a session, a
# buffer that goes in or out leaves a net whose routes miss its pins
# (GRT-0703 at the top's input-endpoint delays, clean-3 trial), and the
# router keeps them after grt::clear_route_guides.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : ""}]
if {$step ni {setup route}} {
  error "ECO_STEP must be setup or route, not '$step'"
}
set state_file $build_dir/eco_setup.state

set ::clock_tree_built 1
open_corners_stage [expr {$step eq "setup" ? "detail_route" : "eco_setup"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
rename_cell_named_nets

# Time on the extracted wires at both corners. The extraction ran in a
# session of its own: the extractor rewrites the routed wires that it reads,
# and the detailed router saw the rewritten wires as 554,198 violations
# (tm-route-6).
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/detail_route.spef
}
report_corner_slack [expr {$step eq "setup" ? "eco_before" : "eco_setup"}]

# Repair hold up to the flow's margin or to the hold slack that the routed
# database already has, whichever is less, so that delay goes in only where
# the repair's own changes cost hold. At the full margin it buffered 33
# endpoints that tm-route-7 met by 9.3 to 15 ps, and their nets came to a
# third of the nets that it routed again (tm-eco-4).
if {$step eq "setup"} {
  set eco_hold_margin [expr {max(0.0, min($hold_margin, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]))}]
}

# Note each cell's layout, place and orientation, and each net's pins. The
# threshold flavours of a cell differ only in their implant layer, so a swap
# between them keeps the cell in place and its wires as they are.
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set layout [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
    dict set state [$inst getName] [list $layout {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
# The first session notes them on the routed database, with the hold
# target, for the second
if {$step eq "setup"} {
  set cells_before [cell_state]
  set pins_before [net_pins]
  set out [open $state_file w]
  puts $out [list $eco_hold_margin $cells_before $pins_before]
  close $out
} else {
  set handle [open $state_file]
  lassign [read $handle] eco_hold_margin cells_before pins_before
  close $handle
  puts [format "Read the routed database's %d cells and %d nets from %s" \
    [dict size $cells_before] [dict size $pins_before] $state_file]
}
puts [format "Repairing hold to %.1f ps" $eco_hold_margin]

# Hold the cones between the ports and their first registers. The top was
# timed and its hold repaired on the block's Liberty views, so a cell or
# buffer added on a port path would change the arcs under it. The walk
# starts at every port but the clock and stops at registers and macros.
set held_nets {}
set held_cells {}
set input_nets {}
foreach cone [eco_port_cones $clock_port] direction {forward backward} {
  lassign $cone cone_nets cone_cells
  foreach net $cone_nets {
    $net setDoNotTouch 1
    dict set held_nets $net 1
    if {$direction eq "forward"} {
      dict set input_nets [$net getName] 1
    }
  }
  foreach inst $cone_cells {
    $inst setDoNotTouch 1
    dict set held_cells $inst 1
  }
}
set held_names {}
foreach net [dict keys $held_nets] {
  dict set held_names [$net getName] 1
}
puts "Holding [dict size $held_nets] nets and [dict size $held_cells] cells between the ports and their registers"

# Give the global router routes of its own that reach the pins of this
# database. The guides read with it do not reach them (GRT-0703 on the
# first ECO trials), and with them cleared, the first threshold swap of a
# setup repair stopped on signal 11 in the router's database callback
# (clean-3). Repair times the nets that it changes on these routes, and
# every other net on the extracted wires read above.
if {$step eq "setup"} {
  grt::clear_route_guides
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  global_route -allow_congestion -congestion_report_file $report_dir/congestion_eco_repair.rpt
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/detail_route.spef
  }
  report_corner_slack eco_global_route

  # Repair setup, then slew and hold, on the extracted wires. Setup is repaired by
  # sizing, threshold swaps and pin swaps only: a buffer's removal or a new
  # buffer tree is built from the global routes of the driver's net, and the
  # routes of a routed net do not reach all of its pins (RSZ-0074 on the
  # clean top, 'found route to 1 pins, expected 2'; signal 11 in
  # GlobalRouter::getPinGridPositions before the global route above).
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
  set_dont_use [get_lib_cells $hold_cells]
  foreach object [concat [dict keys $held_nets] [dict keys $held_cells]] {
    $object setDoNotTouch 0
  }
  report_corner_slack eco_setup_repaired
  save_stage eco_setup
  exit
}

# The second session repairs slew, and hold below, with no global routes,
# as the insertions of top-eco-2 and of every tile manager ECO ran. The
# guides read with the database are dropped, since repair would update
# them for each changed net, which stops (GRT-0703).
grt::clear_route_guides
set_dont_use [get_lib_cells $hold_cells]
repair_design
unset_dont_use [get_lib_cells $hold_cells]
foreach object [concat [dict keys $held_nets] [dict keys $held_cells]] {
  $object setDoNotTouch 0
}

# A level whose ports face the chip (eco_hold_ports 0) delays the endpoints
# of its input paths up to port_hold_margin at every corner. Its own runs
# count the input budgets from the mean clock arrival at its own registers,
# flat timing from the mean over the registers of all levels, which on
# top-eco-1 came 10.6 ps earlier at SS (spoke_data[28], -2.4 ps flat
# against +8.0 ps in the top's sign-off).
set port_targets {}
if {[info exists port_hold_margin]} {
  foreach path [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max $port_hold_margin] {
    dict set port_targets [get_full_name [get_property $path endpoint]] $port_hold_margin
  }
  puts [format "%d endpoints of input paths have under %.1f ps of hold" [dict size $port_targets] $port_hold_margin]
}

# Delay an endpoint at its own pin with the smallest delay cell that brings
# its hold slack to the target without taking its setup slack under the
# margin (or under what it has). Returns the cell, "met" where the endpoint
# already meets the target, or "" where no cell serves.
proc delay_at_pin {pin_name target {cells ""}} {
  global load_delay_cells setup_margin dbu
  if {$cells eq ""} {
    set cells $load_delay_cells
  }
  set endpoint [get_pins $pin_name]
  if {[get_property $endpoint slack_min] >= $target} {
    return met
  }
  set setup_floor [expr {min([get_property $endpoint slack_max], $setup_margin)}]
  lassign [[sta::sta_to_db_pin $endpoint] getAvgXY] found x y
  insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $pin_name] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_hold_delay -net_name eco_hold_delay_net
  set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] \
    -filter "direction == output"]]]
  set chosen ""
  foreach cell $cells {
    replace_cell [get_cells $buffer] $cell
    set setup [get_property [get_pins $pin_name] slack_max]
    if {$setup < $setup_floor} {
      break
    }
    set chosen $cell
    set hold [get_property [get_pins $pin_name] slack_min]
    if {$hold >= $target} {
      break
    }
  }
  if {$chosen eq ""} {
    remove_buffers [get_cells $buffer]
    return ""
  }
  replace_cell [get_cells $buffer] $chosen
  puts [format "Delayed %s by %s: hold %.1f ps, setup %.1f ps" $pin_name $chosen \
    [get_property [get_pins $pin_name] slack_min] [get_property [get_pins $pin_name] slack_max]]
  return $chosen
}

# The input paths' endpoints, while their paths are still timed. Their
# delay cells come from port_hold_cells: the driver's net loses its
# extracted wire when the cell goes in, so the setup read after the insertion
# leaves out the slow edge at the cell's input. An HB4xp67 behind a 19.6 fF
# hop read +17.9 ps there and -78.5 ps routed (spoke_data[31], top-eco-2
# trial). Up to three cells go in one after the other while the endpoint
# is still under the target and its setup allows: one HB1xp67 left
# spoke_data[43] at -2.0 ps of hold with 62.3 ps of setup (clean-3 trial).
set port_delays 0
foreach pin_name [dict keys $port_targets] {
  for {set count 0} {$count < 3} {incr count} {
    if {[delay_at_pin $pin_name $port_hold_margin $port_hold_cells] in {"" met}} {
      break
    }
    incr port_delays
  }
}
puts "Put $port_delays delay cells on the endpoints of input paths"

# Leave the port paths out of hold repair by exceptions instead, because
# hold repair stops on a held net that it would buffer (RSZ-3009)
set_false_path -hold -from [all_inputs -no_clocks]
set_false_path -hold -to [all_outputs]

# Delay at its own pin every endpoint whose hold path runs through a held net.
# Hold repair buffers the first driver on the path that it can, which on a
# held net puts the buffer ahead of the branch to the port (hold10972 on
# s1_dn_data[31], tm-eco-3). An endpoint on a net of an input's cone is left
# as it is, because a delay there would be part of that input's arc.
proc path_nets {path} {
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend names [get_full_name $net]
    }
  }
  return $names
}
# Read every path first, since an edit leaves the path objects stale
set load_delays 0
set left_endpoints {}
set delay_endpoints {}
set hold_paths [find_timing_paths -path_delay min -scenes ff -group_path_count 10000 -endpoint_path_count 1 \
  -slack_max $eco_hold_margin]
foreach path $hold_paths {
  set pin_name [get_full_name [get_property $path endpoint]]
  set names [path_nets $path]
  if {[dict exists $input_nets [lindex $names end]]} {
    lappend left_endpoints $pin_name
    continue
  }
  foreach name $names {
    if {[dict exists $held_names $name]} {
      lappend delay_endpoints $pin_name
      break
    }
  }
}
foreach pin_name $delay_endpoints {
  set chosen [delay_at_pin $pin_name $eco_hold_margin]
  if {$chosen eq ""} {
    lappend left_endpoints $pin_name
  } elseif {$chosen ne "met"} {
    incr load_delays
  }
}
puts "Delayed $load_delays endpoints at their own pins"

# Keep hold repair off the endpoints that only a port path could delay
foreach pin_name $left_endpoints {
  set_false_path -hold -to [get_pins $pin_name]
}
puts "Left [llength $left_endpoints] endpoints on input cones as they are: [lrange $left_endpoints 0 9]"

repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
unset_path_exceptions -hold -from [all_inputs -no_clocks]
unset_path_exceptions -hold -to [all_outputs]
foreach pin_name $left_endpoints {
  unset_path_exceptions -hold -to [get_pins $pin_name]
}
set_dont_use [get_lib_cells $hold_cells]

# Stop if a new cell stands between a port and its registers
set added {}
foreach cone [eco_port_cones $clock_port] {
  foreach inst [lindex $cone 1] {
    if {![dict exists $held_cells $inst]} {
      lappend added [$inst getName]
    }
  }
}
if {[llength $added]} {
  error "repair put [llength $added] cells on port paths: [lrange $added 0 9]"
}
puts "No repair cell on a port path"

# Legalize only the new and resized cells. Every other cell is locked, so
# that no cell moves under a kept wire. Each new cell gets a free site on
# either side: a slew buffer set between the pins of its own input net
# left a short that no reroute removed (tm-eco-3, tm-eco-4).
set locked {}
set added {}
dict for {name state} [cell_state] {
  set inst [$block findInst $name]
  if {![dict exists $cells_before $name]} {
    lappend added [get_cells [$inst getName]]
  } elseif {[dict get $cells_before $name] eq $state && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -instances $added -left 1 -right 1
detailed_placement
set_placement_padding -instances $added -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed, or whose cells changed
# or moved, so that the router connects them again
set cells_after [cell_state]
set nets {}
dict for {name pins} [net_pins] {
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach pin $pins {
    set cell [file dirname $pin]
    if {$cell ne "." && (![dict exists $cells_before $cell] || [dict get $cells_before $cell] ne [dict get $cells_after $cell])} {
      set changed 1
    }
  }
  if {$changed} {
    dict set nets $name [$block findNet $name]
  }
}
# Route as well every signal net of two or more pins that has no wire. The
# setup session's repair takes the wires off the nets of the cells that it
# changes, a threshold swap among them, whose cell keeps its layout: the
# fourth clean run's tile manager was left with 68 open nets.
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $nets [$net getName]]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    dict set nets [$net getName] $net
    incr unwired
  }
}
puts "Routing [dict size $nets] nets: $unwired of them have no wire and no changed cell"
# Route the changed nets alone. Every other net keeps its wires without
# guides. The changed nets get new guides from a global route of those nets,
# which can meet a full gcell beside a pin, so the router settles them.
proc route_round {nets round passes} {
  global block report_dir signal_layers clock_layers layer_adjustment
  set destroyed 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  grt::clear_route_guides
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      $net clearGuides
    }
  }
  dict for {name net} $nets {
    grt::add_net_to_route $net
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  global_route -allow_congestion -congestion_report_file $report_dir/congestion_eco_$round.rpt
  puts "Round $round: routing [dict size $nets] nets, $destroyed of them with wires taken off"

  # Take the non-default rule off every net that keeps its wires, for this
  # route only. Read back from the database, the kept wires of the clock
  # nets were checked at the rule's double spacing against the pins and
  # rails beside their pin vias, where tm-route-7 had no marker, and no pass
  # could remove them (519 of 605 markers after the second pass, tm-eco-1).
  set rules {}
  foreach net [$block getNets] {
    if {![dict exists $nets [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
      lappend rules $net [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
  # The router can stop on a pin without an access point (DRT-1231) on a
  # net that keeps its wires, beside a new or moved cell (top-clean-9: the
  # SE pins of two registers of u_up_slice0 beside new delay cells). Take
  # those nets' wires off as well and route the round again.
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $report_dir/eco_drc_$round.rpt -droute_end_iter $passes -verbose 1
  } message]
  set log [utl::teeStringEnd]
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
  if {$failed} {
    set added {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
      set at [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$at - 1}]]]
      if {$inst eq "NULL"} {
        error "no cell for the pin $pin of the router's DRT-1231"
      }
      set iterm [$inst findITerm [string range $pin [expr {$at + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no net on the pin $pin of the router's DRT-1231"
      }
      set net [$iterm getNet]
      if {![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] $net
        lappend added [$net getName]
      }
    }
    if {![llength $added]} {
      error "the router stopped in round $round, not on a pin without access point of a kept net: $message"
    }
    puts "Round $round: the router found pins without an access point on [llength $added] kept nets ([join $added {, }]); routing the round again with their wires taken off"
    return [route_round $nets $round $passes]
  }
  puts "Round $round: kept the wires and the non-default rule of [expr {[llength $rules] / 2}] clock nets"
  return $nets
}

# Count the markers in a router report, and collect its signal nets
proc read_markers {file} {
  global block
  set count 0
  set nets {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type*" [string trim $line]]} {
      incr count
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $name $net
      }
    }
  }
  close $handle
  return [list $count $nets]
}

# Route in rounds. The first two passes of a round sweep the whole block
# and take 6 to 11 minutes each on four threads, and later passes work only
# around markers in under a minute, so a round has many passes. If markers
# remain, the wires of every net in them come off as well, and those nets
# are routed again. Taking off more than these made it worse: with the nets
# of every cell within 2 um of the last short (238 nets), 46 markers were
# left after twelve passes (tm-eco-4), and with the routed nets passing it
# and the cells within 0.5 um (25 nets), 9 (tm-eco-5).
set rounds 2
set passes 30
for {set round 1} {$round <= $rounds} {incr round} {
  set nets [route_round $nets $round $passes]
  lassign [read_markers $report_dir/eco_drc_$round.rpt] markers marked
  puts "Round $round: $markers router violations on [dict size $marked] nets"
  if {$markers == 0} {
    break
  }
  set nets $marked
}
global_connect

file copy -force $report_dir/eco_drc_[expr {min($round, $rounds)}].rpt $report_dir/eco_drc.rpt
puts "Router violations: $markers"
set out [open $report_dir/eco_route.rpt w]
puts $out "router_violations $markers"
puts $out "rounds [expr {min($round, $rounds)}]"
close $out

save_stage eco_route
