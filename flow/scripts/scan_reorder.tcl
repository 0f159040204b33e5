# Scan chain order on the clock tree

set scan_dbu [$block getDbUnitsPerMicron]
set scan_first [expr {[info exists scan_first_chain] ? $scan_first_chain : 0}]

# Walk back from a net through buffers to the scan flop or input port that
# drives it. Returns {flop inst}, {port bterm} or {} and the buffers passed.
proc scan_source {net} {
  set buffers {}
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm $buffers]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst $buffers]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return {}
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
}

# Early and late clock arrival at a pin, in ps, at each corner
proc scan_clock_times {pin_name} {
  set pin [sta::find_pin $pin_name]
  set times {}
  if {$pin eq "NULL" || $pin eq ""} {
    return $times
  }
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock corner
      dict set times $corner $side [sta::time_sta_ui $time]
    }
  }
  return $times
}

# Read the chains from scan_in to scan_out. Flops that a level keeps out of
# scan, such as a reset synchronizer, must not be on a chain, so that no
# chain can end on a synchronizer's first stage.
set scan_order {}
set scan_next {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[info exists scan_exempt] && [string match $scan_exempt [$inst getName]]} {
    error "[$inst getName] is exempt from scan but is a scan flop"
  }
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {$source eq ""} {
    error "SI of [$inst getName] is driven by neither a scan flop nor a port"
  }
  dict set scan_next [[lindex $source 1] getName] $inst
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_port [$block findBTerm "scan_in\[[expr {$scan_first + $chain}]\]"]
  set out_port [$block findBTerm "scan_out\[[expr {$scan_first + $chain}]\]"]
  set last [lindex [scan_source [$out_port getNet]] 1]
  set flops {}
  set key [$in_port getName]
  while {[dict exists $scan_next $key]} {
    set inst [dict get $scan_next $key]
    lappend flops $inst
    set key [$inst getName]
  }
  if {![llength $flops] || [lindex $flops end] ne $last} {
    error "chain $chain does not run from [$in_port getName] to [$out_port getName]"
  }
  lappend scan_order [list $in_port $out_port $flops]
}

# Measure the hold slack and length of every hop between flops
proc scan_hop_report {label} {
  global scan_order scan_dbu hold_margin
  set hops 0
  set below_zero 0
  set below_margin 0
  set worst ""
  set length 0
  foreach chain $scan_order {
    set previous ""
    foreach inst [lindex $chain 2] {
      if {$previous ne ""} {
        set slack [get_property [sta::find_pin [$inst getName]/SI] slack_min]
        incr hops
        if {$slack < 0} {
          incr below_zero
        }
        if {$slack < $hold_margin} {
          incr below_margin
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        lassign [$previous getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set previous $inst
    }
  }
  puts [format "scan hops %s: %d hops, %d under 0 ps, %d under %.0f ps, worst %.1f ps, %.0f um" $label $hops \
    $below_zero $below_margin $hold_margin $worst [expr {$length / double($scan_dbu)}]]
}
scan_hop_report before

# Find each clock net's path to the root, with the early and late arrival
# at each driver pin. Reconvergence credits the spread at the last shared pin.
set tree_times {}
set tree_path {}
proc scan_tree_path {net} {
  global tree_times tree_path
  set name [$net getName]
  if {[dict exists $tree_path $name]} {
    return [dict get $tree_path $name]
  }
  set path [list $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne ""} {
    set inst [$driver getInst]
    dict set tree_times $name [scan_clock_times [$inst getName]/[[$driver getMTerm] getName]]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input [$iterm getNet]
      }
    }
    if {$input ne ""} {
      set path [concat $path [scan_tree_path $input]]
    }
  }
  dict set tree_path $name $path
  return $path
}

# Collect every scan flop with its place, leaf net and clock times
set flop_data {}
foreach chain $scan_order {
  foreach inst [lindex $chain 2] {
    set leaf [[$inst findITerm CLK] getNet]
    scan_tree_path $leaf
    lassign [$inst getLocation] x y
    dict set flop_data $inst [list $x $y [$leaf getName] [scan_clock_times [$inst getName]/CLK]]
  }
}

# Clock-path pessimism of a hop from a launch leaf to a capture leaf: late
# capture less early launch, less the credit at the last shared pin
proc scan_pessimism {launch capture} {
  global tree_times tree_path leaf_times
  set shared ""
  foreach net [dict get $tree_path $launch] {
    if {[lsearch -exact [dict get $tree_path $capture] $net] >= 0} {
      set shared $net
      break
    }
  }
  set worst ""
  foreach corner {ss ff} {
    set skew [expr {[dict get $leaf_times $capture $corner max] - [dict get $leaf_times $launch $corner min]}]
    if {$shared ne "" && [dict exists $tree_times $shared $corner max]} {
      set skew [expr {$skew - [dict get $tree_times $shared $corner max] + [dict get $tree_times $shared $corner min]}]
    }
    if {$worst eq "" || $skew > $worst} {
      set worst $skew
    }
  }
  return $worst
}

# Order every chain again, keeping its flops and ports, so that shift data
# runs from later to earlier clocked leaves. A placement order hops between
# leaves at random and about a third of its hops then need hold delay. Flops
# are taken one leaf net at a time, nearest first. The next leaf is the
# nearest among those within the window of the latest left (FF arrival, ps),
# preferring one that the last leaf feeds without clock-path pessimism.
set window 5.0
set removed_buffers {}
set chain 0
foreach chain_entry $scan_order {
  lassign $chain_entry in_port out_port flops

  # Group the chain's flops by leaf net
  set groups {}
  foreach inst $flops {
    dict lappend groups [lindex [dict get $flop_data $inst] 2] $inst
  }
  set leaf_times {}
  set leaf_key {}
  dict for {leaf members} $groups {
    foreach corner {ss ff} {
      foreach side {min max} {
        set sum 0.0
        foreach inst $members {
          set sum [expr {$sum + [dict get [lindex [dict get $flop_data $inst] 3] $corner $side]}]
        }
        dict set leaf_times $leaf $corner $side [expr {$sum / [llength $members]}]
      }
    }
    dict set leaf_key $leaf [expr {([dict get $leaf_times $leaf ff min] + [dict get $leaf_times $leaf ff max]) / 2}]
  }

  # Start beside scan_in
  set box [$in_port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set current ""
  set order {}
  while {[dict size $groups]} {
    set latest_key ""
    dict for {leaf members} $groups {
      if {$latest_key eq "" || [dict get $leaf_key $leaf] > $latest_key} {
        set latest_key [dict get $leaf_key $leaf]
      }
    }

    # Pick the next leaf in the window
    set best ""
    set best_score ""
    dict for {leaf members} $groups {
      if {[dict get $leaf_key $leaf] < $latest_key - $window} {
        continue
      }
      set distance ""
      foreach inst $members {
        lassign [dict get $flop_data $inst] fx fy
        set d [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance eq "" || $d < $distance} {
          set distance $d
        }
      }
      set pessimism [expr {$current eq "" ? 0.0 : [scan_pessimism $current $leaf]}]
      set score [list [expr {$pessimism > 0 ? $pessimism : 0}] $distance]
      if {$best eq "" || [lindex $score 0] < [lindex $best_score 0] ||
          ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1])} {
        set best $leaf
        set best_score $score
      }
    }

    # Walk its flops nearest first
    set members [dict get $groups $best]
    dict unset groups $best
    while {[llength $members]} {
      set nearest 0
      set distance ""
      set index 0
      foreach inst $members {
        lassign [dict get $flop_data $inst] fx fy
        set d [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance eq "" || $d < $distance} {
          set distance $d
          set nearest $index
        }
        incr index
      }
      set inst [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend order $inst
      lassign [dict get $flop_data $inst] x y
    }
    set current $best
  }

  # Take every SI off its old net, keeping the buffers that fed them
  set in_net [[[lindex $flops 0] findITerm SI] getNet]
  set spare {}
  foreach inst $flops {
    set iterm [$inst findITerm SI]
    lappend spare {*}[lindex [scan_source [$iterm getNet]] 2]
    $iterm disconnect
  }

  # Link the flops in their new order
  set net $in_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # Move scan_out, or the buffer in front of it, to the new last flop
  set buffers [lindex [scan_source [$out_port getNet]] 2]
  set load [expr {[llength $buffers] ? [[lindex $buffers end] findITerm A] : $out_port}]
  $load disconnect
  $load connect $net

  # Remove buffers left without a load
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [lsort -unique $spare] {
      if {[lsearch -exact $removed_buffers $inst] >= 0} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
        continue
      }
      lappend removed_buffers $inst
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      set removed 1
    }
  }

  lset scan_order $chain 2 $order
  puts [format "Chain %d: %s, %d flops on %d leaf nets, %s" $chain [$in_port getName] [llength $order] \
    [dict size $leaf_key] [$out_port getName]]
  incr chain
}
puts "Removed [llength $removed_buffers] buffers that fed only a scan input"

# Write the new order for the scan shift check
estimate_parasitics -placement
scan_hop_report after
set report [open $report_dir/scan_chains.txt w]
set chain 0
foreach chain_entry $scan_order {
  set position 0
  foreach inst [lindex $chain_entry 2] {
    puts $report "$chain $position [$inst getName]"
    incr position
  }
  incr chain
}
close $report
puts "Wrote $report_dir/scan_chains.txt"
