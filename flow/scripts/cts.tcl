# Clock tree and repair after it

source [file join [file dirname [info script]] common.tcl]
open_corners_stage place
set block [ord::get_db_block]

# Take the SRAMs' clock pins off the clock before the tree is built. The tree
# builder would otherwise put them on a macro tree of their own, clocked well
# before the flops that feed them, and hold repair would pay for the gap.
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [lsearch -exact $clock_tree_macros [$master getName]] < 0} {
    continue
  }
  set iterm [$inst findITerm $macro_clock_pin]
  lappend macro_clocks $iterm
  $iterm disconnect
}
puts "Took [llength $macro_clocks] macro clock pins off the clock"

# Estimate clock wires on the low-resistance layers that they route on
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# A level may build its own trunk and name the nets below it, each of
# which gets a tree of its own
repair_clock_inverters
set tree_nets {}
if {[file exists $flow_dir/$level/clock_trunk.tcl]} {
  source $flow_dir/$level/clock_trunk.tcl
  set tree_nets [list -clk_nets [join $clock_nets]]
}

# Build the tree
set tree_options {}
if {[info exists clock_tree_options]} {
  set tree_options $clock_tree_options
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_nets {*}$tree_options

# Hang each SRAM clock pin on the leaf net of the nearest flop that the
# tree clocks without a gate, so that it shares the registers' arrival
proc ungated {net} {
  while {[$net getBTerms] eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}
set sinks {}
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    continue
  }
  if {![dict exists $leaves [$net getName]]} {
    dict set leaves [$net getName] [ungated $net]
  }
  if {[dict get $leaves [$net getName]]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend sinks [list $x $y $net]
    }
  }
}
if {![llength $sinks] && [llength $macro_clocks]} {
  error "no flop is clocked without a gate"
}
foreach iterm $macro_clocks {
  # A level may hang its partitions later, once arrivals can be timed
  if {[info exists partition_latency] && [dict exists $partition_latency [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach sink $sinks {
    lassign $sink sink_x sink_y net
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  # A level may give each such pin a buffer of its own, where the pin's load
  # would slow the leaf net (the top, for a partition view without a tree)
  if {[info exists macro_clock_buffer]} {
    set name [[$iterm getInst] getName]_clock
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm connect $net
    global_connect
  } else {
    $iterm connect $best
  }
  puts [format "Clocked %s from %s, %.1f um away" [[$iterm getInst] getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Legalize the tree's buffers
detailed_placement

# Read the constraints again with the tree built and its wires estimated:
# clocks propagate and the port budgets count from the registers' mean arrival
estimate_parasitics -placement
set ::clock_tree_built 1

# Balance the branches below an own trunk, whose trees are built apart,
# by delay buffers at the inputs of the early ones
if {[info exists clock_delay_buffer]} {
  source $flow_dir/scripts/clock_balance.tcl
  balance_clock_tree clk ss $clock_balance_tolerance $clock_delay_step $clock_delay_buffer $clock_balance_rounds
  estimate_parasitics -placement
}

# A level may hang its partitions on the built tree by their own latency
if {[file exists $flow_dir/$level/partition_clocks.tcl]} {
  source $flow_dir/$level/partition_clocks.tcl
}

# A level may pad the tree's early branches up to the latest one, its
# partitions included. This comes ahead of the constraints, whose port
# budgets count from the mean arrival.
if {[info exists clock_pad_rounds]} {
  source $flow_dir/scripts/clock_pad.tcl
  report_clock_tree cts_unpadded
  for {set round 1} {$round <= $clock_pad_rounds} {incr round} {
    set count [clock_pad::pad clk clk [expr {[info exists partition_latency] ? $partition_latency : {}}] \
      $macro_clock_pin $clock_pad_tolerance \
      $clock_pad_buffer $clock_pad_step \
      [lindex $clock_buffers 0] $round [expr {$round > 1 ? 0.5 : 0.0}] \
      [expr {[info exists clock_pad_first_step] ? $clock_pad_first_step : ""}]]
    puts "Clock pad round $round: $count buffers"
    estimate_parasitics -placement
    set ::skip_clock_skew 1
    report_clock_tree cts_round$round
    unset ::skip_clock_skew
  }

  # A level may pad whole groups of sinks, such as the taps of its trunk
  if {[info exists clock_pad_groups]} {
    detailed_placement
    set count [clock_pad::pad_groups clk $partition_latency $macro_clock_pin $clock_pad_groups \
      $clock_pad_buffer $clock_pad_step $clock_pad_first_step groups]
    puts "Clock pad by groups: $count buffers"
    estimate_parasitics -placement
  }
  detailed_placement
  estimate_parasitics -placement
  puts "Fixed [clock_pad::fix_tree] clock tree cells in place"
}
read_constraints
estimate_parasitics -placement

source [file join [file dirname [info script]] scan_reorder.tcl]

# Report insertion delay and skew
report_clock_tree cts
report_corner_slack cts_before_repair

# Repair setup, then hold with a margin, at both corners. The delay cells
# are freed for hold, where one of them does the work of several buffers.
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
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_corner_slack cts
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/cts_hold_paths.rpt

save_stage cts
