# Tile manager constraints, scan shift

# Test inputs held active while the chains shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Shift clock, 200 MHz
set clk_period 5000.0

source [file join [file dirname [info script]] psc_tile_mgr.sdc]
