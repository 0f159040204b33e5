# Tile manager pins by zone

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set middle [expr {$die_top / 2}]

# Sort the ports into zones, first match wins
set zoned {}
foreach port [get_ports *] {
  set name [get_property $port name]
  foreach entry $pin_zones {
    if {[string match [lindex $entry 0] $name]} {
      dict lappend zoned [lrange $entry 1 2] $name
      break
    }
  }
}

# Constrain each zone to its stretch of edge, clear of the corners
set margin 2.0
dict for {zone names} $zoned {
  lassign $zone side span
  switch $span {
    upper {set stretch [format "%.3f-%.3f" $middle [expr {$die_top - $margin}]]}
    lower {set stretch [format "%.3f-%.3f" $margin $middle]}
    default {set stretch [format "%.3f-%.3f" $margin [expr {($side eq "north" ? $die_right : $die_top) - $margin}]]}
  }
  set edge [dict get {west left east right north top south bottom} $side]
  set_io_pin_constraint -region $edge:$stretch -pin_names [lsort -dictionary $names]
  puts "[llength $names] pins on the $side edge, $stretch um"
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
