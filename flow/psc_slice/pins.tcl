# Slice pins, all on the east edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]

# Ports of each interface, north to south
set groups [list \
  [get_ports {up_valid up_last up_data[*] up_ready}] \
  [get_ports {dn_valid dn_last dn_data[*] dn_ready}] \
  [get_ports {bc_valid bc_first bc_last bc_data[*]}] \
  [get_ports {clk rst_n scan_en scan_mode scan_in[*] scan_out[*]}]]

# Find the logic band between the macro rows
set band_bottom 0.0
set band_top $die_top
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {$bottom > $die_top / 2} {
    set band_top [expr {min($band_top, $bottom)}]
  } else {
    set band_bottom [expr {max($band_bottom, $top)}]
  }
}
set centre [expr {($band_bottom + $band_top) / 2}]

# Spread the pins four M4 tracks apart around the band's centre, each group in its own region
set count 0
foreach ports $groups {
  incr count [llength $ports]
}
set pitch [expr {4 * 0.048}]
set top [expr {$centre + $count * $pitch / 2}]
foreach ports $groups {
  set names {}
  foreach port $ports {
    lappend names [get_property $port name]
  }
  set names [lsort -dictionary $names]
  set bottom [expr {$top - [llength $names] * $pitch}]
  set_io_pin_constraint -region [format "right:%.3f-%.3f" $bottom $top] -pin_names $names
  puts [format "Pins %s and %d more on the east edge, y = %.1f to %.1f um" [lindex $names 0] [expr {[llength $names] - 1}] $bottom $top]
  set top $bottom
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
