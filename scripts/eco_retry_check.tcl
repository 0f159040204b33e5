# Check the ECO route's retry after the router stops on a pin without an
# access point (DRT-1231).
#
# The ECO stage (flow/scripts/eco.tcl) routes the changed nets in rounds
# (route_round). When the detailed router stops with DRT-1231 on a pin of a
# net that keeps its wires, the round takes that net's wires off as well and
# routes again. This check takes route_round out of the script (ECO_SCRIPT)
# and runs it on tests/cases/eco_retry.v with the router, the global router
# and the logger's capture replaced by stand-ins. The stand-in router stops
# once with the two DRT-1231 lines of top-clean-9 (tests/cases/drt1231.log)
# and then routes. The cases:
#
# - retry: the round must add the nets of both pins, whose cell names carry
#   escaped brackets as the router prints them, and route again once;
# - no new net: the same stop on nets the round routes already must end the
#   stage with an error, not loop;
# - unknown cell: a pin of no cell must end the stage with an error;
# - other stop: a router error without DRT-1231 must end the stage with an
#   error.
#
# It prints CHECK PASS or CHECK FAIL and exits non-zero on a fail.

set script $::env(ECO_SCRIPT)
set netlist $::env(RETRY_NETLIST)
set stop_log [read [open $::env(RETRY_LOG)]]

source [file join [file dirname [info script]] check_procs.tcl]
take_procs $script {route_round}

read_rvt_case $netlist eco_retry {INVBUF SEQ}

set block [ord::get_db_block]
set report_dir [pwd]
set signal_layers M2-M7
set clock_layers M2-M7
set layer_adjustment 0.1

# Stand-ins. The router takes its next result from ::router_results: a pair
# of the log it prints and whether it stops. The guard ends a loop.
set routed_nets {}
proc grt::clear_route_guides {} {}
proc grt::add_net_to_route {net} {
  lappend ::routed_nets [$net getName]
}
proc set_routing_layers {args} {}
proc set_global_routing_layer_adjustment {args} {}
proc global_route {args} {}
proc utl::teeStringBegin {} {}
proc utl::teeStringEnd {} {
  return $::router_log
}
proc detailed_route {args} {
  incr ::router_calls
  if {$::router_calls > 4} {
    set ::router_log ""
    error "stand-in router called $::router_calls times"
  }
  lassign [lindex $::router_results 0] ::router_log stops
  set ::router_results [lrange $::router_results 1 end]
  if {$stops} {
    error "stand-in router stop"
  }
}

proc net_of {inst pin} {
  return [[[$::block findInst $inst] findITerm $pin] getNet]
}
set changed [net_of u_changed Y]
set se_a [[net_of {u_up_slice0/skid_data\[116\]$_DFF_P_} SE] getName]
set se_b [[net_of {u_up_slice0/out_data\[36\]$_DFF_P_} SE] getName]
puts "scan enable nets of the two pins: $se_a, $se_b"

proc run_case {nets results} {
  set ::router_calls 0
  set ::routed_nets {}
  set ::router_results $results
  set failed [catch {route_round $nets 1 1} result]
  return [list $failed $result $::router_calls]
}

# Retry
lassign [run_case [dict create [$changed getName] $changed] [list [list $stop_log 1] {{} 0}]] failed result calls
puts "retry: stopped $failed, router calls $calls, nets [expr {$failed ? {} : [dict keys $result]}], routed last {$routed_nets}"
if {$failed} {
  fail "the round ended with an error on the DRT-1231 stop: $result"
} else {
  foreach name [list [$changed getName] $se_a $se_b] {
    if {![dict exists $result $name]} {
      fail "the round's nets after the retry lack $name"
    }
    if {$name ni $routed_nets} {
      fail "the retry did not route $name"
    }
  }
  if {$calls != 2} {
    fail "the router ran $calls times, not twice"
  }
}

# No new net
set all [dict create [$changed getName] $changed $se_a [$block findNet $se_a] $se_b [$block findNet $se_b]]
lassign [run_case $all [list [list $stop_log 1] {{} 0}]] failed result calls
puts "no new net: stopped $failed ($result), router calls $calls"
if {!$failed || ![string match "*not on a pin without access point*" $result]} {
  fail "the same stop on nets already routed did not end the stage with its error"
}

# Unknown cell
lassign [run_case [dict create [$changed getName] $changed] \
  [list [list {[ERROR DRT-1231] Pin u_none/A does not have access point} 1] {{} 0}]] failed result calls
puts "unknown cell: stopped $failed ($result), router calls $calls"
if {!$failed || ![string match "no cell for the pin u_none/A*" $result]} {
  fail "a pin of no cell did not end the stage with its error"
}

# Other stop
lassign [run_case [dict create [$changed getName] $changed] \
  [list [list {[ERROR DRT-0000] something else} 1] {{} 0}]] failed result calls
puts "other stop: stopped $failed ($result), router calls $calls"
if {!$failed || $calls != 1} {
  fail "a router stop without DRT-1231 did not end the stage at once"
}

check_verdict
