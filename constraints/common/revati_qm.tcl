# revati_qm constraints common to every mode, sourced after the mode's clocks and case analysis

# Clock uncertainty
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram macros have only a typical view, so their delays get 10% each way at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# Enqueue
set enqueue_inputs [get_ports {enq*_valid enq*_queue[*] enq*_entry[*]}]
set_input_delay {*}$core -max 450 $enqueue_inputs
set_input_delay {*}$core -min 0 $enqueue_inputs
set_output_delay {*}$core -max 500 [get_ports enq*_ready]
set_output_delay {*}$core -min 0 [get_ports enq*_ready]

# Dequeue request
set request_inputs [get_ports {deq_req_valid deq_req_queue[*]}]
set_input_delay {*}$core -max 400 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 500 [get_ports deq_req_ready]
set_output_delay {*}$core -min 0 [get_ports deq_req_ready]

# Dequeue response and bitmap
set response_outputs [get_ports {deq_rsp_* nonempty[*]}]
set_output_delay {*}$core -max 500 $response_outputs
set_output_delay {*}$core -min 0 $response_outputs

# MBIST status
set_output_delay {*}$core -max 500 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core -min 0 [get_ports {mbist_done mbist_fail}]

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan chains, each end a fifth of the period
set core_scan_share [expr {0.2 * [get_property [get_clocks core_clk] period]}]
set fabric_scan_share [expr {0.2 * [get_property [get_clocks fab_clk] period]}]

# Core chains: banks on bits 0 to 7, the top on bits 8 and 9
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core -max $core_scan_share $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_scan_share $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Fabric chain on bit 10
set_input_delay {*}$fabric -max $fabric_scan_share [get_ports {scan_in[10]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$fabric -max $fabric_scan_share [get_ports {scan_out[10]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[10]}]

# Crossings between core_clk and fab_clk
# The clocks are asynchronous. Every path between them ends in a qm_sync2 first stage or in bridge data that
# a synchronized handshake holds still, so we bound it to one core period instead and drop its hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Reset pins
# core_rst_n and fab_rst_n have no clock outside. They reach the qm_rst_sync first stages, and in test mode
# every register through the synchronizer bypass, so we bound those paths to one core period and drop hold.
# The zero input delays only give the pins a launch clock, because OpenSTA's check_setup counts an
# endpoint that only a max delay from an unclocked port reaches as unconstrained. They name the clock
# alone, with no reference register, so that with -ignore_clock_latency the bound covers the path from
# the pin and nothing of the clock tree.
set reset_pins [get_ports {core_rst_n fab_rst_n}]
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fab_clk 0 [get_ports fab_rst_n]
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# mbist_mode gets no bound of its own. Every mode fixes it by case analysis, so no path starts there.
