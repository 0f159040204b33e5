# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
open_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]

# Give scan_en a net if the RTL left it unread
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# Swap each DFFHQN for the SDFH of its drive and threshold, SE on scan_en
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # Leave the level's own exceptions, such as a reset synchronizer, unswapped
  if {[info exists scan_exempt] && [string match $scan_exempt [$inst getName]]} {
    continue
  }
  if {[regexp {^(DFF|DHL|DLL|SDF|DFFASR)} $master] && ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master]} {
    error "[$inst getName] is a $master, which has no scan twin"
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  # Keep the flop in its placement group, if it has one
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable
  incr swapped
}
global_connect
puts "Swapped $swapped flops to scan flops"

save_stage scan_swap
