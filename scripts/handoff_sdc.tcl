# Stand-alone constraints for the hand-off

set level $::env(LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
if {$corner ni {ss tt ff}} {
  error "HANDOFF_CORNER is $corner, expected ss, tt or ff"
}
set views $::env(HANDOFF_DIR)
set scratch $::env(HANDOFF_SCRATCH)
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set start [clock seconds]

# Report progress with the time since the start
proc step {text} {
  puts [format "handoff_sdc: %4d s  %s" [expr {[clock seconds] - $::start}] $text]
}

# Find every file before reading any. The project's mode constraints are
# read unless a stand-alone file is given. Each level is read at one corner,
# as sign-off and the flat run read it, so that the budgets count from the
# register that they pick at that corner. A partition gets its parasitics
# before the constraints, as in its sign-off. The top is linked with both
# partitions' netlists and no parasitics, as in the flat run, so that its
# budgets count from the mean arrival over the registers of all levels.
set project_sdc $project_dir/constraints/${level}_$mode.sdc
set sdc_in $project_sdc
if {[info exists ::env(HANDOFF_SDC_READ)]} {
  set sdc_in $::env(HANDOFF_SDC_READ)
}
set tag [string toupper $corner]
set levels [list $level]
set spefs {}
if {$level eq "psc_top"} {
  lappend levels psc_slice psc_tile_mgr
} else {
  lappend spefs $views/spef/${level}_$corner.spef
}
set inputs [list $sdc_in {*}$spefs]
foreach name $levels {
  lappend inputs $views/verilog/$name.v
}
foreach file $inputs {
  if {![file readable $file]} {
    error "missing input: $file"
  }
}
step "$level, mode $mode, corner $tag, netlists in $views"

# Read the kit's cells at this corner only, each file of the same release
# as its slow one, as in the flow, and the SRAMs' typical views. With
# several corners loaded, the constraints would pick one reference register
# for all of them, and OpenSTA would mix the corners' clock latencies.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $scratch/liberty
file mkdir $liberty_dir
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*] {
      set file [string map [list _SS_ _${tag}_] $file]

      # Drop the condition on the clock gates' falling arc, as sign-off and
      # the flat run do. Left in, it stops the shift clock at every gate
      # that scan_mode holds open, and the mean arrival would leave out the
      # registers behind it.
      if {$family eq "SEQ"} {
        set stream [open $file]
        set text [read $stream]
        close $stream
        set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
        if {[regsub -all $pattern $text {\1} text]} {
          set file $liberty_dir/[file tail $file]
          set stream [open $file w]
          puts -nonewline $stream $text
          close $stream
        }
      }
      read_liberty $file
    }
  }
}
foreach sram {fakeram_256x64 fakeram_256x128} {
  read_liberty $platform_dir/lib/NLDM/$sram.lib
}
file delete -force $liberty_dir
step "read the cells at $tag and the SRAMs' typical views"

# Link the level
foreach name $levels {
  read_verilog $views/verilog/$name.v
}
link_design $level
step "linked $level from [join $levels {, }]"
foreach spef $spefs {
  read_spef $spef
  step "read $spef"
}

# Note the timer's settings before the constraints. OpenSTA lists one of
# its variables among the globals only once it has been read.
proc timer_settings {} {
  set settings {}
  foreach name [lsort [info globals sta_*]] {
    dict set settings $name [set ::$name]
  }
  return $settings
}

foreach name {sta_clock_through_tristate_enabled sta_cond_default_arcs_enabled sta_crpr_enabled
              sta_crpr_mode sta_dynamic_loop_breaking sta_gated_clock_checks_enabled
              sta_input_port_default_clock sta_internal_bidirect_instance_paths_enabled
              sta_preset_clear_arcs_enabled sta_propagate_all_clocks sta_propagate_gated_clock_enable
              sta_recovery_removal_checks_enabled} {
  catch {set ::$name}
}
set settings_before [timer_settings]

# Read the constraints. The project's are read on the built tree, as
# sign-off reads them. A stand-alone file is read as it is.
if {$sdc_in eq $project_sdc} {
  set ::clock_tree_built 1
}
read_sdc $sdc_in
step "read $sdc_in"

# Dump what the timer applied
file mkdir $scratch
set written $scratch/written.sdc
write_sdc -no_timestamp -digits 4 $written
set stream [open $written]
set lines [split [string trimright [read $stream] \n] \n]
close $stream

# Write the stand-alone file
if {[info exists ::env(HANDOFF_SDC_WRITE)]} {
  set sdc_out $::env(HANDOFF_SDC_WRITE)

  # Find the reference pins of the port budgets and how far each arrives
  # from the clock's mean
  set references {}
  set offsets {}
  foreach line $lines {
    if {[regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin] && $pin ni $references} {
      lappend references $pin
    }
  }
  sta::worst_slack_cmd max
  foreach pin $references {
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    dict for {clock times} $arrivals {
      dict for {name time} $times {
        set offset [expr {[sta::time_sta_ui $time] - [mean_clock_arrival $clock]}]
        lappend offsets [format "%+.2f ps" $offset]
      }
    }
  }

  # Title the file and relabel write_sdc's sections. The timer settings
  # that write_sdc puts among the design rules get a section of their own.
  # A one-line command is written once.
  set body [list "# $level $mode constraints at $tag, written by scripts/handoff_sdc.tcl" ""]
  set settings {}
  set section ""
  set noted 0
  set seen {}
  set continued 0
  foreach line $lines {
    set whole [expr {!$continued && ![string match {*\\} $line]}]
    set continued [string match {*\\} $line]
    if {$whole && [dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
    if {[regexp {^#+$} $line] || $line eq "# Created by write_sdc"} {
      continue
    }
    if {[regexp {^# (.+)$} $line -> label]} {
      set section [string toupper [string index $label 0]][string tolower [string range $label 1 end]]
      continue
    }
    if {[regexp {^set (sta_\w+) (\S+)$} $line -> name value]} {
      dict set settings $name $value
      continue
    }
    if {$section ne ""} {
      lappend body "" "# $section"
      set section ""
    }
    if {!$noted && [string match *-reference_pin* $line]} {
      set found [expr {[llength $spefs] ? "the netlist and its parasitics" : "all three levels' netlists, linked flat without parasitics"}]
      lappend body "" \
        "# The port budgets count from the clock pin of the register nearest the" \
        "# mean clock arrival at $tag, as found on the hand-off's copy of" \
        "# $found." \
        "# Its clock arrives [join $offsets { and }] from the mean."
      set noted 1
    }
    lappend body $line
  }

  # Add the settings that the constraints changed and write_sdc left out
  dict for {name value} [timer_settings] {
    if {![dict exists $settings_before $name] || [dict get $settings_before $name] ne $value} {
      dict set settings $name $value
    }
  }
  if {[dict size $settings]} {
    lappend body "" "# OpenSTA settings" \
      "# These are OpenSTA variables that the project's constraints set. Give" \
      "# another timer its own equivalent switch."
    dict for {name value} $settings {
      lappend body "set $name $value"
    }
  }

  set stream [open $sdc_out w]
  puts $stream [join $body \n]
  close $stream
  set listed [expr {[dict size $settings] ? [join [dict keys $settings] {, }] : "none"}]
  step "wrote $sdc_out: [llength $body] lines, reference pins [join $references {, }] ([join $offsets {, }] from the mean), settings $listed"
}

# Report the constraints as applied, for the read-back: the timer's
# settings, the clocks, case analysis, each port's timing and the slack
if {[info exists ::env(HANDOFF_SDC_REPORT)]} {
  set report $::env(HANDOFF_SDC_REPORT)
  file mkdir [file dirname $report]
  file copy -force $written [file rootname $report].sdc
  set stream [open $report w]
  dict for {name value} [timer_settings] {
    puts $stream [join [list setting $name - $value] \t]
  }

  foreach clock [all_clocks] {
    set waveform [lmap time [$clock waveform] {format %.4f [sta::time_sta_ui $time]}]
    set sources [lsort [lmap pin [$clock sources] {get_full_name $pin}]]
    set value "period [format %.4f [get_property $clock period]] waveform $waveform sources $sources propagated [$clock is_propagated]"
    puts $stream [join [list clock [get_name $clock] - $value] \t]
  }

  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] [sta::get_port_pin $port]
  }
  set ports [lsort -stride 2 -index 0 $ports]
  dict for {name pin} $ports {
    foreach {kind value} [list case [sta::pin_case_logic_value $pin] logic [sta::pin_logic_value $pin]] {
      if {$value ne "X"} {
        puts $stream [join [list $kind $name - $value] \t]
      }
    }
  }

  # Give each path at a port with its tag, less the tag's index
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  sta::find_requireds
  set paths 0
  dict for {name pin} $ports {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        foreach side {min max} {
          set iterator [$vertex path_iterator $edge $side]
          while {[$iterator has_next]} {
            set path [$iterator next]
            set tag [join [lrange [split [$path tag]] 1 end]]
            set value [format "arrival %.3f required %.3f" [sta::time_sta_ui [$path arrival]] [sta::time_sta_ui [$path required]]]
            puts $stream [join [list path $name $tag $value] \t]
            incr paths
          }
          $iterator finish
        }
      }
    }
  }

  foreach side {max min} {
    set value [format "worst %.3f total %.3f" [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
    puts $stream [join [list slack $side - $value] \t]
  }
  close $stream
  step "reported [llength [all_clocks]] clocks, [dict size $ports] ports and $paths port paths in $report"
}
file delete $written
