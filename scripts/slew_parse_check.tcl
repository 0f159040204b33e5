# Check that the swap stage finds the pins over the slew limit.
#
# The swap stage (flow/scripts/eco_swap.tcl) lists the pins over the slew
# limit by parsing `report_check_types -max_slew -violators`. A format that
# its pattern no longer matches would give an empty list, and the stage would
# print zero pins over the limit. This check takes the stage's own procedure
# out of the script (SWAP_SCRIPT) and runs it on a two-buffer netlist
# (tests/cases/slew_chain.v) at a tight limit, where it must list every pin
# whose slew is over the limit, and at a loose limit, where it must list none.
# It prints CHECK PASS or CHECK FAIL and exits non-zero on a fail.

set script $::env(SWAP_SCRIPT)
set netlist $::env(SLEW_NETLIST)

# The stage's own procedures, taken out of its script
source [file join [file dirname [info script]] check_procs.tcl]
take_procs $script {slew_violators}

read_rvt_case $netlist slew_chain INVBUF
create_clock -name clk -period 841.7
set_input_transition 10 [get_ports a]

# At the tight limit the loads put both buffers' outputs over it. At the
# loose limit the loads are small, so that no pin is over the kit's own
# limit (320 ps) either.
foreach {limit load expect} {20 80 some 5000 1 none} {
  set_load $load [get_nets n1]
  set_load $load [get_ports y]
  set_max_transition $limit [current_design]
  set listed [slew_violators]
  set over {}
  foreach pin [get_pins *] {
    if {[get_property $pin slew_max] > $limit} {
      lappend over [get_full_name $pin]
    }
  }
  puts "limit $limit ps, load $load fF: listed {$listed}, pins over the limit {$over}"
  foreach name $over {
    if {$name ni $listed} {
      fail "$name is over the $limit ps limit and not listed"
    }
  }
  foreach name $listed {
    if {[llength [get_pins -quiet $name]] != 1 && [llength [get_ports -quiet $name]] != 1} {
      fail "listed name $name is neither a pin nor a port"
    }
  }
  if {$expect eq "some" && [llength $over] == 0} {
    fail "no pin over the $limit ps limit, so the case tests nothing"
  }
  if {$expect eq "some" && [llength $listed] == 0} {
    fail "nothing listed at the tight $limit ps limit"
  }
  if {$expect eq "none" && [llength $listed] != 0} {
    fail "pins listed at the loose $limit ps limit"
  }
}

check_verdict
