# Joins of the top's grid to the partitions' supply pins

source [file join [file dirname [info script]] .. scripts common.tcl]
read_db $build_dir/[expr {[info exists ::env(GRID_STAGE)] ? $::env(GRID_STAGE) : "6_final"}].odb
set block [ord::get_db_block]

# Count the M5 to M6 vias of each supply over each partition
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
set failures 0
set out [open $report_dir/grid_check.rpt w]
foreach supply {VDD VSS} {
  foreach inst $partitions {
    set count($supply,[$inst getName]) 0
  }
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M5"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach inst $partitions {
        set outline [$inst getBBox]
        if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
          incr count($supply,[$inst getName])
        }
      }
    }
  }

  # Every partition's supply pins must carry joins to the M6 straps
  foreach inst $partitions {
    set line [format "%s %s m5_m6_vias %d" $supply [$inst getName] $count($supply,[$inst getName])]
    if {!$count($supply,[$inst getName])} {
      append line "  FAIL"
      incr failures
    }
    puts $out $line
    puts $line
  }
}
close $out

# Stop on any supply pin that the grid does not reach
check_power_grid -net VDD
check_power_grid -net VSS
if {$failures} {
  error "$failures partition supplies have no join to the top's grid"
}
puts "Wrote $report_dir/grid_check.rpt"
