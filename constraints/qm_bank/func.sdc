# qm_bank functional mode

create_clock -name core_clk -period 1000 [get_ports core_clk]

# Test pins held in their functional state
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] .. common qm_bank.tcl]
