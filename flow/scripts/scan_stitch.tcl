# Scan chains by location

source [file join [file dirname [info script]] common.tcl]
open_stage global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Remove a tie cell, or a buffer after one, and the tie when it has no other load
proc remove_tie_driver {inst} {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    odb::dbInst_destroy $inst
    return
  }
  if {![string match BUF* $master]} {
    error "scan_out is driven by [$inst getName] ($master), not a tie cell"
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  set loads 0
  set tie ""
  foreach iterm [$input getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$tie eq ""} {
    error "scan_out buffer is not driven by a tie cell"
  }
  if {$loads == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $input
  }
}

# Cut the die into one band a chain across the edge that holds the scan
# ports. Each chain runs away from that edge along one half of its band and
# back along the other, so that it starts and ends near its ports.
if {$scan_entry in {east west}} {
  set across 2
  set along 1
} else {
  set across 1
  set along 2
}
set outward [expr {$scan_entry in {east north} ? "-decreasing" : "-increasing"}]
set inward [expr {$scan_entry in {east north} ? "-increasing" : "-decreasing"}]
set flops [lsort -real -index $across $flops]
set total [llength $flops]

set report [open $report_dir/scan_chains.txt w]
# A level whose partitions own the first chain ports starts further on
set first_port [expr {[info exists scan_first_chain] ? $scan_first_chain : 0}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set band [lrange $flops $first $last]
  set middle [expr {[llength $band] / 2}]
  set out_half [lrange $band $middle end]
  set back_half [lrange $band 0 [expr {$middle - 1}]]
  set order [concat [lsort -real $outward -index $along $out_half] [lsort -real $inward -index $along $back_half]]

  # Start at scan_in
  set in_port [$block findBTerm "scan_in\[[expr {$first_port + $chain}]\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }

  # Link each flop's SI to the previous output
  set position 0
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $net
    }
    puts $report "$chain $position [$inst getName]"
    incr position
  }

  # End at scan_out, in place of its tie cell and the buffer that synthesis put after it
  set out_port [$block findBTerm "scan_out\[[expr {$first_port + $chain}]\]"]
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      remove_tie_driver [$iterm getInst]
    }
    $out_port disconnect
    odb::dbNet_destroy $old
  }
  $out_port connect $net
  puts "Chain $chain: [$in_port getName], $position flops, [$out_port getName]"
}
close $report
puts "Wrote $report_dir/scan_chains.txt"

save_stage scan_stitch
