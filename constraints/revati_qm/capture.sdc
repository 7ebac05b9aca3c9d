# revati_qm scan capture at the functional periods

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]

# Capture with the reset synchronizers bypassed and MBIST off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] .. common revati_qm.tcl]
