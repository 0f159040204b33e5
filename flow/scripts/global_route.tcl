# Global route and repair on its parasitics

source [file join [file dirname [info script]] common.tcl]

# A level that pads its tree again on the routed estimate reads its port
# budgets only after that, because they count from the register nearest the
# mean arrival, and the padding moves the mean. Read before it, the budgets
# of the top's spoke inputs stood tens of picoseconds early, and hold repair
# gave each bit two HB4 cells that broke setup (top-route-2).
set late_constraints [info exists routed_pad_rounds]
set ::clock_tree_built [expr {!$late_constraints}]
open_corners_stage cts
set ::clock_tree_built 1

# OpenSTA crashed in report_clock_skew (SIGSEGV in ClkSkews) in every such
# session, once the clock had been propagated after the constraints were
# read, so the tree reports give the arrivals alone there
if {$late_constraints} {
  set ::skip_clock_skew 1
}

# Route the clock on the upper layers and keep a share of every layer's
# tracks free for the detailed router, except on the layers that a level
# sets apart for long runs
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
if {[info exists upper_layer_adjustment]} {
  set_global_routing_layer_adjustment $upper_layers $upper_layer_adjustment
}

# Route, and stop on any overflow that remains, unless the level's settings
# let the detailed router take it on and say why
pin_access
set congestion {}
set congestion_rounds 50
if {[info exists allow_congestion] && $allow_congestion} {
  set congestion -allow_congestion
  set congestion_rounds 20
}
# A level may give the clock nets wider spacing, against coupling
if {[info exists clock_ndr_spacing]} {
  create_ndr -name clock_spacing -spacing $clock_ndr_spacing
  assign_ndr -ndr clock_spacing -all_clocks
}

# A level may route the output nets of named drivers in the clock's class,
# which the router keeps on the clock's layers, and then hand them back to
# repair as signals
set clock_class {}
if {[info exists clock_class_drivers]} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $clock_class_drivers {
      if {[string match $pattern [$inst getName]]} {
        set net [[$inst findITerm Y] getNet]
        $net setSigType CLOCK
        lappend clock_class $net
      }
    }
  }
  puts "Routing [llength $clock_class] nets in the clock's class"
}
global_route -congestion_iterations $congestion_rounds -congestion_report_file $report_dir/congestion.rpt -verbose {*}$congestion

foreach net $clock_class {
  $net setSigType SIGNAL
}
estimate_parasitics -global_routing

# Level's own steps on the routed estimate, ahead of repair
if {[file exists $flow_dir/$level/global_route.tcl]} {
  source $flow_dir/$level/global_route.tcl
}
if {$late_constraints} {
  read_constraints
  estimate_parasitics -global_routing
}
report_clock_tree global_route
report_corner_slack global_route_before_repair

# Repair slew and capacitance on the routed wires, then legalize. The
# margin leaves room for the detailed router's longer wires, which left
# pins up to 26 ps over the limit when the repair aimed at the limit itself.
# A level may let legalization move a buffer farther than the default, where
# repair puts buffers on wires that cross areas without rows.
set legalize {}
if {[info exists repair_displacement]} {
  set legalize [list -max_displacement $repair_displacement]
}
set slew_margin [expr {[info exists routed_slew_margin] ? $routed_slew_margin : 20}]
repair_design -slew_margin $slew_margin
global_route -start_incremental
detailed_placement {*}$legalize
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt {*}$congestion

# Repair setup, then hold with the delay cells freed as after the tree
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# A level that names its own input-path delay cells (port_delay_cells)
# leaves its input paths to the input-path hold step after the global route,
# which delays them with those cells: hold repair strung up to seven BUFx2
# on a spoke input of the top (2.5 ps of SS setup for each ps of FF hold,
# t6 trial), where one SLVT delay cell costs about 1.8.
if {[info exists port_delay_cells]} {
  set_false_path -hold -from [all_inputs -no_clocks]
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
# Taking the exception off also takes off the constraints' own hold
# exceptions from inputs (rst_n's false path and the enables' multicycle:
# -3,307 ps of hold at scan_en, t6 trial), so the constraints are read again
if {[info exists port_delay_cells]} {
  unset_path_exceptions -hold -from [all_inputs -no_clocks]
  read_constraints
}
global_route -start_incremental
detailed_placement {*}$legalize
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt {*}$congestion

# repair_timing inserted nothing on 57 spoke inputs that missed hold by up
# to 10.5 ps at FF with 100 ps of setup to spare (RSZ-0064, top-route-5)
estimate_parasitics -global_routing
source $flow_dir/scripts/port_hold.tcl
puts "Port hold: [repair_port_hold $hold_margin $setup_margin 3] delay cells"
set_dont_use [get_lib_cells $hold_cells]

# Repair slew again, because the timing repair and its legalization moved
# and loaded cells after the first pass (a scan-enable buffer of the tag
# table reached 360 ps against 320 at SS)
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin
detailed_placement {*}$legalize
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_slew.rpt {*}$congestion
check_placement -verbose

estimate_parasitics -global_routing
report_corner_slack global_route
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/global_route_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/global_route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.rpt

save_stage global_route
