# Functional ECO on a released layout

source [file join [file dirname [info script]] common.tcl]
source $project_dir/scripts/check_procs.tcl
package require json

# The routing rounds and the delay at a pin are the repair stage's own
take_procs $flow_dir/scripts/eco.tcl {cell_state net_pins route_round read_markers delay_at_pin}

set step $::env(ECO_FUNCTION_STEP)
if {$step ni {place route}} {
  error "ECO_FUNCTION_STEP must be place or route, not '$step'"
}
set base_dir $::env(ECO_BASE)
set state_file $build_dir/eco_place.state
set ::clock_tree_built 1

# Second session: route the nets whose pins changed, and nothing else
if {$step eq "route"} {
  read_libraries
  read_db $build_dir/eco_place.odb
  set block [ord::get_db_block]
  set handle [open $state_file]
  lassign [read $handle] cells_before pins_before
  close $handle

  set nets {}
  set cells_after [cell_state]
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
  puts "Routing [dict size $nets] nets whose pins changed: [lsort [dict keys $nets]]"
  set out [open $report_dir/eco_function_nets.txt w]
  puts $out [join [lsort [dict keys $nets]] \n]
  close $out

  # Nets of the cells within a micron of each marker, so that a later round
  # can move the kept wires that a marker's own nets run against
  proc nets_near_markers {file} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set nets {}
    set handle [open $file]
    set boxes [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} [read $handle]]
    close $handle
    foreach {match x1 y1 x2 y2} $boxes {
      set box [list [expr {int(($x1 - 1.0) * $dbu)}] [expr {int(($y1 - 1.0) * $dbu)}] \
        [expr {int(($x2 + 1.0) * $dbu)}] [expr {int(($y2 + 1.0) * $dbu)}]]
      foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$cell xMax] < [lindex $box 0] || [$cell xMin] > [lindex $box 2] ||
            [$cell yMax] < [lindex $box 1] || [$cell yMin] > [lindex $box 3]} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
    return $nets
  }

  # Route the changed nets with every other net held. The router moves any
  # net in a marker's way, wires kept or not: in tm-eco-rlast-15 two rounds
  # changed the wires of 371 released nets besides the 70 whose pins
  # changed, and left 12 markers, 10 of them between released nets. Here
  # each other net's wires become special wires for the router's session,
  # which neither rips nor moves them, and come back as they were after it.
  proc route_held {nets round passes} {
    global block report_dir signal_layers clock_layers layer_adjustment
    # The routed nets' wires come off, kept apart until the round has
    # passed, so that a failed round leaves the database as it was
    set kept {}
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        set wire [$net getWire]
        $wire detach
        dict set kept $name $wire
      }
    }
    set destroyed [dict size $kept]
    grt::clear_route_guides
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        $net clearGuides
      }
    }
    set iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set held {}
    set boxes 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $nets [$net getName]]} {
        continue
      }
      set swire ""
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
          while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
              set via [$shape getTechVia]
              if {$via eq "NULL"} {
                set via [$shape getVia]
              }
              lassign [$shape getViaXY] x y
              odb::dbSBox_create $swire $via $x $y NONE
            } else {
              odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr boxes
          }
        }
      }
      # The router takes the wires off the special nets when it writes its
      # result (round 2 of tm-eco-rlast-17's first try found 1,652 shapes
      # left on the held nets), so each held wire is kept apart from its net
      # for the router's session, and the net carries a copy. With the
      # special shapes alone, the router ran its wires through the held ones
      # (37 markers after the first round against 5 with the copies).
      if {$wire ne "NULL"} {
        $wire detach
        [odb::dbWire_create $net] append $wire
      }
      $net setSpecial
      lappend held $net $swire $wire
    }
    puts "Round $round: held [expr {[llength $held] / 3}] nets as $boxes special shapes"

    # The router stopped with signal 11 while it wrote the access points
    # back (dbITerm::setAccessPoint) where the released ones were still in
    # the database; with them taken off first it writes its own
    foreach point [$block getAccessPoints] {
      odb::dbAccessPoint_destroy $point
    }
    dict for {name net} $nets {
      grt::add_net_to_route $net
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $layer_adjustment
    global_route -allow_congestion -congestion_report_file $report_dir/congestion_eco_$round.rpt
    puts "Round $round: routing [dict size $nets] nets, $destroyed of them with wires taken off"
    set failed [catch {
      detailed_route -output_drc $report_dir/eco_drc_$round.rpt -droute_end_iter $passes -verbose 1
    } message]

    # The held nets get their own wires back
    set lost 0
    foreach {net swire wire} $held {
      if {$swire ne ""} {
        odb::dbSWire_destroy $swire
      }
      $net clearSpecial
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {$wire ne "NULL"} {
        $wire attach $net
        if {[$net getWire] ne $wire} {
          incr lost
        }
      }
    }
    if {$lost} {
      error "$lost held nets did not get their wires back"
    }
    if {$failed} {
      dict for {name wire} $kept {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        $wire attach $net
      }
      error "the router stopped in round $round: $message"
    }
    # A wire without a net is destroyed through a scratch net
    dict for {name wire} $kept {
      set scratch [odb::dbNet_create $block eco_route_scratch]
      $wire attach $scratch
      odb::dbNet_destroy $scratch
    }
    return $nets
  }

  # Route in rounds: the changed nets first, then every net in the markers
  # with the changed nets on cells beside them. A held net that a marker
  # names is in a new pin's way (the six shorts of the first held round
  # on tm-eco-rlast-15's placement were each between a patch net and a
  # held one, at a new cell), and is routed again with the rest held.
  # Stop when a round leaves the markers as they were.
  set changed $nets
  set rounds 3
  set passes 12
  set previous ""
  set last_report ""
  for {set round 1} {$round <= $rounds} {incr round} {
    # A later round that the router stops (DRT-0218: a held net's new guide
    # missed its pins, on _20308_ in tm-eco-rlast-17's fourth try) has put
    # its nets' wires back, and the rounds end with the last one's markers
    if {[catch {route_held $nets $round $passes} result]} {
      if {$round == 1} {
        error $result
      }
      puts "WARNING: round $round stopped and was taken back: $result"
      incr round -1
      break
    }
    set nets $result
    set last_report $report_dir/eco_drc_$round.rpt
    lassign [read_markers $report_dir/eco_drc_$round.rpt] markers marked
    puts "Round $round: $markers router violations on [dict size $marked] nets"
    set handle [open $report_dir/eco_drc_$round.rpt]
    set text [read $handle]
    close $handle
    if {$markers == 0 || $text eq $previous} {
      break
    }
    set previous $text
    # A held net on a macro's pin or a port stays held: its new guide
    # did not reach the SRAM's pin (DRT-0218 on
    # u_stage_buf.u_write_bank.rd_out[122], tm-eco-rlast-17's third try),
    # and the patch's net beside it is routed again instead
    set nets {}
    dict for {name net} $marked {
      set fixed [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set fixed 1
        }
      }
      if {!$fixed || [dict exists $changed $name]} {
        dict set nets $name $net
      }
    }
    dict for {name net} [nets_near_markers $report_dir/eco_drc_$round.rpt] {
      if {[dict exists $changed $name]} {
        dict set nets $name $net
      }
    }
  }
  global_connect

  # Markers that the rounds leave go to the report and the log, and the
  # sign-off DRC and LVS judge the final layout
  if {$markers} {
    puts "WARNING: the ECO route ended with $markers router violations ($last_report)"
  }
  set out [open $report_dir/eco_function_route.rpt w]
  puts $out "router_violations $markers"
  puts $out "rounds [expr {min($round, $rounds)}]"
  close $out
  write_db $build_dir/eco_function.odb
  puts "Wrote $build_dir/eco_function.odb"
  exit
}

# First session: the patch goes into the released database
read_corner_libraries
read_db $base_dir/6_final.odb
set_dont_use $::env(DONT_USE)
source $platform_dir/setRC.tcl
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
rename_cell_named_nets
set cells_before [cell_state]
set pins_before [net_pins]

# A level without a patch (the top) only delays the endpoints that it names
if {[info exists ::env(ECO_PATCH)] && $::env(ECO_PATCH) ne ""} {
  set handle [open $::env(ECO_PATCH)]
  set patch [json::json2dict [read $handle]]
  close $handle
} else {
  set patch [dict create prefix $::env(ECO_PREFIX) registers {} cells {} inputs {}]
}
set prefix [dict get $patch prefix]

# Stop unless each named endpoint is reached from a port by a routed net
if {[info exists ::env(ECO_ENDPOINTS)]} {
  foreach pin_name $::env(ECO_ENDPOINTS) {
    set at [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$at - 1}]]]
    if {$inst eq "NULL"} {
      error "no cell for the endpoint $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$at + 1}] end]] getNet]
    set path {}
    while {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend path [$net getName]
      if {[llength [$net getBTerms]]} {
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          set driver [$iterm getInst]
        }
      }
      set net [expr {$driver eq "" ? "NULL" : [[$driver findITerm A] getNet]}]
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "$pin_name is not reached from a port by routed nets and buffers ([join $path {, }])"
    }
    puts "$pin_name is reached from port [[lindex [$net getBTerms] 0] getName] by routed nets [join $path {, }]"
  }
}

# Give a netlist's instance name the database's escapes
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Look up a cut point of the patch in the released database
proc cut_net {ref} {
  global block
  switch [dict get $ref kind] {
    port {
      set bterm [$block findBTerm [dict get $ref name]]
      if {$bterm eq "NULL"} {
        error "no port [dict get $ref name]"
      }
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [dict get $ref name]]
        $bterm connect $net
      }
      return $net
    }
    pin {
      set inst [$block findInst [db_name [dict get $ref inst]]]
      if {$inst eq "NULL"} {
        error "no cell [dict get $ref inst] in the released database"
      }
      set iterm [$inst findITerm [dict get $ref pin]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[db_name [dict get $ref inst]]_[dict get $ref pin]"]
        $iterm connect $net
      }
      return $net
    }
    net {
      set net [$block findNet [dict get $ref name]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [dict get $ref name]]
      }
      return $net
    }
  }
  error "unknown reference $ref"
}

# Create the cone cells and join them
set added {}
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  dict for {pin ref} [dict get $cell pins] {
    [$inst findITerm $pin] connect [cut_net $ref]
  }
  lappend added $inst
}
puts "Added [llength $added] cone cells"

# Note the nets that the changed registers' data pins leave
set swept_from {}
set new_flops {}
foreach register [dict get $patch registers] {
  set name [dict get $register name]
  set pins [dict get $register pins]
  if {[dict get $register new]} {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [dict get $register master] -> drive vt]} {
      error "$name is a [dict get $register master], which has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [db_name $name]]
    [$inst findITerm D] connect [cut_net [dict get $pins D]]
    [$inst findITerm QN] connect [cut_net [dict get $pins QN]]
    lappend added $inst
    lappend new_flops [list $inst [dict get $pins CLK insts]]
    puts "Added register $name"
  } else {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      error "no register $name in the released database"
    }
    set iterm [$inst findITerm D]
    lappend swept_from [$iterm getNet]
    $iterm disconnect
    $iterm connect [cut_net [dict get $pins D]]
    puts "Moved the data pin of $name to the patch"
  }
}

# Sweep the cells that drive nothing any more
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
set swept {}
set work $swept_from
while {[llength $work]} {
  set work [lassign $work net]
  if {[catch {$net getName}] || [has_loads $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [regexp {^(DFF|SDF|ICG|TAP|FILL)} [[$driver getMaster] getName]] || [[$driver getMaster] isBlock]} {
    odb::dbNet_destroy $net
    continue
  }
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend swept "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend work {*}$inputs
}
puts "Swept [llength $swept] cells that drove nothing: $swept"

# Place each new cell at the mean of the released cells it joins, then
# again with the new cells' places, so that a chain of new cells settles
proc mean_place {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE"} {
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    return ""
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}
proc place_added {added passes} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $added {
      set place [mean_place $inst]
      if {$place ne ""} {
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
      }
    }
  }
}
place_added $added 8

# Return the nets that carry a net's value through released buffers, with
# each one's driver place
proc buffered_copies {net} {
  set copies {}
  set work [list $net]
  while {[llength $work]} {
    set work [lassign $work copy]
    set driver [lindex [lmap iterm [$copy getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {$driver ne ""} {
      dict set copies $copy [$driver getLocation]
    }
    foreach iterm [$copy getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && ![string match eco_* [$inst getName]]} {
        lappend work [[$inst findITerm Y] getNet]
      }
    }
  }
  return $copies
}

# Join each new input to the nearest buffered copy of its net, since a
# buffer tree's root lies away from most of its loads
set retapped 0
foreach ref [dict get $patch inputs] {
  if {[dict get $ref kind] ne "pin"} {
    continue
  }
  set root [cut_net $ref]
  set copies [buffered_copies $root]
  if {[dict size $copies] < 2} {
    continue
  }
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst ni $added} {
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    dict for {copy place} $copies {
      lassign $place cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $copy]
      }
    }
    set copy [lindex $best 1]
    if {$copy ne $root} {
      $iterm disconnect
      $iterm connect $copy
      incr retapped
    }
  }
}
puts "Joined $retapped new inputs to buffered copies of their nets"
place_added $added 8

# Join each new register to the clock net of its nearest sibling on the same gated clock
foreach entry $new_flops {
  lassign $entry inst siblings
  lassign [$inst getLocation] x y
  set best ""
  foreach name $siblings {
    set sibling [$block findInst [db_name $name]]
    if {$sibling eq "NULL"} {
      continue
    }
    lassign [$sibling getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $sibling]
    }
  }
  if {$best eq ""} {
    error "no sibling of [$inst getName] in the released database"
  }
  set sibling [lindex $best 1]
  [$inst findITerm CLK] connect [[$sibling findITerm CLK] getNet]
  puts [format "Clocked %s from %s, %.1f um away" [$inst getName] [$sibling getName] [expr {[lindex $best 0] / double($dbu)}]]
}

# Stitch each new register into a chain between two scan registers, the
# one ahead of it on its own gated clock where a chain has such a pair, so
# that the new scan link into its SI is a hop within one clock branch (a
# hop from the free clock into the later beat clock missed hold at FF in
# tm-eco-rlast-4 and -15). Among those places the nearest is taken.
set chains {}
if {[llength $new_flops]} {
  set handle [open $base_dir/reports/scan_chains.txt]
  foreach line [split [string trim [read $handle]] \n] {
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
      error "unreadable line in the chain report: $line"
    }
    dict lappend chains $chain $name
  }
  close $handle
}
foreach entry $new_flops {
  lassign $entry inst siblings
  set sibling_clocks {}
  foreach name $siblings {
    set sibling [$block findInst [db_name $name]]
    if {$sibling ne "NULL"} {
      dict set sibling_clocks [[[$sibling findITerm CLK] getNet] getName] 1
    }
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_any ""
  dict for {chain names} $chains {
    set position 0
    set previous ""
    foreach name $names {
      set flop [$block findInst $name]
      if {$flop eq "NULL"} {
        error "no register $name of the chain report"
      }
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_any eq "" || $distance < [lindex $best_any 0]} {
        set best_any [list $distance $chain $position $flop]
      }
      if {$previous ne "" && [dict exists $sibling_clocks [[[$previous findITerm CLK] getNet] getName]]} {
        lassign [$previous getLocation] px py
        set distance [expr {$distance + abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $chain $position $flop]
        }
      }
      set previous $flop
      incr position
    }
  }
  if {$best eq ""} {
    puts "No chain has two registers in a row on the clock of [$inst getName]: stitching it ahead of the nearest"
    set best $best_any
  }
  lassign $best distance chain position flop
  set si [$flop findITerm SI]
  [$inst findITerm SI] connect [$si getNet]
  [$inst findITerm SE] connect [[$flop findITerm SE] getNet]
  $si disconnect
  $si connect [[$inst findITerm QN] getNet]
  dict set chains $chain [linsert [dict get $chains $chain] $position [$inst getName]]
  puts [format "Stitched %s into chain %d ahead of %s (position %d)" [$inst getName] $chain [$flop getName] $position]
}
if {[llength $new_flops]} {
  set out [open $report_dir/scan_chains.txt w]
  dict for {chain names} $chains {
    set position 0
    foreach name $names {
      puts $out "$chain $position $name"
      incr position
    }
  }
  close $out
}
global_connect

# Repair the new cells alone: every released cell and net but the ports'
# nets is held, so that sizing and buffers go only on the patch
set endpoints {}
foreach register [dict get $patch registers] {
  lappend endpoints [db_name [dict get $register name]]/D
}
if {[info exists ::env(ECO_ENDPOINTS)]} {
  lappend endpoints {*}$::env(ECO_ENDPOINTS)
}
proc report_endpoints {endpoints} {
  foreach pin_name $endpoints {
    puts [format "%s: setup %.1f ps, hold %.1f ps" $pin_name \
      [get_property [get_pins $pin_name] slack_max] [get_property [get_pins $pin_name] slack_min]]
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [dict exists $pins_before [$net getName]] && ![llength [$net getBTerms]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
report_corner_slack eco_function_placed
report_endpoints $endpoints

# Repair the patch's cells for setup. A level without patch cells (the top)
# has nothing that the repair may touch: there, repair_timing with every
# cell held crashed in its buffer removal (signal 11, make eco-top on
# top-clean-15).
if {[llength [dict get $patch cells]] || [llength $new_flops]} {
  # The ECO route detours the patch's long nets around the released wires:
  # in tm-eco-rlast-15 eco_rlast_net15008 ran 157 um for pins 55 um apart,
  # and the patch's long nets read 2.7 to 2.9 times their estimated wire
  # capacitance once extracted. The repair therefore reads the wires at
  # ECO_WIRE_RC_SCALE times the platform's resistance and capacitance per
  # micron, and then to the margin ECO_SETUP_MARGIN.
  set rc_scale [expr {[info exists ::env(ECO_WIRE_RC_SCALE)] ? $::env(ECO_WIRE_RC_SCALE) : 1.0}]
  if {$rc_scale != 1.0} {
    set handle [open $platform_dir/setRC.tcl]
    set rc_text [read $handle]
    close $handle
    if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} $rc_text -> wire_r wire_c]} {
      error "no signal wire resistance and capacitance in $platform_dir/setRC.tcl"
    }
    set_wire_rc -signal -resistance [expr {$wire_r * $rc_scale}] -capacitance [expr {$wire_c * $rc_scale}]
    puts "Repair reads signal wires at $rc_scale times [format %.4g $wire_r] ohm and [format %.4g $wire_c] fF a micron"
    estimate_parasitics -placement
    report_corner_slack eco_function_scaled
    report_endpoints $endpoints
  }
  set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : $setup_margin}]
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  report_corner_slack eco_function_setup
  report_endpoints $endpoints
  if {$rc_scale != 1.0} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
  }
}

foreach object $held {
  $object setDoNotTouch 0
}

# Delay a new endpoint whose hold is short at its own pin, to the input
# paths' margin where the level has one. The new cells take the patch's
# prefix.
set target [expr {[info exists port_hold_margin] ? max($hold_margin, $port_hold_margin) : $hold_margin}]
set cells [expr {[info exists port_hold_cells] ? $port_hold_cells : $load_delay_cells}]
unset_dont_use [get_lib_cells $hold_cells]
# A new register's scan input is a hold endpoint too: in tm-eco-rlast-4
# and -15 the scan link into beat_last_q/SI, from a register on the free
# clock into one on the later beat clock, missed hold at FF
set hold_endpoints $endpoints
foreach entry $new_flops {
  lappend hold_endpoints [[lindex $entry 0] getName]/SI
}
foreach pin_name $hold_endpoints {
  for {set count 0} {$count < 3} {incr count} {
    if {[delay_at_pin $pin_name $target $cells] in {"" met}} {
      break
    }
  }
}
set_dont_use [get_lib_cells $hold_cells]
set count 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] && [string match eco_hold_delay* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    $inst rename ${prefix}_hold_delay$count
    $net rename ${prefix}_hold_delay${count}_net
    incr count
  }
}
report_endpoints $endpoints

# Legalize only the new cells, with a free site on either side. Fill comes
# out first and goes back where no new cell stands.
set fill {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
set locked {}
set new_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend new_cells [get_cells [$inst getName]]
  }
}
set_placement_padding -instances $new_cells -left 1 -right 1
detailed_placement
set_placement_padding -instances $new_cells -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set boxes {}
foreach cell $new_cells {
  lappend boxes [[sta::sta_to_db_inst $cell] getBBox]
}
set restored 0
set dropped {}
foreach entry $fill {
  lassign $entry name master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  set overlap 0
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    lappend dropped $name
    odb::dbInst_destroy $inst
  } else {
    incr restored
  }
}
puts "Put back $restored fill cells; [llength $dropped] gave way to new cells: $dropped"
check_placement -verbose

# Report the patch
set moved {}
set cells_after [cell_state]
dict for {name state} $cells_before {
  if {[dict exists $cells_after $name] && [dict get $cells_after $name] ne $state} {
    lappend moved $name
  }
}
set out [open $report_dir/eco_function.rpt w]
puts $out "cells_added [llength $new_cells]"
puts $out "cells_swept [llength $swept]"
puts $out "fill_removed [llength $dropped]"
puts $out "cells_moved [llength $moved]"
foreach cell $new_cells {
  set inst [sta::sta_to_db_inst $cell]
  puts $out "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach entry $swept {
  puts $out "swept $entry"
}
foreach name $dropped {
  puts $out "fill_removed $name"
}
close $out
puts [exec cat $report_dir/eco_function.rpt]
if {[llength $moved]} {
  error "released cells moved: [lrange $moved 0 9]"
}

estimate_parasitics -placement
report_corner_slack eco_function_legal
report_endpoints $endpoints
report_checks -through [get_pins $endpoints] -scenes ss -format full_clock_expanded > $report_dir/eco_function_paths.rpt
report_checks -through [get_pins $endpoints] -path_delay min -scenes ff -format full_clock_expanded >> $report_dir/eco_function_paths.rpt

set out [open $state_file w]
puts $out [list $cells_before $pins_before]
close $out
write_db $build_dir/eco_place.odb
puts "Wrote $build_dir/eco_place.odb"
