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
proc read_constraints {} {
  global project_dir level
  set sdc $project_dir/constraints/$level.sdc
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
