First sign-off of the routed bank
=================================

The bank was taken from commit 836e957's RTL through the flow to GDS (run 2 of the bank flow:
synthesis 24,921 cells, 0 global-route overflow, 0 router markers) and the sign-off command was
run on it for its timing, layout and logic groups. The function group (bench, coverage, mutants,
gate simulation) and the decks were left out of this run.

Slack passed in all four modes at both corners, with extracted parasitics, 5% derates and the
10% derate on the typical-only SRAM views. So did placement, grid, macros, routing, crossings,
sdc, constrained, exceptions, power and static IR drop. These failed:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 41 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
   FAIL  electrical   24 of 25 items passed, 124 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]
   FAIL  equiv        5 of 6 items passed, 152 s
           fail registers: 44 of 3937 registers' next states differ from the synthesised netlist: gen_column[0].u_column.u_wq.lane_rank_q[3][2], gen_column[1].u_column.u_wq.gen_group[0].gen_entry[1].code_q[0], ...
   FAIL  clocks       16 of 20 items passed, 249 s
           fail slew/func/TT: 70.646 ps (at most 60), gen_column[3].u_column.wq_pop$_SDFF_PN0_/CLK; 31 of 3937 pins over
   figures: synth_cells=24913 die_area_um2=12633 cell_area_um2=4234.2 power_mw=38.175 setup_slack_ns=0.016323 hold_slack_ns=0.011375

The equivalence failure was the important one, because the layout no longer did what the RTL
does. We ran the same check on the database of each stage. It passed on the global placement and
failed from the scan-stitched database on, so the stitcher had changed logic. The RTL ties the
bank's scan outputs low, synthesis merges that constant with other constant inputs onto one net,
and the stitcher drove that shared net with the last flop of a chain. The structure and
electrical misses on scan_out[0] are the same fault seen from the port. The fix gives each scan
output its own net and buffer, and leaves the constant net alone.

The unread test_mode input is by design, because the top's reset synchronizer takes the
test-mode bypass before the reset reaches the bank. It is listed under [[allow]] with that reason.
The clock slew miss (70.6 ps against 60 ps at the typical corner, on 31 leaf pins) goes to the
clock-tree settings.

.. list-table:: Bank sign-off, first routed run
   :header-rows: 1

   * - Item
     - Result
   * - Setup slack, worst mode and corner
     - +16.3 ps
   * - Hold slack, worst mode and corner
     - +11.4 ps
   * - Power, workload activity
     - 38.2 mW
   * - Static IR drop
     - passed (1.0% limit)
   * - Equivalence to the synthesised netlist
     - failed, 44 registers (scan stitcher)
   * - Clock-pin slew at TT
     - 70.6 ps, 31 pins over 60 ps

After the fixes (run bank-3, commit d3526e0), the same sign-off groups passed in full:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  electrical   25 of 25 items passed, 156 s
   PASS  slack        72 of 72 items passed, 159 s
   PASS  rtl          6 of 6 items passed, 222 s
   PASS  clocks       20 of 20 items passed, 294 s
   PASS  ir           2 of 2 items passed, 530 s
   figures: synth_cells=24913 cell_area_um2=4228.3 power_mw=38.322 setup_slack_ns=0.013561 hold_slack_ns=0.013928
   SIGNOFF PARTIAL qm_bank (not signed off): 19 passed

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - bank-2
     - bank-3
   * - Registers proved equal to the synthesised netlist
     - 3,893 of 3,937
     - 3,937 of 3,937
   * - Worst clock-pin slew at TT
     - 70.6 ps
     - 44.9 ps
   * - Port-register skew at SS
     - 37.2 ps
     - 22.5 ps
   * - Setup slack at SS
     - +16.3 ps
     - +13.6 ps
   * - Hold slack at FF
     - +11.4 ps
     - +13.9 ps
   * - Power
     - 38.2 mW
     - 38.3 mW

The function group (bench, coverage, mutants, gate simulation) and the decks were not part of
this run.
