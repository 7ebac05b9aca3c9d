Top level: gates for idle power, and the tree they called for (bank-7, runs top-26 to top-29)
============================================================================================

Run top-25 passed the sign-off command, but two of our own checks failed on it. The top alone drew
37.60% of its full-load standard-cell power when idle (the whole design 11.98%), because 1,821 of
its 4,644 registers sat behind no gate, and the bank's port budgets missed in 7 groups, the credit
return ``wq_pop`` worst (777.8 ps in the top against 450). The machine was then replaced, so
every result below was built again from a clean build folder on 8 threads.

RTL after the freeze
--------------------

Each change names its report in the commit message.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Commit
     - Change
     - Reason
   * - 2184bd5
     - Bank budgets: ``core_rst_n`` 550 ps, MBIST outputs 550 ps, every core output a minimum
       output delay of -25 ps
     - port budget check of top-25
   * - b83505e
     - Credit return registered at the top (``pop_q``); gates on the credit counters and column
       counts, the queue room and limit flags, the crossbar register, the response pipeline, the
       page allocator and the register access
     - idle power check of top-25 (top alone 37.60%), port budget check (``wq_pop``)
   * - 71dc1ee
     - Response fields leave through an AND with ``deq_rsp_valid``; the flag gate opens on the
       allocator's page-table request
     - bank gate-level simulation ("response fields not zero without deq_rsp_valid" at cycle 4);
       a tree stage that started at -225 ps on the flag gate's enable
   * - a262fa5
     - Skid buffers: only the spare row is gated, from the row flags
     - a tree stage at 71dc1ee that started at -129.5 ps on the skid gate's enable, which came
       from the enqueue pins
   * - b30e518
     - The spare row loads the enqueue pins in every cycle while it is free
     - top-26: ``enq2_valid`` into ``spare_entry_q[89]`` at -48.6 ps after the tree

The tree stage of the run at 71dc1ee was cut off with its machine, and only the figure above was
read from its log before that. The bench passes 16 of 16 on each of these commits, and the
testbench's idle window now also fails when a bank macro sees a clock edge or any macro its chip
enable (commit 71dc1ee). The SRAM models count those events through package functions (commit
0b46d5f), because Icarus compiles no assignment to a package variable from a module, which had
stopped the four-state reset check.

Bank-7
------

The bank's RTL did not change. Its constraints did (commit 2184bd5). From synthesis to views it
took 31 minutes, and the sign-off command at commit 0b46d5f gave ``SIGNOFF PASS qm_bank: 27
passed`` at +5.0 ps setup and +5.6 ps hold, the worst port register 29.2 ps from the mean at SS.
Our own checks passed on it: SLVT share 0.06%, both scan chains (1,969 and 1,968 flops), idle
power 0.31% of full load in each copy, and the four-state reset of both levels.

Top-26: the gated top on the old tree (a262fa5)
-----------------------------------------------

Synthesis gave 36,134 cells with 89 clock gates, and placement ended at -24.6 ps on ideal clocks.
With most registers now behind gates, the register tree held only 509 ungated ones along the
spine, and the tree builder's leaves came out far apart:

.. code-block:: text

   level revati_qm after cts
   slow  setup wns   -51.3 tns   -2071.7   hold wns   -26.7 tns   -336.0
   fast  setup wns   106.1 tns       0.0   hold wns   -64.6 tns  -2892.5
   core_clk slow   mean 421.6 ps, 3858 port registers, 1930 beyond 30 ps, worst +90.4 ps

   clock arrival at SS by group (registers, mean)
   register tree, ungated         509   410.3 ps  (364.4 to 512.0)
   u_mbist_seq.u_engine_gate      363   386.7 ps
   u_page_alloc.u_alloc_gate      228   381.9 ps
   u_enq_sched.u_upd_gate          52   468.6 ps
   queue rows (64 gates)                354.5 to 478.3 ps

The skid head rows hung on the earliest leaf (364 ps), 85 ps before the mean that the input
delays count from, so the enqueue inputs into ``head_takes_q`` and ``spare_entry_q`` missed by
about 50 ps. The MBIST results, on an early gated group (220 ps at FF), failed hold by 64.6 ps into
a late scan neighbour (339 ps). The global route then made it worse. The placer had put each
west input's buffer beside its loads, up to 24 um off the channel mouth, so the pin nets ran
along the channel and then down the spine (``enq1_queue[1]``: 56.3 fF and 336.6 ps on the first
route, against 26 fF on top-25). After the repair the placement is routed again from the start,
and that route detoured them:

.. code-block:: text

   level revati_qm after grt
   slow  setup wns  -558.9 tns -109785.6   hold wns   -41.3 tns   -801.0
   fast  setup wns  -298.7 tns  -33130.3   hold wns   -78.5 tns  -4677.0
   FAIL  global route left setup -558.9 ps and hold -41.3 ps at slow, limit -30

Two changes to the trunk script followed (commit 0eb505a). Before the tree, each west input
buffer moves to the spine's west edge level with its pin. After the tree, every clock net whose
loads arrive more than 10 ps before the 80th percentile of register arrivals gets a chain of
delay buffers ahead of its loads, in three rounds, before the trunk sets the banks against the
top's mean.

Top-27 and top-28: the balanced tree
------------------------------------

Top-27 took top-26's placement through the new tree without the mouth move, and was stopped in
its tree repair once top-28 had both changes. In top-28 (top-26's placement, commit 0eb505a) the
balance added 1,116 buffers in three rounds, and the spread of register arrivals closed from
331 to 509 ps to 430 to 509 ps before the last round.

.. code-block:: text

   balance round 1: registers 331.1 to 508.6 ps, target 429.6 ps
   balance round 1: 317 clock nets delayed, 703 buffers so far, step 20.0 ps
   balance round 2: registers 417.9 to 508.6 ps, target 441.7 ps
   balance round 3: registers 429.8 to 508.6 ps, target 454.1 ps
   balance round 3: 228 clock nets delayed, 1116 buffers so far, step 26.7 ps

The tree stage of top-28 then ended far better than top-26's, with 12 port registers more than
30 ps from the mean instead of 1,930. Its hold repair found 3,926 failing endpoints and put in
2,641 buffers, and the stage took 75 minutes against top-26's 20:

.. code-block:: text

   level revati_qm after cts
   slow  setup wns   -16.2 tns    -289.4   hold wns    19.2 tns      0.0
   fast  setup wns   113.7 tns       0.0   hold wns    17.8 tns      0.0
   core_clk slow   mean 455.2 ps, 3859 port registers, 12 beyond 30 ps, worst +32.9 ps

Its first global route timed the east response outputs at -287.7 ps (``deq_rsp_data[35]``, 67.3 fF
on its output buffer's pin net), and OpenROAD aborted in the setup repair that followed:

.. code-block:: text

   stl_stack.h:232: std::stack<...odb::dbJournal*...>::top(): Assertion '!this->empty()' failed.
   6# odb::dbDatabase::commitEco(odb::dbBlock*)
   7# rsz::Resizer::journalEnd()
   8# rsz::RepairSetup::repairSetup_LastGasp(...)

Top-29: the current RTL (b30e518)
---------------------------------

Top-29 was built from synthesis with the spare-row change and both trunk-script changes.
Synthesis gave 36,296 cells and placement ended at -18.2 ps. The balance added 941 buffers:

.. code-block:: text

   west input buffers moved to the channel mouth: 120
   balance round 1: registers 375.8 to 525.6 ps, target 454.0 ps
   balance round 3: registers 454.7 to 525.6 ps, target 477.2 ps
   balance round 3: 234 clock nets delayed, 941 buffers so far, step 26.6 ps

   level revati_qm after cts
   slow  setup wns   -22.0 tns    -304.4   hold wns   -61.5 tns    -61.5
   fast  setup wns   123.1 tns       0.0   hold wns   -43.6 tns    -362.4

   level revati_qm after grt
   slow  setup wns   -43.8 tns   -1432.6   hold wns   -57.7 tns    -57.7
   fast  setup wns    48.6 tns       0.0   hold wns   -44.3 tns    -367.1

The west pin nets now kept to the channel (``enq3_valid``: 25.0 fF, 89.6 ps). The worst setup
paths were still enqueue inputs into ``head_takes_q``, because those registers' clock arrived
75 ps before the reference register that the input delays count from (433.5 against 508.8 ps).
The balance sets every leaf to one target, and the input capture registers want a later one. The
hold misses were scan shift paths from the skid rows into the response pipeline, whose leaf came
90 ps later (429.2 against 519.4 ps at SS), which the tree stage's hold repair left at -62.0 ps
(RSZ-0064).

The routing gate was widened from -30 to -60 ps for this run, since the ECO stage had repaired
-71.7 ps before (top-22), and detailed routing ended with no markers. The first ECO pass read the
extracted routes far worse than the global route had:

.. code-block:: text

   pass 1 before  setup slow -90.9 fast 137.5  hold slow -70.6 fast -53.4  slew pins 84
   pass 1: cells added, moved or resized: 892, nets rerouted: 1943
   pass 1: router markers 0

The second pass started at -70.5 ps and stopped with an error of the resizer:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place14047/Y' and net
   'net14044' at grid (129675, 106875): found route to 1 pins, expected 7

The top's configuration now keeps one ECO pass (``ECO_PASSES``), and top-29 was taken on from
its routed database:

.. code-block:: text

   pass 1 after   setup slow -81.2 fast 131.9  hold slow 7.1 fast -5.0  slew pins 5

The ECO pass fixed the hold misses but moved setup by only 9.7 ps, because the failing paths are
set by the clock arrivals of their capture registers, not by their cells. The next step is at the
tree stage: the balance should give the input capture registers a target at the reference
register rather than at the 80th percentile, and it should keep scan neighbours within the hold
margin of each other.

Top-30: top-29's ECO database through the final stage
-----------------------------------------------------

To measure the gated top while top-29's closing stage ran, its ECO database was taken through
the final stage alone, with the closing stage off (``CLOSE_STAGE = 0`` in a copy of the
configuration that was not committed). This layout does not meet timing, and its figures serve
only to judge the RTL changes:

.. code-block:: text

   level revati_qm after final
   slow  setup wns   -69.5 tns   -2547.0   hold wns     7.1 tns      0.0
   fast  setup wns   144.3 tns       0.0   hold wns    -5.0 tns     -5.0
   SLVT share 8.83% against a limit of 35%

The port budget check now passes ``wq_pop`` with 209.1 ps to spare (top-25: 777.8 ps against 450),
and 5 groups miss instead of 7:

.. code-block:: text

   PORT BUDGET FAIL: u_bank1/core_rst_n latest arrival 592.9 ps against <= 550 ps
   PORT BUDGET FAIL: u_bank2/alloc_req earliest arrival -2.6 ps against >= 0 ps
   PORT BUDGET FAIL: u_bank2/rd_valid earliest arrival -14.8 ps against >= 0 ps
   PORT BUDGET FAIL: u_bank3/mbist_done outside path 634.7 ps against <= 550 ps
   PORT BUDGET FAIL: u_bank3/rd_data_valid outside path 582.3 ps against <= 450 ps

The scan shift simulation passed all 11 chains through the final netlists of top-30 and bank-7
(``SCAN PASS``, 782 s).

The idle power check on top-30 with bank-7 in each copy, with the workload test's activity, gave
the whole design 6.24% of its full-load standard-cell power (41.04 mW load, 2.56 mW idle; top-25:
11.98%), and the top alone 17.46% (14.20 mW load, 2.48 mW idle; top-25: 37.60%). The top's own
share still misses the 15% that our check holds each level to:

.. code-block:: text

   level        load mW   idle mW   ratio  macros load/idle mW  annotated
   revati_qm     14.197     2.479  17.46%     5.650/5.638         100.0%
   design        41.038     2.562   6.24%
   POWER FAIL: revati_qm idle power is 17.46% of full load, above 15%

The 941 balance buffers and the 410 hold buffers of top-29's tree stage are part of that idle
figure, the balance buffers on ungated leaves running at idle, and top-30's tree is not the tree
of a closed top, so the figure is an estimate of the gated RTL on an unclosed layout.

What was not run on top-29: its closing and final stages had not finished at this record, and
the sign-off command and flat timing have not run on it or on top-30. The README's top figures
that name top-25 remain those of the frozen RTL.
