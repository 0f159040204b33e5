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
