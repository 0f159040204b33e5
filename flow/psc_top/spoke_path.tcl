# Spoke path across the placed top

source [file join [file dirname [info script]] .. scripts common.tcl]
open_stage place
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Centre of the cells that match a pattern, in um
proc centre {pattern} {
  global block dbu
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

# Worst setup slack of the paths between two sets of pins
proc hop_slack {from to} {
  set worst ""
  foreach path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Check each register hop from the pins to every slice's broadcast pins
set failures 0
set report [open $report_dir/spoke_path.rpt w]
puts $report [format "%-34s %10s %10s" hop distance_um slack_ps]
proc record {name distance slack} {
  global report failures
  if {$slack eq ""} {
    set line [format "%-34s %10s %10s  FAIL, no path" $name $distance -]
    incr failures
  } else {
    set line [format "%-34s %10s %10.1f" $name $distance $slack]
    if {$slack < 0} {
      append line "  FAIL"
      incr failures
    }
  }
  puts $report $line
  puts $line
}

set ingest_in [get_pins -of_objects [get_cells u_ingest/word_*] -filter "direction == input"]
record "pins to input register" - [hop_slack [get_ports {spoke_valid spoke_last spoke_data[*]}] $ingest_in]
lassign [centre u_ingest/word_*] input_x input_y
lassign [centre u_ingest/bc_*] parse_x parse_y
set distance [format "%.0f" [expr {abs($input_x - $parse_x) + abs($input_y - $parse_y)}]]
set parse_in [get_pins -of_objects [get_cells u_ingest/bc_*] -filter "direction == input"]
record "input to parse register" $distance [hop_slack [get_cells u_ingest/word_*] $parse_in]
for {set slice 0} {$slice < 4} {incr slice} {
  lassign [centre u_bcast$slice/bc_*] x y
  set distance [format "%.0f" [expr {abs($x - $parse_x) + abs($y - $parse_y)}]]
  set broadcast_in [get_pins -of_objects [get_cells u_bcast$slice/bc_*] -filter "direction == input"]
  record "parse to broadcast $slice" $distance [hop_slack [get_cells u_ingest/bc_*] $broadcast_in]
  record "broadcast $slice to slice pins" - [hop_slack [get_cells u_bcast$slice/bc_*] [get_pins u_slice$slice/bc_*]]
}

# The port register that closes spoke_ready, through the ingest to the port
set open_register [get_cells {spoke_open$_DFF_P_}]
lassign [centre {spoke_open$_DFF_P_}] open_x open_y
lassign [centre u_ingest/ready_q*] ready_x ready_y
set distance [format "%.0f" [expr {abs($open_x - $ready_x) + abs($open_y - $ready_y)}]]
record "port register to spoke_ready" $distance [hop_slack $open_register [get_ports spoke_ready]]
close $report
puts "Wrote $report_dir/spoke_path.rpt"
if {$failures} {
  error "$failures spoke path hops miss timing"
}
