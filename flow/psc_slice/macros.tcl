# Line banks and tile buffer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Sort the macros into line banks and tile buffer
set line_banks {}
set tile_banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $macro_master} {
    continue
  }
  set macro_width [expr {[$master getWidth] / double($dbu)}]
  set macro_height [expr {[$master getHeight] / double($dbu)}]
  if {[string match $tile_buffer_pattern [$inst getName]]} {
    lappend tile_banks [$inst getName]
  } else {
    lappend line_banks [$inst getName]
  }
}
set line_banks [lsort -dictionary $line_banks]
set tile_banks [lsort -dictionary $tile_banks]
if {[llength $line_banks] != 8 || [llength $tile_banks] != 2} {
  error "expected 8 line banks and 2 tile banks, found [llength $line_banks] and [llength $tile_banks]"
}

# Place a facing pair, its pins in the shared channel
proc place_pair {west east x y} {
  global macro_width pin_channel
  place_macro -macro_name $west -location [list $x $y] -orientation MY
  place_macro -macro_name $east -location [list [expr {$x + $macro_width + $pin_channel}] $y] -orientation R0
  puts "Placed $west (MY) and $east (R0) at x = $x, y = $y"
}

# North row: two line-bank pairs and the tile-buffer pair
set pair_width [expr {2 * $macro_width + $pin_channel}]
# Macros snap up to the M4 tracks, so the north row starts one track lower.
set north [expr {$core_top - $macro_height - 0.048}]
place_pair [lindex $line_banks 0] [lindex $line_banks 1] $core_left $north
place_pair [lindex $line_banks 2] [lindex $line_banks 3] [expr {$core_left + $pair_width}] $north
place_pair [lindex $tile_banks 0] [lindex $tile_banks 1] [expr {$core_left + 2 * $pair_width}] $north

# South row: the other two line-bank pairs
place_pair [lindex $line_banks 4] [lindex $line_banks 5] $core_left $core_bottom
place_pair [lindex $line_banks 6] [lindex $line_banks 7] [expr {$core_left + $pair_width}] $core_bottom
