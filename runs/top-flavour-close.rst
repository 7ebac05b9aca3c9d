Top level closed by a threshold flavour step (run top-43)
=========================================================

Run top-42b ended 7.1 ps short of setup at SS on 6 endpoints, all of them ``good_q`` flags of the
enqueue scheduler, reached from the dequeue request registers across the spine. The closing
stage's own timing step had met these paths on its estimate, but it resized and moved 164 cells,
and the reroute of their 388 nets made the paths slower on the next extraction. Any further step
that moves a cell reroutes nets again, so the last step must leave the wires alone.

The three threshold flavours of an ASAP7 cell have the same outline and the same pins. Only the
implant layer differs, so a flavour swap keeps every wire and the extraction stays exact. Commit
8efd31f adds a ``vt`` step after the timing step (``CLOSE_STEPS = clock timing vt``). In each round
it takes the worst endpoint under the setup margin (8 ps) and gives the slowest LVT or RVT gate on
its data path the SLVT master. Clock buffers keep their flavour, because a faster branch moves
every register under it. A swap that takes hold through the gate below the hold margin at either
corner is undone. The step neither legalises nor routes.

Run top-43 is top-42's ECO database taken through the closing stage of 8efd31f, then the final
stage and GDS. A first trial of the step on top-42b's database also swapped two clock buffers on
the launch side (``clkbuf_regs_0_core_clk`` and ``clkbuf_2_2_0_core_clk_regs``), which moved the
skid row registers and took hold to 3.9 ps at FF, so clock pins are left out of the search.

.. code-block:: text

   vt before  setup slow -7.1 fast 167.1  hold slow 8.0 fast 8.0
   vt: _41659_ OA211x2_ASAP7_75t_R -> OA211x2_ASAP7_75t_SL for u_enq_sched.good_q[25][1]$_SDFF_PN0_/D (-7.1 ps), hold 135.8 to 130.2 ps
   vt: _50628_ OR3x1_ASAP7_75t_R -> OR3x1_ASAP7_75t_SL for u_enq_sched.good_q[25][1]$_SDFF_PN0_/D (-3.3 ps), hold 168.4 to 164.0 ps
   ...
   vt: u_enq_sched.u_skid.head_takes_q[5]$_SDFFE_PN0P_/D left at 5.4 ps, no gate left to swap
   vt: gates swapped 7, undone 0, endpoints left 2
   vt after   setup slow 5.4 fast 167.1  hold slow 8.0 fast 8.0

The two endpoints left under the margin are skid row registers fed from the enqueue pins through
the island buffers, whose paths are SLVT already. The final stage's extraction read setup at
+8.4 ps, and the sign-off command read the same.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (sign-off)
     - Hold at FF
     - Hold at SS
     - SLVT share
     - Flat timing, setup and hold
   * - top-42b
     - -7.1 ps, 6 endpoints
     - +8.0 ps
     - +14.3 ps
     - 8.72%
     - -7.1 ps, +5.4 ps
   * - top-43
     - +8.4 ps
     - +8.0 ps
     - +14.3 ps
     - 8.73%
     - +7.3 ps, +5.4 ps

The sign-off command on top-43 at commit 8efd31f passed every timing check in all four modes.
Its slack check failed only on the pending row that still listed the setup miss, and size stayed
open. The row was removed at commit 207c7fe, together with the flat timing row.

Before the command ran again, the bank was remade with the flow as committed. Its ECO script had
changed after bank-9 (df6d75b keeps hold buffers off the top's island nets), and the bank has no
cell that the change touches. The ECO stage, run again on 8 threads, gave bank-9's ECO and final
databases and its four views byte for byte. Only its GDS changed, in the date stamps, so commit
90fc77d writes the GDS without them. At 90fc77d the command then gave:

.. code-block:: text

   SIGNOFF PASS qm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN revati_qm (not signed off): 29 passed; open: size; not applicable: frozen, antenna, rebuilt, faults

The top's mutant score rose from 26 to 27 of 30, since the allocation test now catches mutant 8.

Own checks on top-43, each from the same build at 8efd31f:

.. code-block:: text

   FLAT TIMING PASS: 8 of 8 sessions, setup SS wns 7.3 ps, hold FF wns 5.4 ps, 0 unannotated nets, 361 s
   VT PASS: SLVT share 8.73% within 35%
   PORT BUDGET FAIL: u_bank3/core_rst_n latest arrival 693.5 ps against <= 550 ps
   PORT BUDGET FAIL: u_bank1/mbist_done outside path 573.8 ps against <= 550 ps
   PORT BUDGET FAIL: u_bank0/rd_data_valid outside path 462.9 ps against <= 450 ps
   PORT BUDGET FAIL: u_bank2/wq_pop[0] outside hold 27.0 ps against <= 25 ps
   scan shift of revati_qm: 11 chains, 8 of them through u_bank0 u_bank1 u_bank2 u_bank3, 10 ns shift period, 974 s
   SCAN PASS
   POWER FAIL: revati_qm idle power is 16.70% of full load, above 15%

The layout picture drawn from top-43's final DEF is the same file, pixel for pixel, as top-42b's,
since only implant layers changed. The port budget misses, the top's idle power and its size were
not worked on in this run.
