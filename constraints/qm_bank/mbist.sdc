# qm_bank memory BIST at the functional period

create_clock -name core_clk -period 1000 [get_ports core_clk]

# Scan and test mode off, as in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] .. common qm_bank.tcl]
