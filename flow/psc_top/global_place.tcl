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

# A combinational cell that drives an output port stands at that port. The
# placer spreads the top's cells over the partitions, and the blockages
# above then send each to the nearest free row, which for the reset gates of
# the AXI handshake outputs was the far side of the tile manager: in the
# fifth clean run rst_n reached m_axi_awvalid through two hops around it,
# 62 ps over the reset bound after placement, where the fourth run's gate
# stood beside the port. Legalization puts the cell on the nearest free
# site.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set moved {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set port_box [$bterm getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isOutputSignal] || [$master isBlock] || [$master isSequential]} {
      continue
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width, $port_x - $width / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, $port_y - $height / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend moved [format "%s (%s) to %.1f %.1f" [$inst getName] [$bterm getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
puts "Placed [llength $moved] output-port drivers at their ports: [join $moved {, }]"
