# Fences off, partition blockages on

set block [ord::get_db_block]

# Drop the fences once the groups are placed, so that repair buffers can
# stand beside their loads inside the fenced stretches of channel
set fences 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
  incr fences
}
puts "Removed $fences fences"

# Keep repeaters and every other standard cell off the partitions from here
# on. The blockages come after global placement, because the placer counts
# their whole area into every fence and then diverges.
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr count
  }
}
puts "Placement blockages over $count partitions"

# Registers that stand beside their loads. Each one's output cone of
# buffers and inverters, which global placement's repair builds, moves with
# it to the centre of the cells that the cone feeds; detailed placement
# legalizes them there. spoke_open closes spoke_ready: its input comes from
# the reset stage below the tile manager with a whole cycle, its output goes
# through the ingest and the hop across u_slice0 to spoke_ready, whose budget
# leaves about 357 ps on chip at SS. While it also drove the top's resets
# (before scripts/split_registers.py), placement put it beside the ingest in
# clean-9 (x = 145 um, spoke_ready +41.5 ps in the top's sign-off) and beside
# the tile manager in clean-10 (x = 329 um, -12.7 ps).
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  set master [[$inst getMaster] getName]
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential] &&
                [regexp {^(BUF|INV)} $master]}]
}
set dbu [$block getDbUnitsPerMicron]
foreach name $load_side_registers {
  set register [$block findInst $name]
  if {$register eq "NULL"} {
    error "load_side_registers names $name, which is not in the design"
  }
  set cone [list $register]
  set loads {}
  set todo [list $register]
  while {[llength $todo]} {
    set todo [lassign $todo inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        if {[is_repeater $next] && $next ni $cone} {
          lappend cone $next
          lappend todo $next
        } elseif {$next ni $cone} {
          lappend loads $next
        }
      }
    }
  }
  if {![llength $loads]} {
    error "$name drives no cell through its repeaters"
  }
  set x 0.0
  set y 0.0
  foreach inst $loads {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $loads]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $loads]}]
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      error [format "the centre of the loads of %s, (%.1f, %.1f) um, lies on %s" $name \
        [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getName]]
    }
  }
  set from_x [[$register getBBox] xMin]
  set from_y [[$register getBBox] yMin]
  foreach inst $cone {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
  }
  puts [format "Moved %s and %d repeaters of its output from (%.1f, %.1f) to the centre of its %d loads (%.1f, %.1f) um" \
    $name [expr {[llength $cone] - 1}] [expr {$from_x / double($dbu)}] [expr {$from_y / double($dbu)}] \
    [llength $loads] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
