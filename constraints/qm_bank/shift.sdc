# qm_bank scan shift at 100 MHz

create_clock -name core_clk -period 10000 [get_ports core_clk]

# Shift enabled in test mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] .. common qm_bank.tcl]
