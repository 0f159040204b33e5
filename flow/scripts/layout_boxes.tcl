# Boxes of the placed layout, for its picture

read_db $::env(BUILD_DIR)/place.odb
set block [ord::get_db_block]
set out [open $::env(BUILD_DIR)/place_boxes.txt w]

# Write the die, then each cell by kind
set die [$block getDieArea]
puts $out "outline [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match SDFH* $master]} {
    set kind flop
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write the supply straps and the signal pins
foreach bterm [$block getBTerms] {
  set kind [expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? "strap" : "pin"}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
puts "Wrote $::env(BUILD_DIR)/place_boxes.txt"
