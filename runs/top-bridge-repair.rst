Top level after the bridge and limit repairs (runs bank-9, top-39 to top-42)
============================================================================

The register bridge and the limit rule were repaired in the top's RTL (commits 60730f4 and
0bada07, merged at 0ad74e9). The bank's RTL did not change. The locked limits now plan 24,000 cells
for the bank and 17,000 for the top (commit fad3a93).

Bank
----

Run bank-9 rebuilt the bank from an empty build folder with the flow of 17b0784 (nothing that the
bank reads changed since), and its figures equal bank-8's. The sign-off command passed it with
``--record`` twice: once before the top's bridge repair, and again at commit eff302f, because the
top's sign-off stops on a bank record older than any RTL file that the bank's configuration reads
(``levels``: "changed since: rtl/top/qm_ahb_slave.sv").

.. code-block:: text

   SIGNOFF PASS qm_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: synth_cells=24811 ... cell_area_um2=4213.1 ... setup_slack_ns=0.005018 hold_slack_ns=0.005601

Top-39: a probe stopped by the global router
--------------------------------------------

Top-39 ran the flow on commit fad3a93 (the limit repair without the bridge repair) in a separate
build folder. Its tree stage ended normally, and its global route stopped in ``repair_design``:

.. code-block:: text

   [ERROR GRT-0183] Net net342: heap underflow during 3D maze routing.

net342 joins ``u_bank0/scan_out[0]`` to a spine buffer. The error came back at 8 threads, and a
second ``global_route`` after catching it stopped with GRT-0171. It is a fault of the installed
OpenROAD's global router (OpenROAD issues 10156 and 10273, mended after the installed version).
Top-40, on the repaired RTL, went through the same stage without it, so the probe was dropped.

Top-40: the full run on the repaired RTL
----------------------------------------

Top-40 ran ``make -f flow/flow.mk NUM_CORES=8 LEVEL=revati_qm BANK_AS_IS=1 final gds`` from an
empty top folder on commit 0ad74e9, with the flow of df6d75b (the ECO stage keeps its hold repair
off the island buffers' arm nets; the closing timing step resizes the drivers of clock buffer
inputs over the slew limit).

.. code-block:: text

   synthesis     36,221 cells (4,668 flops, 89 clock gates)
   tree          setup +1.3 ps   hold +17.7 ps SS, +17.6 ps FF
   global route  setup -8.3 ps (TNS -51.7)   hold -5.0 ps SS, +3.8 ps FF   overflow 0
   routed        router markers 0
   ECO pass 1    setup -78.8 -> -65.5 ps   hold at FF -9.9 -> -1.8 ps
   clock step    setup -65.5 -> -67.2 ps   hold at FF -1.6 -> -21.9 ps
   timing step   setup -43.8 ps            hold at FF -39.6 ps
   final         setup -43.8 ps (TNS -183.5)   hold +4.2 ps SS, -39.6 ps FF (TNS -1,555.0)

The timing step's hold repair had read +8.1 ps at FF. The worst hold paths after it end at the
page table's port-0 SRAM and at the scan inputs of ``head_takes_q``, and all of them are captured
through ``clkbuf_2_3_0_core_clk_regs``, the register tree's second-level buffer for the north half
of the spine. Its net runs from (160.8, 122.0) to nine loads between y = 185 and 233 um, two of them
at the east end of the north edge (``clkbuf_leaf_39`` and ``_40``), 316 um of wire. The timing step
had swapped that buffer from BUFx12 to BUFx16f for a 300.7 ps slew at SS; legalisation moved it by
1.3 um and the net was routed again:

.. code-block:: text

   stage        driver      wire     total R     wire delay to the SRAM buffer at FF
   ECO          BUFx12      298 um   4,572 ohm   84 ps
   final        BUFx16f     316 um   8,387 ohm   144 ps

The new route took more of its length on M3 and M2 (116 segments against 45), so the north half's
leaves came 50 ps later at FF and 90 ps later at SS. That failed hold into the SRAM (clock at 401.6
ps against a launch at 261.8 ps) and put the page allocator's ``granted_q[0]`` 80 ps late as a
launch, which became the worst setup path (-43.8 ps into ``good_q[17][1]``). The resize itself
gained 7 ps of slew. Commit eff302f took the clock driver resize out of the timing step.

The sign-off command on top-40 (``--record``, commit 0ad74e9 with bank-9's record, which predated
the bridge repair) gave SIGNOFF FAIL: ``levels`` failed on the stale bank record, and size, slack,
clocks and electrical were open (setup -43.8 ps on 18 endpoints, hold -39.6 ps at FF on 74, the port
register window at 80.4 ps at FF, the clock slew at 11 register pins up to 74.5 ps at TT, and 23
pins over the slew limit, the worst 439.1 ps at the input of ``clkbuf_leaf_40_core_clk_regs``).

Top-41: top-40's ECO database through the corrected closing stage
-----------------------------------------------------------------

Top-41 took top-40's ECO database through the closing stage of eff302f and the final stage. The
clock step gave the same figures as top-40's, since nothing before it changed:

.. code-block:: text

   clock before  setup slow -65.5 fast 160.8  hold slow -2.5 fast -1.6  cell pins over 300 ps 34, clock pins over 62 ps 125
   clock after   setup slow -67.2 fast 123.6  hold slow -2.7 fast -21.9  cell pins over 300 ps 15, clock pins over 62 ps 117
   timing after  setup slow -30.7 fast 125.8  hold slow 8.2 fast 5.9  cell pins over 300 ps 15, clock pins over 62 ps 117
   level revati_qm after final
   slow  setup wns   -15.6 tns    -119.9   hold wns    11.3 tns      0.0
   fast  setup wns   125.6 tns       0.0   hold wns     5.9 tns      0.0

The sign-off command on top-41 (``--record``, commit eff302f, with bank-9's new record):

.. code-block:: text

   fail cells: 32964 cells (at most 25500), buffers and ties aside; 17000 planned
   fail slew/func/SS: 20 pins over; worst clkbuf_leaf_41_core_clk_regs/A 0.4198 ns (at most 0.32), clkbuf_leaf_47_core_clk_regs/A 0.3673 ns
   fail setup/func/SS: -0.013094 ns (at least 0), enq3_queue[1] to u_enq_sched.u_skid.head_takes_q[12]$_SDFFE_PN0P_/D; 17 of 10290 endpoints miss, by 0.1174 ns in all
   fail port_skew/func/FF/core_clk: 0.065022 ns (at most 0.05), u_deq_ctrl.u_head.nonempty[18]$_SDFF_PN0_/CLK at 0.3499, mean 0.2848; 28 of 527 port registers over
   fail slew/func/TT: 74.474 ps (at most 60), u_enq_sched.tail_upd_pos[11]$_DFF_P_/CLK; 11 of 4668 pins over
   SIGNOFF OPEN revati_qm (not signed off): 25 passed; open: size, slack, clocks, electrical

Hold passes in every mode and corner. The clock slew at ``tail_upd_pos[11]`` comes from
``clkbuf_balance_539``, the BUFx4 at the end of a tree stage delay chain, which the clock step had
moved onto its 11 registers (79 um of wire). The slew over 320 ps at ``clkbuf_leaf_41`` and
``_47`` is the south twin of top-40's north branch: ``clkbuf_2_0_0_core_clk_regs`` at (161.1,
112.3) drove eleven loads down to the south edge and to its east end, 227.6 um from the buffer.

Own checks on top-41 (commit eff302f, bank-9):

.. code-block:: text

   VT PASS: SLVT share 8.48% within 35%
   SCAN PASS (11 chains, 8 of them through the four banks)
   FLAT TIMING FAIL: 8 of 8 sessions, setup SS wns -38.5 ps, hold FF wns -1.9 ps, 0 unannotated nets
   PORT BUDGET FAIL: u_bank3/core_rst_n latest arrival 760.7 ps against <= 550 ps
   PORT BUDGET FAIL: u_bank0/mbist_sel[2] latest arrival 434.7 ps against <= 400 ps
   PORT BUDGET FAIL: u_bank3/wq_pop[1] outside hold 37.5 ps against <= 25 ps
   POWER FAIL: revati_qm idle power is 16.65% of full load, above 15% (whole design 5.83%)

Flat timing's worst setup path runs from ``u_mbist_seq.reinit`` into a bank column's reset
register, and its worst hold from ``deq_req_queue[0]``. The four banks now come 29 to 30 ps before
the top's mean register at SS, all alike; on top-38 banks 1 and 3 came 50 ps after banks 0 and 2.

Top-41b and top-41c: two closing-stage changes on top-40's ECO database
-----------------------------------------------------------------------

Top-41b ran the closing stage of commit 31a49b4 on top-40's ECO database. Its clock step gives a
leaf that it moves onto its registers, or splits, the tree's leaf cell (BUFx8) where the leaf is a
delay chain's BUFx4. The clock step left 21 register clock pins over its own 62 ps at SS in place of
117, and the final stage read -8.9 ps setup (TNS -61.7) and +11.5 / +7.5 ps hold. Its sign-off
(SIGNOFF OPEN, 25 passed) still failed the clock slew at 9 register pins, now 104.8 ps at TT on
``tail_upd_queue[15]``: ``clkbuf_balance_535`` clocks two groups of registers 30 um apart, and
moving it to their centroid left both groups on a long net. The slew over 320 ps at
``clkbuf_leaf_41`` (417.6 ps) and at the loads of ``wire20310`` (373.8 ps) stayed.

Top-41c added a split of data nets to the clock step: a buffer still over the slew limit at its
largest size gave the farther half of its loads to a copy of itself fed from the same input. It
took ``wire20310`` (BUFx24, 29 loads along 90 um of the spine) apart, and no cell pin stayed over
300 ps. Setup came to -7.9 ps, but the timing step's hold repair read +8.0 ps and the routed result
-3.4 ps at SS on an enqueue input into ``spare_entry_q[46]``, whose arm net the repair leaves alone.
Top-42 then had no data pin over the limit without it, so the split was not kept.

Top-42: branch buffers moved to their loads
-------------------------------------------

Both north and south branches of the register tree had the same fault: a second-level buffer at
the spine's centre driving leaves out to the die's corners on one net. The trunk script now moves
any tree buffer whose farthest load lies more than 150 um away to the standard cell nearest the
centroid of its loads (commit c06865c), so the distance is split over two nets:

.. code-block:: text

   branch buffer clkbuf_2_0_0_core_clk_regs moved from (161.5, 112.4) to (155.2, 31.5), farthest load 227.1 -> 152.6 um
   branch buffer clkbuf_2_3_0_core_clk_regs moved from (161.0, 122.3) to (163.1, 209.9), farthest load 228.5 -> 138.7 um

Top-42 ran from the tree stage on top-40's placement, with the closing stage of 31a49b4.

.. list-table::
   :header-rows: 1

   * - Stage
     - top-40 / top-41b setup at SS
     - top-42 setup at SS
     - top-40 / top-41b hold at FF
     - top-42 hold at FF
   * - tree
     - +1.3
     - +2.8
     - +17.6
     - -13.8 (RSZ-0064 after 109 buffers)
   * - global route
     - -8.3
     - -9.4
     - +3.8
     - -3.4
   * - ECO pass
     - -65.5
     - -48.2
     - -1.8
     - +2.3
   * - closing clock step
     - -68.0
     - -49.3
     - -20.8
     - -3.9
   * - final
     - -8.9
     - -14.2
     - +7.5
     - +8.1

The flow's final report lists no pin over the library's slew limit, and the closing stage counts
one cell pin over 300 ps and 16 register clock pins over 62 ps at SS. The tree stage's hold repair
stopped early again (tree_hold_repair in the pending list), and the global route stage repaired it.

The sign-off command on top-42 (``--record``, commit c06865c, bank-9's record):

.. code-block:: text

   fail cells: 32964 cells (at most 25500), buffers and ties aside; 17000 planned
   fail pending/*: nothing fails under the pending row revati_qm:electrical: remove the row
   fail setup/func/SS: -0.014247 ns (at least 0), u_deq_ctrl.req_queue_q[0]$_DFF_P_/QN to u_enq_sched.good_q[4][0]$_SDFF_PN0_/D; 16 of 10290 endpoints miss, by 0.1277 ns in all
   fail slew/func/TT: 91.917 ps (at most 60), u_enq_sched.tail_upd_queue[15]$_DFF_P_/CLK; 10 of 4668 pins over
   SIGNOFF FAIL revati_qm (not signed off): 25 passed; failed: electrical; open: size, slack, clocks

Electrical failed only on its pending row, which no longer named a miss. With the row removed,
``signoff run --only electrical`` on the same database passed 25 of 25 items. Hold passes with +8.1
ps at FF, and the port register window with 42.9 ps against 50.

Own checks on top-42 (commit c06865c, bank-9):

.. code-block:: text

   VT PASS: SLVT share 8.71% within 35%
   SCAN PASS (11 chains, 787 s)
   FLAT TIMING FAIL: 8 of 8 sessions, setup SS wns -14.2 ps, hold FF wns 5.6 ps, 0 unannotated nets, 480 s
   PORT BUDGET FAIL: u_bank3/core_rst_n latest arrival 693.5 ps against <= 550 ps
   PORT BUDGET FAIL: u_bank1/mbist_done outside path 573.3 ps against <= 550 ps
   PORT BUDGET FAIL: u_bank0/rd_data_valid outside path 462.9 ps against <= 450 ps
   PORT BUDGET FAIL: u_bank2/wq_pop[0] outside hold 27.0 ps against <= 25 ps
   POWER FAIL: revati_qm idle power is 16.73% of full load, above 15% (whole design 5.85%)

Flat timing now fails only on the top's own setup paths, since hold inside the banks reads +5.6 ps.

The clock slew at the registers comes from leaves like ``clkbuf_balance_522``, which clocks two
groups of registers about 17 to 33 um apart and which the closing stage moved to their centroid.

Top-42b: clock leaves split between register groups
---------------------------------------------------

Top-42b took top-42's ECO database through the closing stage of 529a265. A leaf whose registers
are all over the clock slew limit and lie in two groups more than 15 um apart along the wider axis
now stays on the first group, and a copy fed from its input takes the second:

.. code-block:: text

   clock leaf clkbuf_balance_410: registers in two groups 32.9 um apart, on to the first of 7, BUFx4_ASAP7_75t_L -> BUFx8_ASAP7_75t_L
   clock leaf clkbuf_balance_410: 3 of 10 registers moved to clkbuf_far_1
   clock leaf clkbuf_balance_522: registers in two groups 16.7 um apart, on to the first of 8, BUFx4_ASAP7_75t_L -> BUFx8_ASAP7_75t_L
   clock leaf clkbuf_balance_522: 4 of 12 registers moved to clkbuf_far_4
   clock after   setup slow -48.9 fast 162.4  hold slow 0.4 fast -3.9  cell pins over 300 ps 1, clock pins over 62 ps 6
   timing after  setup slow -7.1 fast 167.1  hold slow 8.0 fast 8.0  cell pins over 300 ps 1, clock pins over 62 ps 6
   level revati_qm after final
   slow  setup wns    -7.1 tns     -32.3   hold wns    14.3 tns      0.0
   fast  setup wns   182.1 tns       0.0   hold wns     8.0 tns      0.0

In the run the step's summary lines were labelled "540" in place of "clock", since the new code
used the script's step variable for a distance. The name was changed before commit 529a265, and
the edits and figures do not depend on it.

The sign-off command on top-42b (``--record``, commit 529a265):

.. code-block:: text

   fail cells: 32964 cells (at most 25500), buffers and ties aside; 17000 planned
   fail setup/func/SS: -0.007119 ns (at least 0), u_deq_ctrl.req_queue_q[0]$_DFF_P_/QN to u_enq_sched.good_q[25][1]$_SDFF_PN0_/D; 6 of 10290 endpoints miss, by 0.03233 ns in all
   fail pending/*: nothing fails under the pending row revati_qm:clocks: remove the row
   SIGNOFF FAIL revati_qm (not signed off): 26 passed; failed: clocks; open: size, slack

The clock slew at the registers now reads 42.5 ps at TT and the port register window 42.3 ps, so
the clocks row was removed, and the command run again on the same database at commit 333bdef gave:

.. code-block:: text

   SIGNOFF OPEN revati_qm (not signed off): 27 passed; open: size, slack; not applicable: frozen, antenna, rebuilt, faults, record
 Own checks on top-42b:

.. code-block:: text

   VT PASS: SLVT share 8.72% within 35%
   SCAN PASS (11 chains, 776 s)
   FLAT TIMING FAIL: 8 of 8 sessions, setup SS wns -7.1 ps, hold FF wns 5.4 ps, 0 unannotated nets, 582 s
   PORT BUDGET FAIL: 4 pins (u_bank3/core_rst_n 693.5 ps against 550, u_bank1/mbist_done 573.8 ps against 550,
                     u_bank0/rd_data_valid 462.9 ps against 450, u_bank2/wq_pop[0] hold 27.0 ps against 25)
   POWER FAIL: revati_qm idle power is 16.70% of full load, above 15% (whole design 5.85%)

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (sign-off)
     - Hold at FF
     - Slew misses
     - Clock slew at registers, TT
     - Port window
   * - top-40
     - -43.8 ps, 18 endpoints
     - -39.6 ps
     - 23 pins
     - 74.5 ps
     - 80.4 ps
   * - top-41
     - -13.1 ps, 17 endpoints
     - +5.9 ps
     - 20 pins
     - 74.5 ps
     - 65.0 ps
   * - top-41b
     - -8.9 ps, 9 endpoints
     - +7.5 ps
     - 21 pins
     - 104.8 ps
     - 67.7 ps
   * - top-42
     - -14.2 ps, 16 endpoints
     - +8.1 ps
     - none
     - 91.9 ps
     - 42.9 ps
   * - top-42b
     - -7.1 ps, 6 endpoints
     - +8.0 ps
     - none
     - 42.5 ps
     - 42.3 ps

What was not done: the remaining setup paths (the dequeue request registers into the scheduler's
``good_q`` across the spine) were not worked on, the top's size was not reduced, and the tree
stage's early stop in hold repair was not looked into.
