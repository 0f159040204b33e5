# Top constraints, functional mode

# Test inputs held inactive in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Mode name, which keeps the flow-only exceptions out
set sdc_mode func

source [file join [file dirname [info script]] psc_top.sdc]
