# qm_bank constraints common to every mode, sourced after the mode's clock and case analysis

# Clock uncertainty
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram macros have only a typical view, so their delays get 10% each way at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# Drivers and loads, as the top's repeaters next to the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# The bank's views are written with writing_views set: write_timing_model would add the clock port's
# driver to every arc, and the top drives that pin from its own root gate.
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}

# Budgets count from the mean clock arrival at the bank's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Outputs change no earlier than 25 ps after the mean edge (the negative minimum output delays),
# which leaves the top's short paths from the bank pins their hold without buffers.

# Reset from the top's synchronizer, registered once in the bank. The top drives it to every
# bank and to its own queue state, so its tree takes the larger share.
set_input_delay {*}$core -max 550 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# Write lanes and credit return
set write_inputs [get_ports {wr_valid[*] wr_col[*] wr_row[*] wr_data[*] wr_inject[*]}]
set_input_delay {*}$core -max 400 $write_inputs
set_input_delay {*}$core -min 0 $write_inputs
set_output_delay {*}$core -max 450 [get_ports {wq_pop[*]}]
set_output_delay {*}$core -min -25 [get_ports {wq_pop[*]}]

# Row read
set read_inputs [get_ports {rd_valid rd_row[*]}]
set read_outputs [get_ports {rd_data_valid rd_data[*] rd_corrected[*] rd_uncorrectable[*]}]
set_input_delay {*}$core -max 400 $read_inputs
set_input_delay {*}$core -min 0 $read_inputs
set_output_delay {*}$core -max 450 $read_outputs
set_output_delay {*}$core -min -25 $read_outputs

# Pages
set page_inputs [get_ports {alloc_req free_valid free_page[*]}]
set page_outputs [get_ports {alloc_grant alloc_page[*]}]
set_input_delay {*}$core -max 400 $page_inputs
set_input_delay {*}$core -min 0 $page_inputs
set_output_delay {*}$core -max 450 $page_outputs
set_output_delay {*}$core -min -25 $page_outputs

# Memory BIST
set mbist_inputs [get_ports {mbist_en mbist_start mbist_sel[*]}]
set mbist_outputs [get_ports {mbist_done mbist_fail mbist_result[*]}]
set_input_delay {*}$core -max 400 $mbist_inputs
set_input_delay {*}$core -min 0 $mbist_inputs
set_output_delay {*}$core -max 550 $mbist_outputs
set_output_delay {*}$core -min -25 $mbist_outputs

# Scan chains: the top's fifth of the period plus its route to the bank
set scan_share [expr {0.2 * [get_property [get_clocks core_clk] period]}]
set_input_delay {*}$core -max [expr {$scan_share + 300}] [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max [expr {$scan_share + 350}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
