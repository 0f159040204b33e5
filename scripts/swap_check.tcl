# Check the swap stage's two loops on a made-up case.
#
# The swap stage (flow/scripts/eco_swap.tcl) gives cells of the worst setup
# path a faster threshold flavour, and the drivers of pins over the slew
# limit likewise. This check takes the stage's own procedures out of the
# script (SWAP_SCRIPT) and runs them on tests/cases/swap_paths.v:
#
# - setup: the worst path at SS ends at the output port q, the register path
#   r1 to r2 misses too, and the rst_n bound's group, listed first by
#   OpenSTA, has ample slack. The loop must bring the worst slack at SS to
#   the margin, swap no cell of the rst_n path and end without an error;
# - slew: the output port y is over a tight limit. The loop must give its
#   driver u_y a faster flavour that lowers the slew at y, without an error.
#
# It prints CHECK PASS or CHECK FAIL and exits non-zero on a fail.

set script $::env(SWAP_SCRIPT)
set netlist $::env(SWAP_NETLIST)
set platform $::env(FLOW_HOME)/platforms/asap7

# The stage's own procedures, taken out of its script
source [file join [file dirname [info script]] check_procs.tcl]
take_procs $script {can_swap pin_or_port swap_for_setup slew_violators slew_driver swap_for_slew}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
suppress_message STA 1212
define_corners ss ff
foreach corner {SS FF} {
  foreach vt {RVT LVT SLVT} {
    foreach family {INVBUF SEQ} {
      foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*] {
        read_liberty -corner [string tolower $corner] $file
      }
    }
  }
}
read_verilog $netlist
link_design swap_paths

# The stage's settings, as eco_swap.tcl sets them; no don't-use pattern
set ::env(DONT_USE) {}
set faster {_R _L _L _SL}
set slvt_limit 0.32
set cells [llength [get_cells *]]
set slvt_cells 0
set swaps {}
set tried {}
set setup_margin 10

create_clock -name clk -period 220 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {d rst_n}]
set_output_delay 80 -clock clk [get_ports q]
set_output_delay 20 -clock clk [get_ports y]
set_max_delay 600 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_load 4 [get_ports q]

proc masters {} {
  set out {}
  foreach cell [get_cells *] {
    dict set out [get_full_name $cell] [get_property $cell ref_name]
  }
  return $out
}
proc worst_ss {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
}

# Setup
set first [get_full_name [get_property [lindex [find_timing_paths -path_delay max -scenes ss -group_path_count 1] 0] endpoint]]
set worst_path [lindex [find_timing_paths -path_delay max -scenes ss -group_path_count 1 -sort_by_slack] 0]
set worst_end [get_full_name [get_property $worst_path endpoint]]
set before [worst_ss]
set r2_before [get_property [get_pins r2/D] slack_max]
puts [format "setup before: worst %.1f ps at %s, r2/D %.1f ps; first path listed ends at %s" $before $worst_end $r2_before $first]
if {$first ne "r3/D"} {
  fail "the first path listed ends at $first, not at the rst_n bound's r3/D, so the case tests nothing"
}
if {$worst_end ne "q" || $r2_before >= $setup_margin} {
  fail "the worst path ends at $worst_end and r2/D has $r2_before ps, so the case does not test a port endpoint and a second path"
}
set start_masters [masters]
set hold_floor [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]], 15)}]
if {[catch {swap_for_setup $setup_margin $hold_floor} message]} {
  fail "the setup loop stopped with an error: $message"
}
set after [worst_ss]
set changed {}
dict for {name master} [masters] {
  if {[dict get $start_masters $name] ne $master} {
    lappend changed "$name [dict get $start_masters $name]>$master"
  }
}
puts [format "setup after: worst %.1f ps, r2/D %.1f ps, q %.1f ps; swapped {%s}" $after \
  [get_property [get_pins r2/D] slack_max] [get_property [get_ports q] slack_max] [join $changed ", "]]
if {$after < $setup_margin} {
  fail [format "worst setup slack %.1f ps after the loop, under the %d ps margin" $after $setup_margin]
}
foreach name {x1 r3} {
  if {[dict get $start_masters $name] ne [get_property [get_cells $name] ref_name]} {
    fail "$name of the rst_n path was swapped"
  }
}
set listed_swaps [lsort -unique [lmap swap $swaps {lindex $swap 0}]]
set changed_cells [lsort [lmap change $changed {lindex $change 0}]]
if {$listed_swaps ne $changed_cells} {
  fail "the loop lists swaps of {$listed_swaps} and the cells changed are {$changed_cells}"
}

# Slew, at the output port y
set_load 60 [get_ports y]
set_max_transition 40 [current_design]
set listed [slew_violators]
set slew_before [get_property [get_ports y] slew_max]
set master_before [get_property [get_cells u_y] ref_name]
puts [format "slew before: listed {%s}, y %.1f ps, u_y %s" $listed $slew_before $master_before]
if {"y" ni $listed} {
  fail "the port y is not listed over the limit, so the case tests nothing"
}
set hold_floor [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]], 15)}]
if {[catch {swap_for_slew $hold_floor} message]} {
  fail "the slew loop stopped with an error: $message"
}
set slew_after [get_property [get_ports y] slew_max]
set master_after [get_property [get_cells u_y] ref_name]
puts [format "slew after: y %.1f ps, u_y %s" $slew_after $master_after]
set driver [slew_driver y]
if {[get_full_name $driver] ne "u_y/Y"} {
  fail "the driver found for the port y is {[get_full_name $driver]}, not u_y/Y"
}
if {$master_after eq $master_before || $slew_after >= $slew_before} {
  fail "the driver of y was not given a faster flavour that lowers its slew"
}

check_verdict
