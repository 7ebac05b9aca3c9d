# qm_bank scan capture at the functional period

create_clock -name core_clk -period 1000 [get_ports core_clk]

# Capture in test mode with shift off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] .. common qm_bank.tcl]
