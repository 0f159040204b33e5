# Flow stage setup

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set project_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set report_dir $build_dir/reports
file mkdir $report_dir

source $flow_dir/$level/settings.tcl

# Read slow-corner Liberty, standard cells first so that the SDC units are theirs
proc read_libraries {} {
  global platform_dir
  # The kit's Liberty has timing groups on output pins, which OpenSTA ignores
  suppress_message STA 1212
  foreach vt $::env(ASAP7_USE_VT) {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*] {
        read_liberty $file
      }
    }
  }
  foreach file $::env(ADDITIONAL_LIBS) {
    read_liberty $file
  }
}

# Read the constraints and stop on any warning that they raise
proc read_constraints {{mode ""}} {
  global project_dir level
  set sdc $project_dir/constraints/$level[expr {$mode eq "" ? "" : "_$mode"}].sdc
  # The flow's own reading, without a mode, takes the constraints' flow-only
  # margins; a mode's file, as sign-off and flat timing read it, does not
  set ::flow_margins [expr {$mode eq ""}]
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error $result
  }
  if {[regexp -line {^.*(WARNING|Warning|ERROR|Error).*$} $messages line]} {
    error "constraints raise a warning: $line"
  }
  puts "Read $sdc"
}

# Stop on an unconstrained endpoint or any other timing setup fault
proc check_timing_setup {} {
  sta::redirect_string_begin
  check_setup -verbose
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[string trim $messages] ne ""} {
    error "check_setup reports faults"
  }
  puts "check_setup is clean"
}

# Open the database of an earlier stage
proc open_stage {name} {
  global build_dir platform_dir
  read_libraries
  read_db $build_dir/$name.odb
  set_dont_use $::env(DONT_USE)
  read_constraints
  source $platform_dir/setRC.tcl
  puts "Opened $build_dir/$name.odb"
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "Wrote $build_dir/$name.odb"
}

# Read the slow and fast corners' Liberty, so that repair sees both. A
# partition's view at the fast corner replaces its slow one, and the SRAMs
# have only their typical view, which serves both corners.
proc read_corner_libraries {} {
  global platform_dir
  suppress_message STA 1212
  define_corners ss ff
  foreach corner {ss ff} {
    # Take each fast file of the same release as its slow one
    foreach vt $::env(ASAP7_USE_VT) {
      foreach family {AO INVBUF OA SEQ SIMPLE} {
        foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*] {
          read_liberty -corner $corner [string map [list _SS_ _[string toupper $corner]_] $file]
        }
      }
    }
    foreach file $::env(ADDITIONAL_LIBS) {
      read_liberty -corner $corner [regsub {_ss\.lib$} $file _$corner.lib]
    }
  }
}

# Open an earlier stage with both corners loaded. After the clock tree the
# constraints are read with clock_tree_built set, so that the port budgets
# count from the built tree's mean arrival. The wires are estimated first,
# because the reference register is chosen from the arrivals as read.
proc open_corners_stage {name} {
  global build_dir platform_dir
  read_corner_libraries
  read_db $build_dir/$name.odb
  set_dont_use $::env(DONT_USE)
  source $platform_dir/setRC.tcl
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    estimate_parasitics -placement
  }
  read_constraints
  puts "Opened $build_dir/$name.odb at the ss and ff corners"
}

# Report the worst setup and hold slack and the total negative setup slack
# at each corner, and write them to a stage report
proc report_corner_slack {stage} {
  global report_dir
  set out [open $report_dir/${stage}_slack.rpt w]
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set line [format "%s %s wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f" $stage $corner $setup $tns $hold]
    puts $out $line
    puts $line
  }
  close $out
}

# Report the registers' clock insertion delay and its spread at each corner
proc report_clock_tree {name} {
  global report_dir
  lassign [::clock_arrival::measure clk] clock pins means
  set out [open $report_dir/${name}_clock.rpt w]
  foreach corner [dict keys $means] {
    set low ""
    set high ""
    dict for {pin corners} $pins {
      set time [dict get $corners $corner]
      if {$low eq "" || $time < $low} {
        set low $time
      }
      if {$high eq "" || $time > $high} {
        set high $time
      }
    }
    set line [format "%s %s registers %d insertion_ps min %.1f mean %.1f max %.1f spread_ps %.1f" $name $corner \
      [dict size $pins] [sta::time_sta_ui $low] [sta::time_sta_ui [dict get $means $corner]] \
      [sta::time_sta_ui $high] [sta::time_sta_ui [expr {$high - $low}]]]
    puts $out $line
    puts $line
  }
  close $out
  if {![info exists ::skip_clock_skew]} {
    report_clock_skew -setup -digits 1 >> $report_dir/${name}_clock.rpt
    report_clock_skew -hold -digits 1 >> $report_dir/${name}_clock.rpt
  }
}

# Rename every net that has a cell's name, since the SPEF reader and the
# netlist readers take such a net for the cell. Extraction and the stages
# after it call this in the same order, so that the names agree.
proc rename_cell_named_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      set new ${name}_net
      while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
        append new _
      }
      $net rename $new
      incr renamed
    }
  }
  puts "Renamed $renamed nets that had a cell's name"
}

# Walk from nets through combinational cells, forward to their loads or back
# to their drivers, up to registers and macros, and return the nets and cells
proc mark_cone {nets direction} {
  set seen {}
  set cells {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
        continue
      }
      dict set cells $inst 1
      foreach next [$inst getITerms] {
        if {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return [list [dict keys $seen] [dict keys $cells]]
}

# Return the cone forward from every input but the clock, then the cone back
# from every output
proc port_cones {clock_port} {
  set inputs {}
  set outputs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend outputs [$bterm getNet]
    } elseif {[$bterm getName] ne $clock_port} {
      lappend inputs [$bterm getNet]
    }
  }
  return [list [mark_cone $inputs forward] [mark_cone $outputs backward]]
}

# Port cones that the ECO stage leaves alone. A partition keeps its own,
# since the top was timed on its views. A level that sets eco_hold_ports to
# 0 (the top, whose ports face the chip) keeps none.
proc eco_port_cones {clock_port} {
  if {[info exists ::eco_hold_ports] && !$::eco_hold_ports} {
    return [list [list {} {}] [list {} {}]]
  }
  return [port_cones $clock_port]
}
