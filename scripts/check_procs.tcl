# Shared by the checks that run a flow script's own procedures on a made-up
# case (scripts/slew_parse_check.tcl, scripts/swap_check.tcl).

# Count a failed expectation and print it
set ::failures 0
proc fail {text} {
  puts "FAIL: $text"
  incr ::failures
}

# Take named procedures out of a flow script, whole, and define them in this
# session. A missing procedure ends the check with CHECK FAIL.
proc take_procs {script names} {
  set source [read [open $script]]
  foreach name $names {
    set start [string first "proc $name " $source]
    if {$start < 0} {
      puts "FAIL: no procedure $name in $script"
      puts "CHECK FAIL"
      exit 1
    }
    set end $start
    while {$end < [string length $source]} {
      set end [string first "\n" $source [expr {$end + 1}]]
      if {$end < 0} {
        set end [string length $source]
      }
      if {[info complete [string range $source $start $end]]} {
        break
      }
    }
    uplevel #0 [string range $source $start $end]
  }
}

# End the check with its verdict
proc check_verdict {} {
  if {$::failures} {
    puts "CHECK FAIL"
    exit 1
  }
  puts "CHECK PASS"
  exit 0
}

# Read a made-up netlist of RVT cells at SS, with the kit's tech and cell
# LEF and the Liberty files of the given cell families
proc read_rvt_case {netlist top families} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  foreach family $families {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_RVT_SS_nldm_*]
  }
  read_verilog $netlist
  link_design $top
}
