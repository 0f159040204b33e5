# Threshold swaps on a routed database: after the ECO stage's repair
# (eco_route to eco), or alone on the detailed route (detail_route to swap)

source [file join [file dirname [info script]] common.tcl]
set from_stage [expr {[info exists ::env(SWAP_FROM)] ? $::env(SWAP_FROM) : "eco_route"}]
set to_stage [expr {[info exists ::env(SWAP_TO)] ? $::env(SWAP_TO) : "eco"}]
set ::clock_tree_built 1
open_corners_stage $from_stage
set block [ord::get_db_block]
rename_cell_named_nets

# Time on the stage's own wires, extracted in a session of their own
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/$from_stage.spef
}
report_corner_slack $from_stage

# The cells between the ports and their first registers are swapped as
# well. A swap keeps the cell's place, layout and wires, and every level's
# timing views are written from the database that this stage saves, so the
# top is timed on the swapped arcs. With those cells held, the loop below
# stopped at its first endpoint in clean-6's tile manager: s1_up_valid into
# g_slice[1].u_link_up.up_ready, -31.3 ps at SS on the extracted wires
# against +73.8 ps on the placement's estimate, through NAND2x1 cells that
# drive 13 to 14 fF.

# Give each cell of a setup path a faster threshold flavour, one at a time,
# where it gains setup slack and keeps the hold slack at the fast corner.
# Flavours share their layout, so no wire changes. The routed nets of the
# ECO can carry more than the repair counted (a moved buffer's input net
# went from 13.1 to 20.0 fF, tm-eco-3).
set faster {_R _L _L _SL}
set slvt_limit 0.32
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] match flavour]} {
    incr cells
    if {$flavour eq "SL"} {
      incr slvt_cells
    }
  }
}

# Leave alone the held cells, the clock tree and masters the flow does not
# use. A don't-use pattern that the cell's own master matches as well does
# not stop its swap: the flavours share the layout, and such a pattern keeps
# synthesis from a cell that a later step puts in. The scan flops (SDF*)
# are the case: the launch register of the slice's merge path was its
# largest stage, 68 ps at LVT against 55 ps at SLVT, and the swap step left
# it alone (clean-3, setup -11.7 ps at SS).
proc can_swap {pin master} {
  set cell [get_cells -of_objects $pin]
  set current [get_property $cell ref_name]
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    return 0
  }
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $master] && ![string match $pattern $current]} {
      return 0
    }
  }
  return 1
}

# A name from the timing reports: an instance pin, or else a port
proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    return $pin
  }
  return [get_ports $name]
}

# Swap cells of the worst setup path at SS, one at a time, until the worst
# slack reaches the margin or no swap gains at the worst endpoint. The worst
# path is taken over every path group (-sort_by_slack): without it the first
# path listed was that of the first group, at the top the rst_n bound with
# over 400 ps of slack, and the loop swapped cells that gained nothing
# (top-fix-10). The endpoint can be an output port.
proc swap_for_setup {setup_margin hold_floor} {
  global swaps tried slvt_cells cells faster slvt_limit
  while {1} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
    if {$worst >= $setup_margin} {
      break
    }

    # List the cells of the worst path by their own delay, largest first.
    # The path's points start at the launch register's output, so its
    # clock-to-output delay is not read: the launch register is tried first,
    # and the capture register, whose setup time is no stage, last. The merge
    # path of the slice gained 13 ps at its launch register and 3 ps at its
    # capture register from LVT to SLVT, and nothing at its other cells, which
    # were SLVT already (clean-3).
    set path [lindex [find_timing_paths -path_delay max -scenes ss -group_path_count 1 -sort_by_slack] 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    set stages {}
    set launch {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output"} {
        if {$previous ne ""} {
          lappend stages [list $pin [expr {$arrival - $previous}]]
        } else {
          set launch [list $pin]
        }
      }
      set previous $arrival
    }
    set candidates [concat $launch [lmap stage [lsort -real -decreasing -index 1 $stages] {lindex $stage 0}]]
    set capture [get_pins -quiet $endpoint]
    if {[llength $capture] == 1} {
      lappend candidates $capture
    }

    # Take the first swap that gains setup at this endpoint and keeps hold
    set swapped 0
    foreach pin $candidates {
      if {[llength [get_cells -quiet -of_objects $pin]] != 1} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst_name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)(_R|_L|_SL)$} $master match base flavour] || $flavour eq "_SL"} {
        continue
      }
      set target $base[dict get $faster $flavour]
      if {[dict exists $tried $inst_name,$target] || ![can_swap $pin $target]} {
        continue
      }
      dict set tried $inst_name,$target 1
      if {[string match *_SL $target] && $slvt_cells + 1 > $slvt_limit * $cells} {
        continue
      }
      set before [get_property [pin_or_port $endpoint] slack_max]
      replace_cell $cell $target
      set after [get_property [pin_or_port $endpoint] slack_max]
      set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
      if {$after > $before && $hold >= $hold_floor} {
        lappend swaps [list $inst_name $master $target $before $after]
        if {[string match *_SL $target]} {
          incr slvt_cells
        }
        puts [format "Swapped %s from %s to %s: %.1f to %.1f ps at %s" $inst_name $master $target $before $after $endpoint]
        set swapped 1
        break
      }
      replace_cell $cell $master
    }
    if {!$swapped} {
      puts "No swap gains setup at $endpoint"
      break
    }
  }
}

# Give the driver of each pin over the slew limit a faster flavour, where
# that lowers the pin's slew and keeps hold. Two pins of top-route-7 stayed
# up to 4.8 ps over the limit after the ECO's repair.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line match name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}
# The driver of a pin or port over the slew limit. The report names an
# output port by its port name, which get_pins does not find (STA-2200 in
# the stage before this procedure); the port's net carries its name.
proc slew_driver {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
    set net [get_nets -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] != 1} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction==output"]
}

proc swap_for_slew {hold_floor} {
  global swaps slvt_cells faster
  foreach round {1 2} {
    foreach name [slew_violators] {
      set pin [pin_or_port $name]
      set driver [slew_driver $name]
      if {[llength $driver] != 1} {
        puts "No single driver for $name, left over the slew limit"
        continue
      }
      set cell [get_cells -of_objects $driver]
      set inst_name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)(_R|_L|_SL)$} $master match base flavour] || $flavour eq "_SL"} {
        continue
      }
      set target $base[dict get $faster $flavour]
      if {![can_swap $driver $target]} {
        continue
      }
      set before [get_property $pin slew_max]
      replace_cell $cell $target
      set after [get_property $pin slew_max]
      set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
      if {$after < $before && $hold >= $hold_floor} {
        lappend swaps [list $inst_name $master $target $before $after]
        if {[string match *_SL $target]} {
          incr slvt_cells
        }
        puts [format "Swapped %s from %s to %s: slew %.1f to %.1f ps at %s" $inst_name $master $target $before $after $name]
      } else {
        replace_cell $cell $master
      }
    }
  }
}

set hold_floor [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]], $hold_margin)}]
set swaps {}
set tried {}
swap_for_setup $setup_margin $hold_floor
swap_for_slew $hold_floor
puts "Pins over the slew limit after the swaps: [llength [slew_violators]]"

set out [open $report_dir/[expr {$to_stage eq "eco" ? "eco_swap" : $to_stage}].rpt w]
foreach swap $swaps {
  puts $out [format "%s %s %s %.1f %.1f" {*}$swap]
}
close $out
puts [format "Swapped %d cells, SLVT share %.1f%%" [llength $swaps] [expr {100.0 * $slvt_cells / $cells}]]
report_corner_slack ${to_stage}_after

save_stage $to_stage
