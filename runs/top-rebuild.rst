Rebuild on a new machine and closing-stage fixes (bank-6, runs top-22 to top-25)
================================================================================

The machine that held every build was replaced, so both levels were rebuilt from a clean build
folder at commit 4c76ab2, 8 threads each, as ``make signoff`` does. This was also the first run of
the ECO stage that reads the SDC after the parasitics (commit aee4f33).

Bank-6
------

The bank took 25 minutes from synthesis to views and its sign-off 11 minutes. Every figure equals
bank-5's: +5.8 ps setup and +5.1 ps hold in the final report, the worst port register 29.2 ps from
the mean at SS, and the same figures in ``runs/signoff.csv``. The sign-off command gave
``SIGNOFF PASS qm_bank: 27 passed``.

Top-22: rebuild
---------------

Synthesis, placement, the tree and both routes gave top-20's figures again (the trunk stopped at
+55.3 ps against its target of +45, the tree stage at -3.9 ps and the global route at -15.0 ps).
With the port delays read on the extracted wires, the ECO and closing stages saw the sign-off's
reference register and no longer put hold buffers on the enqueue paths:

.. code-block:: text

   pass 1 before  setup slow -71.7 fast 182.8  hold slow 8.3 fast -4.9  slew pins 29
   pass 2 before  setup slow -25.5 fast 186.4  hold slow 16.3 fast -2.5  slew pins 4
   pass 2 after   setup slow -3.1 fast 182.0  hold slow 9.4 fast -1.9  slew pins 3
   clock after    setup slow -11.7 fast 182.0  hold slow -8.0 fast -26.5  cell pins over 300 ps 0, clock pins over 62 ps 6
   timing after   setup slow 4.8 fast 182.9  hold slow 21.9 fast 6.4  cell pins over 300 ps 0, clock pins over 62 ps 6

Setup and hold passed at the sign-off, and only the slack row of ``signoff/pending`` was left with
nothing under it. The clock check failed on two things that the closing stage had done:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.054767 ns (at most 0.05), u_enq_sched.u_skid.head_takes_q[104]$_SDFFE_PN0P_/CLK at 0.479, mean 0.4242
   fail slew/func/TT: 119.19 ps (at most 60), u_enq_sched.g_queue[5].pos_q[7]$_SDFFE_PN0P_/CLK; 2 of 4644 pins over
   SIGNOFF FAIL revati_qm (not signed off): 27 passed; failed: slack, clocks

The skew buffer of the timing step had taken an enqueue input register from +30 to +54.8 ps, past
the 50 ps window for port registers. The slew miss sat on queue row 5, whose leaf buffer stood
between three groups of registers up to 100 um apart: the clock step gave the seven far registers
their own buffer, and the rerouted net to the other group then left two registers over the limit.

Top-23: a larger setup margin (dropped)
---------------------------------------

Flat timing of top-22 failed setup by 3.9 ps on ``enq3_queue[0]`` into ``head_takes_q[100]``, an
endpoint that the flow read at +7.3 ps. Top-23 took top-22's ECO database through the closing stage
with a 20 ps setup margin. Sizing counted only two endpoints under 20 ps afterwards, but the routed
and extracted result read +0.4 ps, with 16 cell pins over 300 ps. Resized cells are legalised
again and their nets rerouted, so the sizing's reading on the old wires is not to be trusted that
far. The margin stays at 8 ps.

Top-24: two clock steps and the port window
-------------------------------------------

Commit cfeb34b runs the clock step twice and gives no register a skew buffer that would take its
clock past 45 ps from its clock's mean arrival (``CLOSE_PORT_WINDOW``). From top-22's ECO database:

.. code-block:: text

   clock after   setup slow -11.7 fast 181.6  hold slow -8.2 fast -6.8  cell pins over 300 ps 0, clock pins over 62 ps 4
   skew: u_enq_sched.u_skid.head_takes_q[104]$_SDFFE_PN0P_ needs 0.7 ps, its own paths have 47.9 ps, its hold 52.1 ps and its clock 16.6 ps to the window's edge, left
   skew: u_enq_sched.u_skid.head_takes_q[100]$_SDFFE_PN0P_ needs 0.7 ps, its own paths have 24.3 ps, its hold 51.8 ps and its clock 18.7 ps to the window's edge, left
   timing after  setup slow 4.8 fast 182.9  hold slow 21.9 fast 8.0  cell pins over 300 ps 0, clock pins over 62 ps 4

The second clock step split the rest of row 5's leaf, and only the four bank clock pins, which the
root gates drive, stay over 62 ps at SS. The sign-off run with ``--record`` read setup +3.1 ps and
hold +8.0 ps, and every check but slack passed:

.. code-block:: text

   PASS  clocks       32 of 32 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL revati_qm (not signed off): 28 passed; failed: slack

Slack failed only on its pending row, which is now removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-20
     - top-22
     - top-24
   * - Sign-off setup at SS / hold at FF
     - -6.9 / passed
     - passed / passed
     - +3.1 / +8.0 ps
   * - Sign-off clock checks
     - passed
     - 3 misses (port skew 54.8 ps, clock slew 119.2 ps at TT)
     - passed
   * - Flat timing setup at SS / hold at FF
     - -25.1 / +5.1 ps
     - -3.9 / +0.1 ps
     - -6.7 / +1.1 ps
   * - Bank registers against the top mean, SS / FF
     - +24.1 / +3.4 ps
     - +12.2 to +13.4 / -5.8 to -4.8 ps
     - as top-22
   * - Cell area
     - 5,873 um2
     -
     - 5,860 um2

Flat timing still fails on the enqueue inputs. It counts the port delays from the chip's mean
register, which lies in a bank (``u_bank0/u_march.fail_addr_q[3][8]`` at 431.2 ps on top-24, against
the top's mean of 424.2 ps), while the top's own timing counts them from a top register. The banks
come late at SS and early at FF, so the top's input paths lose on both sides: 14 ps of setup at SS
on ``head_takes_q[100]`` and 7 ps of hold at FF on the entry bits into the skid rows.

Sign-off and own checks of top-24
---------------------------------

With the slack row out of ``signoff/pending``, a second full run with ``--record`` at commit 26a9e2d
gave:

.. code-block:: text

   PASS  ir           2 of 2 items passed (drop/VDD 1.7377 %, drop/VSS 1.8481 %, at most 2)
   PASS  clocks       32 of 32 items passed
   SIGNOFF PASS revati_qm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks on the same layout, with bank-6 in each copy:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, 8 sessions (287 s)
     - FAIL: setup -6.7 ps at SS (``enq3_queue[0]`` into ``head_takes_q[100]``), hold +1.1 ps at FF
   * - Port budgets of the bank against the top's paths
     - FAIL: 7 groups (``core_rst_n`` 457.3 ps against 400, ``mbist_done`` 485.7 and ``wq_pop``
       778.2 against 450, minimum output delays of 19.2, 18.3, 15.5 and 4.8 ps needed on
       ``alloc_grant``, ``wq_pop``, ``alloc_page`` and ``rd_data``)
   * - Idle to full-load power (-O0 build, 1,732 s)
     - FAIL on the top alone: 37.69% (12.18 mW load, 4.59 mW idle); whole design 11.98%
   * - Scan shift, 11 chains through both final netlists (864 s)
     - PASS
   * - SLVT share of the top's cells
     - PASS: 9.29%

Not run on top-24: the four-state reset simulation, which reads only the RTL (unchanged since
freeze), and the bank's own checks, since bank-6 equals bank-5.

Top-25: input margins in the repair stages
------------------------------------------

Flat timing needs the top's input paths 14 ps better for setup at SS and 7 ps better for hold at
FF than the top's own timing reads them. Commit dfaf777 lets the ECO and closing stages read the
``core_clk`` input delays later for setup and earlier for hold, and commit 62868e1 sets both
margins to 15 and 8 ps. Top-25 is top-22's routed database through the ECO, closing and final
stages with those margins (the summaries read the input paths with the margins):

.. code-block:: text

   pass 1 before  setup slow -71.7 fast 167.8  hold slow 0.3 fast -12.9  slew pins 29
   pass 2 after   setup slow -6.2 fast 169.2  hold slow 15.5 fast 2.5  slew pins 7
   skew: u_enq_sched.u_skid.head_takes_q[100]$_SDFFE_PN0P_ needs 4.4 ps, its own paths have 83.6 ps, its hold 46.1 ps and its clock 19.0 ps to the window's edge, left
   timing after   setup slow 2.8 fast 174.1  hold slow 30.1 fast 6.1  cell pins over 300 ps 0, clock pins over 62 ps 4
   level revati_qm after final
   slow  setup wns     8.8 tns       0.0   hold wns    31.0 tns      0.0
   fast  setup wns   189.1 tns       0.0   hold wns     6.1 tns      0.0

.. list-table::
   :header-rows: 1

   * - Figure
     - top-24
     - top-25
   * - Sign-off setup at SS / hold at FF
     - +3.1 / +8.0 ps
     - +8.8 / +6.1 ps
   * - Port registers from the mean at SS / clock slew at TT
     - 30.2 ps / 56.8 ps
     - 41.0 ps / 56.5 ps
   * - Sign-off verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Flat timing setup at SS / hold at FF
     - -6.7 / +1.1 ps (FAIL)
     - +8.0 / +4.5 ps (PASS)
   * - Port budgets
     - 7 groups miss
     - 7 groups miss (``wq_pop`` 777.8 ps against 450)
   * - Idle power, top alone / whole design
     - 37.69% / 11.98%
     - 37.60% / 11.98%
   * - Scan shift, 11 chains / SLVT share
     - PASS / 9.29%
     - PASS (908 s) / 9.54%
   * - Cell area
     - 5,860 um2
     - 5,865 um2

With the margins the worst flat path at SS lies inside a bank (``u_bank2``, +8.0 ps), and the worst
flat hold path is a bank output into the page allocator (``alloc_page[0]`` into ``hold_page_q``,
+4.5 ps). The skew buffer that the timing step put on ``head_takes_q[121]`` left that register 41.0
ps from the mean, inside the 45 ps that the stage allows. Top-25 is the layout of record. Its
first sign-off run, in a second checkout of commit 4dd87b9, gave SIGNOFF PASS with 28 checks, the
lock check having no locked limits to compare there. The run with ``--record`` in the main
checkout at commit 62868e1 gave the same figures:

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  clocks       32 of 32 items passed
   SIGNOFF PASS revati_qm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

At that commit ``make`` reproduces bank-6's views, netlist and SPEF byte for byte (checked by a
rerun of the bank's ECO, final and view stages), so the top's stages see the same inputs.
