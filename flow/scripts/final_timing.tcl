# Extraction and timing of the final database at one corner

source [file join [file dirname [info script]] common.tcl]
set corner $::env(TIMING_CORNER)

# Read this corner's Liberty only
suppress_message STA 1212
set tag [string toupper $corner]
foreach vt $::env(ASAP7_USE_VT) {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*] {
      read_liberty [string map [list _SS_ _${tag}_] $file]
    }
  }
}
foreach file $::env(ADDITIONAL_LIBS) {
  read_liberty [regsub {_ss\.lib$} $file _$corner.lib]
}
read_db $build_dir/6_final.odb

# Extract the routed wires and write the SPEF
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/6_final_$corner.spef
write_spef $spef
puts "Wrote $spef"

# Time the functional mode on the built tree, constraints before parasitics
set ::clock_tree_built 1
read_constraints func
read_spef $spef

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set out [open $report_dir/final_timing_$corner.rpt w]
puts $out [format "func %s wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $corner $setup $tns $hold $hold_tns]
close $out
puts [exec cat $report_dir/final_timing_$corner.rpt]
report_clock_tree final_$corner

# Worst slew at a clock pin of a register or macro
set worst 0.0
set worst_pin ""
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set line [format "func %s clock_pin_slew_ps %.1f at %s" $corner $worst $worst_pin]
set out [open $report_dir/final_timing_$corner.rpt a]
puts $out $line
close $out
puts $line

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/final_paths_$corner.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/final_hold_paths_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical_$corner.rpt
puts "Wrote $report_dir/final_timing_$corner.rpt and the path reports"
