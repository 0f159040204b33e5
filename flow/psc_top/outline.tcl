# Top outline from the partitions

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set slice [$db findMaster $slice_master]
set manager [$db findMaster $manager_master]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set manager_width [expr {[$manager getWidth] / double($dbu)}]
set manager_height [expr {[$manager getHeight] / double($dbu)}]

# Two slice columns and the tile manager side by side, two slice rows high
set die_width [expr {2 * $edge_margin + 2 * $slice_width + $manager_width + 2 * $channel}]
set die_height [expr {2 * $edge_margin + max(2 * $slice_height + $channel, $manager_height)}]

# Round up to whole placement sites and rows, keeping the core margin
set site_width 0.054
set row_height 0.270
set die_width [expr {2 * $core_margin + ceil(($die_width - 2 * $core_margin) / $site_width - 1e-6) * $site_width}]
set die_height [expr {2 * $core_margin + ceil(($die_height - 2 * $core_margin) / $row_height - 1e-6) * $row_height}]
puts [format "Slice %.3f x %.3f um, tile manager %.3f x %.3f um, die %.3f x %.3f um" \
  $slice_width $slice_height $manager_width $manager_height $die_width $die_height]
