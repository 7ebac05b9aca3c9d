# revati_qm functional mode

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]

# Test pins held in their functional state
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] .. common revati_qm.tcl]
