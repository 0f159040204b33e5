# Clock balancing by delay buffers at branch inputs

# Arrival of each register clock pin at one corner, in ps, by odb pin name
proc sink_arrivals {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict set arrivals [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [sta::time_sta_ui [dict get $corners $corner]]
  }
  return $arrivals
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Latest sink arrival below each clock cell, kept in ::latest by instance name
proc find_latest {net arrivals} {
  set latest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[dict exists $arrivals $name]} {
      set time [dict get $arrivals $name]
    } elseif {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]] && [set below [output_net $inst]] ne "NULL"} {
      set time [find_latest $below $arrivals]
      set ::latest([$inst getName]) $time
    } else {
      continue
    }
    if {$time ne "" && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  return $latest
}

# Delay every branch whose latest sink is early by whole buffers of about
# step ps, highest branches first, so that few buffers do the work
proc pad_branches {net shift target step cell} {
  set block [ord::get_db_block]
  set added 0
  set branches 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [info exists ::latest([[$iterm getInst] getName])]} {
      incr branches
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    # A register that the tree put on a net beside deeper branches is padded
    # at its own clock pin; registers on a leaf net are left to the leaf's
    # pad. Only the branches' inputs were padded before, and in clean-7's
    # tile manager g_slice[0].u_link_dn.header_q[2], alone beside 14 buffers
    # on a net two buffers below its gate, stayed 44.2 ps before the mean of
    # the port registers at SS, over the 42.1 ps limit.
    set sink [$inst getName]/[[$iterm getMTerm] getName]
    if {[dict exists $::sink_arrivals $sink]} {
      if {!$branches} {
        continue
      }
      set early [dict get $::sink_arrivals $sink]
    } elseif {[info exists ::latest([$inst getName])] && $::latest([$inst getName]) ne ""} {
      set early $::latest([$inst getName])
    } else {
      continue
    }
    set count [expr {int(floor(($target - $early - $shift) / $step))}]
    set count [expr {min($count, 6)}]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      # Take the next free name, since an earlier stage may have added some
      set name clock_delay_[incr ::clock_delay_count]
      while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_out] ne "NULL"} {
        set name clock_delay_[incr ::clock_delay_count]
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
      set between [odb::dbNet_create $block ${name}_out]
      $between setSigType CLOCK
      set input [$iterm getNet]
      $iterm disconnect
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $between
      $iterm connect $between
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added
    }
    if {![dict exists $::sink_arrivals $sink]} {
      incr added [pad_branches [output_net $inst] [expr {$shift + max($count, 0) * $step}] $target $step $cell]
    }
  }
  return $added
}

# Measure, pad and legalize until the sinks' spread at the corner is within
# the tolerance or the rounds run out
proc balance_clock_tree {clock corner tolerance step cell rounds} {
  set block [ord::get_db_block]
  set root [[$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]] getNet]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [sink_arrivals $clock $corner]
    set times [lsort -real [dict values $arrivals]]
    set spread [expr {[lindex $times end] - [lindex $times 0]}]
    puts [format "Clock balance round %d: %d sinks, %.1f to %.1f ps, spread %.1f ps" $round \
      [llength $times] [lindex $times 0] [lindex $times end] $spread]
    if {$spread <= $tolerance} {
      break
    }
    array unset ::latest
    set ::sink_arrivals $arrivals
    find_latest $root $arrivals
    set added [pad_branches $root 0.0 [lindex $times end] $step $cell]
    puts "Added $added delay buffers"
    if {$added == 0} {
      break
    }
    detailed_placement
  }
}
