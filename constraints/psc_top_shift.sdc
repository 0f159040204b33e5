# Top constraints, scan shift

# Test inputs held active while the chains shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Shift clock, 200 MHz
set clk_period 5000.0

# Mode name, which keeps the flow-only exceptions out
set sdc_mode shift

source [file join [file dirname [info script]] psc_top.sdc]
