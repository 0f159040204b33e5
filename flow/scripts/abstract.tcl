# Partition abstract from the final database

source [file join [file dirname [info script]] common.tcl]

set view $::env(ABSTRACT_VIEW)

# Write the LEF: pins, supply pins on M5, and the occupied layers as whole obstructions
# The abstract normally comes from the final database with its extracted
# parasitics. ABSTRACT_DB=place gives a placement-stage abstract without
# parasitics, which lets the top synthesize before the partitions are routed.
set abstract_db [expr {[info exists ::env(ABSTRACT_DB)] ? $::env(ABSTRACT_DB) : "6_final"}]

# Write into ABSTRACT_OUT if given, so that the hand-off can leave the build alone
set out_dir [expr {[info exists ::env(ABSTRACT_OUT)] ? $::env(ABSTRACT_OUT) : $build_dir}]
file mkdir $out_dir

# Split each M5 rectangle of a supply pin into equal abutting pieces
proc split_supply_pins {path piece} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set pin ""
  set layer ""
  set pieces 0
  set result {}
  foreach line $lines {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> name]} {
      set layer $name
    }
    if {$pin in {VDD VSS} && $layer eq "M5"
        && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set count [expr {max(1, int(($y1 - $y0) / $piece))}]
      set step [expr {($y1 - $y0) / $count}]
      for {set k 0} {$k < $count} {incr k} {
        set bottom [expr {$k == 0 ? $y0 : round(($y0 + $k * $step) * 1000) / 1000.0}]
        set top [expr {$k == $count - 1 ? $y1 : round(($y0 + ($k + 1) * $step) * 1000) / 1000.0}]
        lappend result "${indent}RECT  $x0 $bottom $x1 $top ;"
      }
      incr pieces $count
      continue
    }
    lappend result $line
  }
  set handle [open $path w]
  puts -nonewline $handle [join $result \n]
  close $handle
  return $pieces
}

if {$view eq "lef"} {
  read_db $build_dir/$abstract_db.odb
  set lef $out_dir/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Split a partition's M5 supply pins. The top keeps its M7 straps whole,
  # since the chip feeds them along their length.
  if {[info exists supply_pin_piece]} {
    set pieces [split_supply_pins $lef $supply_pin_piece]
    if {!$pieces} {
      error "no M5 supply pin in $lef"
    }
    puts "Split the M5 supply pins into $pieces pieces"
  } else {
    set handle [open $lef]
    set text [read $handle]
    close $handle
    foreach {supply use} {VDD POWER VSS GROUND} {
      if {![regexp "PIN $supply\\s+DIRECTION \\S+ ;\\s+USE $use ;" $text]} {
        error "no supply pin $supply in $lef"
      }
    }
  }
  puts "Wrote $lef"
  exit
}

# Read one corner only, because with several loaded every view gets the slow
# corner's clock-to-output. Each fast or typical file is of the same release
# as its slow one.
set corner [dict get {ss SS tt TT ff FF} $view]
suppress_message STA 1212
foreach vt $::env(ASAP7_USE_VT) {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*] {
      read_liberty [string map [list _SS_ _${corner}_] $file]
    }
  }
}
# A partition's view is taken at this corner too
foreach file $::env(ADDITIONAL_LIBS) {
  read_liberty [regsub {_ss\.lib$} $file _$view.lib]
}
read_db $build_dir/$abstract_db.odb

# Read the constraints on the built tree without the input driving cell,
# which the model generator would otherwise count into every arc, then this
# corner's extracted parasitics
set abstract_view 1
set ::clock_tree_built 1
read_constraints
if {$abstract_db eq "6_final"} {
  read_spef $build_dir/6_final_$view.spef
}

# Write the timing model
set lib $out_dir/${level}_$view.lib
# The model goes to a file of its own, and the view is written only once
# every step below has passed
set model $lib.model
write_timing_model -library_name ${level}_$view -cell_name $level $model

# Follow an output back through buffers and inverters to a tie cell, if any
proc tied_value {net} {
  set invert 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match TIEHI* $master]} {
      return [expr {1 ^ $invert}]
    } elseif {[string match TIELO* $master]} {
      return $invert
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
      set invert [expr {1 ^ $invert}]
    } else {
      return ""
    }
  }
  return ""
}

# Give each tied output its constant function. The model has no arc for
# these pins, so the top would otherwise see unconstrained endpoints where
# the partition itself sees constants.
set file [open $model]
set text [read $file]
close $file
set tied 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set value [tied_value [$bterm getNet]]
  if {$value eq ""} {
    continue
  }
  set start [string first "pin(\"[$bterm getName]\")" $text]
  if {$start < 0} {
    error "no pin [$bterm getName] in $lib"
  }
  set direction "direction : output;"
  set at [expr {[string first $direction $text $start] + [string length $direction]}]
  set text "[string range $text 0 [expr {$at - 1}]]\n      function : \"$value\";[string range $text $at end]"
  incr tied
}

# Give every data input the kit's limit on an input edge. The model's
# constraints are scalars, taken at an edge of 0, so the top's timing sees
# no cost of a slow edge at a partition pin, while inside the partition the
# first cell pays for it. With no limit on the pin, the top's repairs left
# 237 um of unbuffered wire into two of the tile manager's scan inputs, 461
# and 543 ps edges at SS, which its first delay cell turned into -88.7 ps of
# flat setup at SS (clean-8). The limit is the kit's default_max_transition
# for its cells' pins, so the top's repairs and the sign-off's electrical
# check hold a partition pin to the same edge as any cell input.
set max_input_transition 320.0
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set limited 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_sources} {
    continue
  }
  set start [string first "pin(\"[$bterm getName]\")" $text]
  if {$start < 0} {
    error "no pin [$bterm getName] in $lib"
  }
  set direction "direction : input;"
  set at [string first $direction $text $start]
  if {$at < 0} {
    error "pin [$bterm getName] in $lib has no input direction"
  }
  set at [expr {$at + [string length $direction]}]
  set text "[string range $text 0 [expr {$at - 1}]]\n      max_transition : $max_input_transition;[string range $text $at end]"
  incr limited
}
if {!$limited} {
  error "no data input in $lib to limit"
}

# Give the inputs' setup and hold constraints the on-chip variation derates.
# write_timing_model leaves the constraints' set_timing_derate out, while
# the top derates only its own side of a path, and the model's output arcs
# as cell arcs. A constraint with an input delay of 0 at the clock's source
# is T - setup uncertainty - setup slack, and -hold slack - hold uncertainty,
# so each value moves by the difference between the pin's slack without
# and with the derates. Without them, T - uncertainty - slack must equal
# the model's value at every pin, which this checks before the values move.
proc port_slacks {} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    set row {}
    foreach key {max_rise max_fall min_rise min_fall} {
      lappend row [get_property $port slack_$key]
    }
    dict set slacks [get_full_name $port] $row
  }
  return $slacks
}

# Return one constraint's scalar value inside a pin's block of the text,
# or "" where the pin has no such constraint, and replace it if a value is given
proc set_constraint {textvar pin type edge {value ""}} {
  upvar $textvar text
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    return ""
  }
  set stop [string first "\n    pin(" $text [expr {$start + 1}]]
  if {$stop < 0} {
    set stop [string length $text]
  }
  set at [string first "timing_type : $type;" $text $start]
  if {$at < 0 || $at > $stop} {
    return ""
  }
  set block_end [string first "\n      \}" $text $at]
  set pattern [format {%s_constraint\(scalar\) \{\s*values\("([^"]+)"\);} $edge]
  if {![regexp -indices -start $at $pattern $text whole number] || [lindex $whole 0] > $block_end} {
    if {[regexp -start $at "${edge}_constraint\\((\[^)\]*)\\)" $text -> template] && $template ne "scalar"} {
      error "pin $pin: the $type ${edge}_constraint is a table ($template), not a scalar"
    }
    return ""
  }
  set old [string range $text {*}$number]
  if {$value ne ""} {
    set text [string replace $text {*}$number [format %.5f $value]]
  }
  return $old
}

# The self-test moves one pin's setup constraint by 1 ps, as a model that
# does not follow from this netlist's slacks would have it, which the check
# below must catch
if {[info exists ::env(ABSTRACT_SELFTEST_PIN)]} {
  set pin $::env(ABSTRACT_SELFTEST_PIN)
  set old [set_constraint text $pin setup_rising rise]
  if {$old eq ""} {
    error "self-test: pin $pin has no setup constraint"
  }
  set_constraint text $pin setup_rising rise [expr {$old + 1.0}]
  puts "Self-test: moved the setup constraint of $pin by 1 ps"
}

set_input_delay 0 -clock [get_clocks clk] [all_inputs -no_clocks]
set derated [port_slacks]
foreach kind {-cell_delay -net_delay} {
  foreach bound {-early -late} {
    set_timing_derate $bound 1.0 $kind
  }
}
foreach cell [get_lib_cells -quiet */fakeram_*] {
  foreach bound {-early -late} {
    set_timing_derate $bound 1.0 -cell_delay $cell
  }
}
set nominal [port_slacks]

# A level may name ports whose paths its constraints time under a path
# exception (a multicycle or set_max_delay), where the constraint is not the
# period less uncertainty less slack. Their constraints move all the same,
# and the log names them as not checked.
set unchecked_ports [expr {[info exists abstract_unchecked_ports] ? $abstract_unchecked_ports : {}}]
set unchecked_seen {}
set sums {setup {} hold {}}
set moved 0
set largest 0.0
set largest_pin ""
foreach pin [dict keys $nominal] {
  foreach {check type} {setup setup_rising hold hold_rising} {
    foreach edge {rise fall} {
      set index [expr {($check eq "hold" ? 2 : 0) + ($edge eq "fall" ? 1 : 0)}]
      set before [lindex [dict get $nominal $pin] $index]
      set after [lindex [dict get $derated $pin] $index]
      set old [set_constraint text $pin $type $edge]
      if {$old eq ""} {
        continue
      }
      if {![string is double -strict $before] || ![string is double -strict $after]
          || abs($before) > 1e6 || abs($after) > 1e6} {
        error "pin $pin has a $type ${edge}_constraint but no $check slack ($before, $after)"
      }
      if {$pin in $unchecked_ports} {
        dict set unchecked_seen $pin 1
      } else {
        dict lappend sums $check [list "$pin $edge" [expr {$old + $before}]]
      }
      set value [expr {$old + $before - $after}]
      set_constraint text $pin $type $edge $value
      incr moved
      if {$value - $old > $largest} {
        set largest [expr {$value - $old}]
        set largest_pin "$pin $type $edge"
      }
    }
  }
}
foreach check {setup hold} {
  set entries [dict get $sums $check]
  if {![llength $entries]} {
    error "no $check constraint in $lib"
  }
  set values [lmap entry $entries {lindex $entry 1}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set tolerance [expr {[info exists ::env(ABSTRACT_DERATE_TOLERANCE)] ? $::env(ABSTRACT_DERATE_TOLERANCE) : 0.5}]
  if {$high - $low > $tolerance} {
    # Name the pins farthest from the median
    set median [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
    set far [lsort -real -decreasing -index 0 [lmap entry $entries {
      list [expr {abs([lindex $entry 1] - $median)}] [lindex $entry 0] [format %.2f [lindex $entry 1]]}]]
    set off 0
    foreach entry $far {
      if {[lindex $entry 0] > $tolerance} {
        incr off
      }
    }
    error [format "the model's %s constraints do not follow from the slacks: constraint plus slack spans %.2f to %.2f ps, median %.2f; %d pins off it, the farthest: %s" \
      $check $low $high $median $off [join [lmap entry [lrange $far 0 9] {lrange $entry 1 2}] ", "]]
  }
  puts [format "Model %s constraints plus slack: %.2f to %.2f ps at every pin" $check $low $high]
}
foreach pin $unchecked_ports {
  if {![dict exists $unchecked_seen $pin]} {
    error "abstract_unchecked_ports names $pin, which has no input constraint in $lib"
  }
}
if {[llength $unchecked_ports]} {
  puts "Not checked, under path exceptions: [join $unchecked_ports {, }]"
}
puts [format "Derated %d input constraints; the largest moved by %.1f ps (%s)" $moved $largest $largest_pin]

set file [open $lib w]
puts -nonewline $file $text
close $file
file delete $model
puts "Wrote $lib ($corner corner, $tied tied outputs, $limited inputs limited to $max_input_transition ps edges, derated input constraints)"
