Top level: leaf balance on the extracted routes (run top-38)
===========================================================

The build machine was replaced, so both levels were built again from a clean build folder. The bank
(run bank-8, flow of 17b0784, bank RTL and constraints unchanged since bank-7) came out with the
same figures as bank-7, and the sign-off command passed it with ``--record``:

.. code-block:: text

   level qm_bank after final
   slow  setup wns     5.0 tns       0.0   hold wns    38.3 tns      0.0
   fast  setup wns   314.1 tns       0.0   hold wns     5.6 tns      0.0
   SIGNOFF PASS qm_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Our own checks passed on bank-8 too: SLVT share 0.06%, the scan shift of both chains, and the
idle power ratio at 0.31% in each copy.

Top-38 ran the flow of top-37 up to the ECO stage, and every stage's figures came out the same
(tree -3.3 ps, global route -7.5 ps, extracted -73.1 ps, ECO pass -57.7 ps setup and -10.6 ps hold
at FF), so the run repeats exactly at 8 threads. Only the closing stage changed.

Closing stage
-------------

Top-37's extracted routes read 65 ps worse than its global route, and the clock leaves had moved by
-18.9 to +24.4 ps between the two. The closing stage's clock step now measures every leaf on the
fresh extraction. A leaf whose registers come more than 20 ps before the mean at SS, and whose
paths in have less than 30 ps of setup, gets BUFx2 delay cells ahead of its buffer, as many as
bring it nearest the mean without taking a register out of the window, the paths out under their
setup margin or the paths in under 0 ps of hold.

A first version timed each chain in place. A trial of it on the bank's ECO database showed that a
BUFx2 beside a leaf adds 14 to 18 ps at SS and 5 to 10 ps at FF, not the 25 ps that the stage had
assumed for its skew cell. On the top, though, a trial chain that took a pin off its parent net
dropped that net's extracted network from the timing, and the whole branch then read 54.6 ps early:

.. code-block:: text

   balance: clkbuf_leaf_45_core_clk_regs -47.1 ps, 12 registers, left (one cell: shift -54.6 ps at SS and -57.8 ps at FF, ...)

So the leaves are now judged first, before any edit, and the chains go in at the end of the step.
The same step puts a BUFx12f at the nearest load of an island buffer's arm net that is over the
slew limit (input93 at 402.6 ps, input135 at 305.6 ps on top-37), and a legalisation that fails
is tried again without the island's fillers and then with three times the reach.

.. code-block:: text

   clock before  setup slow -57.7 fast 168.2  hold slow -8.6 fast -10.3  cell pins over 300 ps 38, clock pins over 62 ps 37
   balance: clkbuf_leaf_45_core_clk_regs -47.1 ps, 12 registers, latest -46.8 ps, setup in -17.1 ps, out 136.0 ps, hold 55.4 ps at SS and 21.9 ps at FF, 2 delay cells
   balance: clkbuf_leaf_1_core_clk_regs -49.4 ps, 12 registers, latest -49.2 ps, setup in -30.2 ps, out 138.4 ps, hold 55.7 ps at SS and 23.3 ps at FF, 2 delay cells
   balance: 35 early leaves with 30 ps or more of setup in, left
   slew: input93 BUFx12f_ASAP7_75t_SL fixed, 402.6 ps, buffer arm_20614 at its nearest load 159.3 um away
   slew: input135 BUFx12f_ASAP7_75t_SL fixed, 305.6 ps, buffer arm_20615 at its nearest load 123.4 um away
   clock: leaves delayed 6 by 9 cells; leaves split 2, moved 4; slew drivers resized 27, arm buffers 2; port registers a level up 0, to other leaves 0
   clock: router markers 14
   clock after   setup slow -51.1 fast 131.0  hold slow -8.3 fast -11.6  cell pins over 300 ps 2, clock pins over 62 ps 16

Only six leaves were both early and on critical paths, and the step gained 6.6 ps. The worst paths
after it are not skewed leaves but wires:

* ``u_deq_ctrl.req_queue_q[0]`` into ``u_page_alloc.in_flight_q[24]`` (-51.1 ps): its last buffer,
  a BUFx3, drives 32.6 fF of wire to one OA211, which then takes 221.8 ps. The launch also comes
  38.9 ps after the capture, since the launch leaf carries three of the tree stage's balance
  buffers.
* The enqueue inputs into ``head_takes_q`` (-48.4 ps on bit 50): the island buffer input119 drives
  21.3 fF of arm, and the ECO pass's hold buffer at the far end of it, a BUFx2, takes 118.1 ps on
  the slow edge that the arm gives it.

The second clock step delayed two more leaves, but its window step moved 35 port registers one
level up (``head_takes_q``, ``nonempty``, the MBIST sequencer), and setup went from -51.1 to
-83.0 ps:

.. code-block:: text

   clock: leaves delayed 2 by 3 cells; leaves split 0, moved 3; slew drivers resized 1, arm buffers 1; port registers a level up 35, to other leaves 0
   clock after   setup slow -83.0 fast 120.1  hold slow -11.7 fast -16.2  cell pins over 300 ps 1, clock pins over 62 ps 16

Why these moves cost that much was not looked into. One possible cause is that the window step
reads its arrivals after the step's own leaf splits and moves, which may drop the extracted
networks of the nets they change, as the trial chain did. That run was stopped, and the closing stage now runs one clock step and then the timing step
(``CLOSE_STEPS``).

One clock step and the timing step
----------------------------------

From the first clock step's database, the timing step sized 79 cells (20 up, 59 in threshold
voltage), which its own estimate put at -7.5 ps, added two clock buffers for skew, and repaired
hold. Its first try stopped inside the hold repair's own legalisation (DPL-0036, ``hold20765``),
so the repair now leaves the island buffers' arm nets alone and gets the island's sites:

.. code-block:: text

   timing before  setup slow -51.1 fast 132.7  hold slow -6.2 fast -11.6  cell pins over 300 ps 2, clock pins over 62 ps 16
   timing: 2 endpoints under the margin after sizing
   timing: arm nets kept out of hold repair 120
   timing: clock buffers for skew 2
   timing: router markers 15
   timing after   setup slow -44.9 fast 132.1  hold slow 7.7 fast 6.0  cell pins over 300 ps 2, clock pins over 62 ps 16

The final stage then failed its placement check on four leaf buffers off the site grid. The clock
step had moved them onto their registers, and the lock around legalisation compared only each
cell's master, so they were never legalised. The lock now compares location and grid too, and a
legalise step with no edits (``CLOSE_STEP=legalise``) fixed this database:

.. code-block:: text

   legalise: cells added, moved or resized: 4, nets rerouted: 8
   legalise: router markers 0
   legalise after   setup slow -45.0 fast 132.1  hold slow 7.8 fast 3.8  cell pins over 300 ps 2, clock pins over 62 ps 26

The timing step and the legalise step were run by hand on the build folder's databases with the
flow's own settings, and the final stage and GDS by make. A make from an empty folder runs the
closing stage as committed, with the lock fix in its first step, so it will not give these figures
exactly.

.. code-block:: text

   level revati_qm after final
   slow  setup wns   -30.0 tns    -326.9   hold wns    15.8 tns      0.0
   fast  setup wns   132.1 tns       0.0   hold wns     3.8 tns      0.0

The final stage reads the input delays as the constraints give them, and the closing stage 15 ps
later for setup, so the enqueue inputs read 15 ps better there. The first sign-off run on this
database failed its grid check: global_connect skips cells that are not to be touched, so the
supply pins of the 120 island buffers were on no net. The final stage now releases them for it,
and the final stage and GDS were made again before the sign-off run below.

Sign-off and own checks
-----------------------

The sign-off command ran on top-38 at d8800f6 with ``--record``, after bank-8's own record:

.. code-block:: text

   OPEN  electrical   13 of 25 items passed, 326 s
           fail slew/func/SS: 2 pins over; worst clkbuf_leaf_43_core_clk_regs/A 0.3871 ns (at most 0.32), clkbuf_leaf_47_core_clk_regs/A 0.327 ns (at most 0.32)
   OPEN  slack        69 of 72 items passed, 328 s
           fail setup/func/SS: -0.029739 ns (at least 0), enq0_queue[1] to u_enq_sched.u_skid.head_takes_q[21]$_SDFFE_PN0P_/D; 27 of 10288 endpoints miss, by 0.3195 ns in all
   OPEN  clocks       29 of 32 items passed, 887 s
           fail port_skew/func/FF/core_clk: 0.061021 ns (at most 0.05), u_deq_ctrl.u_head.nonempty[19]$_SDFF_PN0_/CLK at 0.3454, mean 0.2844; 9 of 528 port registers over
   SIGNOFF OPEN revati_qm (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Hold (+3.8 ps at FF), the clock slew at the registers, output setup, the static drop (1.74% on VDD
and 1.85% on VSS at 175.5 mW), DRC, LVS, equivalence, crossings, the bench, gate-level simulation,
coverage and mutants passed.

.. list-table:: Top on the gated RTL, sign-off and own checks
   :header-rows: 1

   * - Figure
     - top-30
     - top-38
   * - Setup at SS (sign-off)
     - -68.3 ps, 125 endpoints
     - -29.7 ps, 27 endpoints
   * - Output setup at SS
     - -29.4 ps
     - passed
   * - Hold at FF
     - -5.0 ps
     - +3.8 ps
   * - Port register window
     - 53.9 ps
     - 61.0 ps
   * - Clock slew at the registers, TT
     - 72.2 ps
     - passed
   * - Cell slew
     - 348.8 ps
     - 387.1 ps
   * - Flat timing, setup and hold
     - -96.7 ps, -5.0 ps
     - -68.1 ps, -0.2 ps
   * - Bank port budgets
     - 5 groups
     - 14 pins

Our SLVT share check gave 8.77% and the scan shift simulation passed all 11 chains. Flat timing
fails because the banks are not clocked alike after routing:

.. code-block:: text

     level    clock     registers    mean port regs    mean     min     max   skew  offset
     top      core_clk       4585   466.6       529   473.3   431.6   506.1   74.5
     u_bank0  core_clk       3937   486.6       546   490.7   457.3   506.7   49.4   +24.1
     u_bank1  core_clk       3937   537.4       546   541.5   508.1   557.5   49.4   +74.9

In the top's final timing the bank gates of banks 0 and 2 take 111.8 and 112.9 ps to their bank's
clock pin at SS, and those of banks 1 and 3 171.5 and 171.8 ps, where the tree stage's estimate
had all four pins at 167.8 ps. The routed gate nets of banks 1 and 3 were not looked into. The
late banks also make the port budget check fail on the earliest arrivals at their inputs (down to
-41.2 ps), beside the outside paths from ``mbist_done`` and ``rd_data_valid``. The idle power check
gives the whole design 5.74% of its full-load standard-cell power and the top alone 16.34% (top-30:
6.24% and 17.46%), so the top's own share still misses 15%.
