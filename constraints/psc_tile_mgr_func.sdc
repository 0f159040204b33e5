# Tile manager constraints, functional mode

# Test inputs held inactive in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] psc_tile_mgr.sdc]
