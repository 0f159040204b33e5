# Power grid

source [file join [file dirname [info script]] common.tcl]
open_stage taps

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# A level with a grid of its own defines it in its pdn.tcl
if {[file exists $flow_dir/$level/pdn.tcl]} {
  source $flow_dir/$level/pdn.tcl
} else {
  # Standard cell rails on M1 and M2, straps on M5 that are also the supply pins
  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  # Macros: the M5 straps cross their M4 supply pins. The core grid's rails
  # and their vias stop at the grid's halo, which is the placement halo
  # unless the level sets grid_halo, as the slice does.
  if {![info exists grid_halo]} { set grid_halo $macro_halo }
  define_pdn_grid -name macros -voltage_domains CORE -macro -halo [list $grid_halo $grid_halo $grid_halo $grid_halo] -default
  add_pdn_connect -grid macros -layers {M4 M5}
}

pdngen

# Stop on a supply that does not reach the grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
