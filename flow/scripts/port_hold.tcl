# Hold repair on input paths

# repair_timing inserts nothing on some paths from input ports, though setup
# has room there (RSZ-0064). Such an endpoint gets a delay cell at its pin,
# sized for the miss, in rounds, as long as setup keeps its margin.

# Register and macro input pins reached from the input ports through
# combinational cells, the clock's fanout aside
proc port_endpoints {} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  set seen {}
  set ends {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        dict set ends "[$inst getName]/[[$iterm getMTerm] getName]" 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict keys $ends]
}

# Delay cells with their delay in ps at FF, and at SS behind the slow edge
# of another delay cell, as read from the top's global routes, unless the
# level's settings name its own (port_delay_cells)
set delay_cells {
  HB1xp67_ASAP7_75t_R 15 45
  HB2xp67_ASAP7_75t_R 22 62
  HB3xp67_ASAP7_75t_R 27 90
  HB4xp67_ASAP7_75t_R 42 115
}
if {[info exists port_delay_cells]} {
  set delay_cells $port_delay_cells
}

proc repair_port_hold {hold_margin setup_margin rounds} {
  global delay_cells
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends {}
    set names [port_endpoints]
    foreach name $names {
      set pin [get_pins $name]
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack >= $hold_margin} {
        continue
      }
      set need [expr {$hold_margin - $slack}]
      set room [expr {[get_property $pin slack_max] - $setup_margin}]
      set cell ""
      foreach {candidate fast slow} $delay_cells {
        if {$slow <= $room} {
          set cell $candidate
          if {$fast >= $need} {
            break
          }
        }
      }
      if {$cell eq ""} {
        continue
      }
      lappend ends [list $name $cell]
    }
    if {![llength $ends]} {
      break
    }
    # insert_buffer legalizes each cell on the placer's grid, which the
    # first legalization builds
    global_route -start_incremental
    detailed_placement
    foreach end $ends {
      lassign $end name cell
      set iterm [[ord::get_db_block] findITerm $name]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $cell -load_pins [list $name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name hold_port -net_name hold_port
      incr inserted
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "Port hold round $round: [llength $ends] delay cells"
  }
  return $inserted
}
