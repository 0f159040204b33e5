# Flat timing of the hand-off views

set views $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_OUT)
set mode func
set start [clock seconds]
file mkdir $out_dir

# Report progress with the time since the start
proc step {text} {
  puts [format "handoff_timing: %4d s  %s" [expr {[clock seconds] - $::start}] $text]
}

# Find every file before the long steps
set levels {psc_top psc_slice psc_tile_mgr}
set sdc $views/sdc/psc_top_${mode}_$corner.sdc
set inputs [list $sdc]
foreach level $levels {
  lappend inputs $views/verilog/$level.v $views/spef/${level}_$corner.spef
}
foreach file $inputs {
  if {![file readable $file]} {
    error "missing view: $file"
  }
}
step "mode $mode, corner $corner, views in $views"

# Read the kit's cells and SRAMs at this corner only, each file of the same
# release as its slow one, as the flow does
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tag [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*] {
      read_liberty [string map [list _SS_ _${tag}_] $file]
    }
  }
}
foreach sram {fakeram_256x64 fakeram_256x128} {
  read_liberty $platform_dir/lib/NLDM/$sram.lib
}
step "read the $tag cells and the SRAMs' typical views"

# Link the three netlists into one design
foreach level $levels {
  read_verilog $views/verilog/$level.v
}
link_design psc_top
set partitions {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in {psc_slice psc_tile_mgr}} {
    dict set partitions [get_full_name $cell] $master
  }
}
if {[dict size [dict filter $partitions value psc_slice]] != 4 || [dict size [dict filter $partitions value psc_tile_mgr]] != 1} {
  error "expected four psc_slice instances and one psc_tile_mgr, found: $partitions"
}
step "linked psc_top, partitions [lsort [dict keys $partitions]]"

# Read the constraints on the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
step "read $sdc"

# Derate the SRAMs' typical views by 10%, as the partitions' own
# constraints do. The top's constraints have no SRAM to name.
foreach sram {fakeram_256x64 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# Read the top's parasitics, then each partition's under its instance
read_spef $views/spef/psc_top_$corner.spef
dict for {instance master} $partitions {
  read_spef -path $instance $views/spef/${master}_$corner.spef
}
step "read the parasitics of psc_top and of [dict size $partitions] partition instances"

# Count the drivers without parasitics that have a load. The clock tree's
# dummy loads drive no net and are left out.
proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      return 1
    }
    set pin [sta::get_port_pin $port]
  }
  set pins [$pin connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set stream [open $out_dir/annotation.rpt]
set lines [split [read $stream] \n]
close $stream
set section ""
set unannotated {}
foreach line $lines {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section none
  } elseif {[regexp {^Found \d+ partially unannotated} $line]} {
    set section partial
  } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> name] && [has_load $name]} {
    lappend unannotated $name
  }
}
if {$section eq ""} {
  error "no annotation counts in $out_dir/annotation.rpt"
}
step "drivers without parasitics that have a load: [llength $unannotated]"

# Check the timing setup
check_setup -verbose > $out_dir/check_setup.rpt
set setup_faults [file size $out_dir/check_setup.rpt]
step "check_setup [expr {$setup_faults ? "reports faults" : "is clean"}]"

# Whole design
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $out_dir/paths_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $out_dir/paths_hold.rpt

# Write the figures for the comparison with the flat run
set summary [open $out_dir/summary.rpt w]
puts $summary [format "handoff_timing %s %s setup_wns_ps %.3f setup_tns_ps %.1f hold_wns_ps %.3f hold_tns_ps %.1f unannotated %d check_setup %s" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns [llength $unannotated] [expr {$setup_faults ? "faults" : "clean"}]]
close $summary
step "wrote $out_dir"
puts [exec cat $out_dir/summary.rpt]
