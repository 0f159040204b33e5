# Feed points of the top's grid for sign-off

source [file join [file dirname [info script]] .. scripts common.tcl]
read_db $build_dir/pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# One point every feed pitch or less along each M7 strap, where the chip's
# M8 straps would cross it
set out [open $build_dir/power_sources.toml w]
puts $out "\[power\]"
foreach supply {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set bottom [expr {[$box yMin] / double($dbu)}]
      set length [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
      set count [expr {int(ceil($length / $feed_pitch))}]
      for {set k 0} {$k < $count} {incr k} {
        set y [expr {$bottom + ($k + 0.5) * $length / $count}]
        lappend points [format {["M7", %.3f, %.3f]} $x $y]
      }
    }
  }
  if {![llength $points]} {
    error "no M7 strap on $supply"
  }
  puts $out "sources.$supply = \[\n  [join $points ",\n  "]\n\]"
  puts "$supply: [llength $points] feed points"
}
close $out
puts "Wrote $build_dir/power_sources.toml"
