Bank trunk target and closing ECO (runs top-20 and top-21)
==========================================================

Run top-19 left four kinds of miss: setup and hold within a few picoseconds of zero at the
sign-off, six drivers a few picoseconds over the 320 ps slew limit, two register clock pins over
the 60 ps clock slew limit at TT, and, in flat timing, bank registers that arrived 45.1 ps
before the top's at SS (442.6 against 491.7 ps), which failed hold from the enqueue inputs at FF
by 25.0 ps. Run top-20 starts from top-19's placement with a new target for the bank trunk and
a closing ECO stage after the two repair passes.

Bank trunk target
-----------------

The tree stage balances the bank trunk on estimated wires: the bank registers' arrival is the
clock pin's arrival plus the bank's own mean latency from its final report. On top-19 that
estimate put the banks 6.2 ps after the top mean, and the routed top put them 45.1 ps before it:
the top mean grew from 452.6 to 491.7 ps on the routes while the bank registers came at 442.6
instead of 458.8 ps. The trunk now aims the banks 45 ps after the top mean on the estimate
(``CTS_TRUNK_OFFSET``). The tree stage of top-20 reported:

.. code-block:: text

   bank registers against the top mean at the slow corner: +129.0 ps, target +45.0 ps
   delay buffer 1: bank registers against the top mean +103.6 ps
   delay buffer 3: bank registers against the top mean +55.3 ps

Each delay buffer moves the top registers by about 24 ps at SS, so the trunk stops within 12 ps
of its target. Flat timing of routed top-20 (8 sessions, 612 s) then read:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-19
     - top-20
   * - Bank registers against the top mean, SS
     - -45.1 ps
     - +24.1 ps
   * - Bank registers against the top mean, FF
     - -27.1 ps
     - +3.4 ps
   * - Flat setup at SS (func, capture, mbist)
     - +6.2 ps
     - -25.1 ps (enq1_valid into the skid rows, TNS -259.8 ps)
   * - Flat hold at FF
     - -25.0 ps (enqueue entry bits into the skid rows)
     - +5.1 ps

The banks now arrive late at SS and on time at FF. The routed top mean grew less on top-20
(403.3 to 423.4 ps) than on top-19, because the trunk placed three delay buffers ahead of the
register tree instead of five. Flat timing counts the port delays from the chip's mean register,
which lies inside a bank (u_bank1's after_tail_q[2][3] at 438.8 ps), so the enqueue inputs into
the top's skid rows, clocked at about 423 ps, lose the banks' 24 ps at SS. The target and the
trunk's step both need to be finer, with the banks between the top mean and about 10 ps after it
at both corners.

Closing ECO stage
-----------------

The two repair passes of the ECO stage time the nets of the cells they change without wires
(EST-0027 in every pass, because the session's parasitics are the SPEF and no estimate), and
only the next extraction shows what the routes did. The closing stage (``close.tcl``) works from
the extraction of the ECO result and keeps its changes few and local, in steps that are each
routed and extracted before the next one reads them:

1. clock: register clock pins over 62 ps of slew at SS (about 57 ps at TT) get a leaf buffer of
   their own beside them, fed from their leaf buffer's input, and drivers of cell pins over
   300 ps take the next size that the annotated net reads under that limit;
2. timing: setup by sizing only, then a clock buffer on a register still short of the 8 ps margin
   where its own paths and its hold leave room for the buffer's delay, then hold to 8 ps.

The stage was first run by hand on top-19's ECO database. The first version grouped the
registers of a leaf by their distance from the buffer and treated the bank root gates as leaves.
It moved the far registers of four queue rows onto a buffer placed between two groups, which
left their clock pins at up to 116 ps of slew at SS, and setup ended at -21.5 ps. The stage now
moves exactly the registers over the limit and leaves every clock driver that is not a leaf
buffer alone:

.. list-table::
   :header-rows: 1

   * - top-19's ECO database
     - before
     - after the clock step
     - after the timing step
   * - Setup at SS
     - +0.8 ps
     - -12.8 ps
     - +2.3 ps
   * - Hold at FF
     - +0.8 ps
     - -22.2 ps
     - +2.6 ps
   * - Cell pins over 300 ps at SS
     - 18
     - 1
     - 1
   * - Register clock pins over 62 ps at SS
     - 19 (and the 4 bank clock pins)
     - 2
     - 2

The clock buffers for short endpoints first never acted: ``find_timing_paths -to`` returns one
path for each path group, and the first of them (+310 ps) was not the worst (+3.4 ps). With the
worst over all groups, one of the three endpoints under the margin took a clock buffer and two
were left because their own paths had under 25 ps.

On top-20 the repair passes ended at +3.6 ps setup and -22.6 ps hold at FF (enqueue entry bits
into the skid rows). The closing stage's clock step split five leaves and resized 20 drivers.
Its timing step first stopped at the end of the incremental global route (``GRT-0116``) after 59
hold buffers near the west mouth; it now lets the detailed router resolve that overflow, and
that step was run again by hand with the stage's script of commit 0b85768:

.. code-block:: text

   clock before  setup slow 3.6 fast 195.9  hold slow -21.8 fast -22.6  cell pins over 300 ps 20, clock pins over 62 ps 17
   clock: leaves split 5, moved 0; slew drivers resized 20
   timing before  setup slow -7.8 fast 195.5  hold slow -21.0 fast -22.1  cell pins over 300 ps 1, clock pins over 62 ps 4
   timing after   setup slow 8.3 fast 195.5  hold slow 7.8 fast 0.0  cell pins over 300 ps 1, clock pins over 62 ps 4

The four clock pins left over 62 ps are the banks' clock pins, which the root gates drive.

Sign-off of top-20
------------------

The sign-off command ran every check on top-20 with ``--record`` (-j 8):

.. code-block:: text

   FAIL  electrical   25 of 26 items passed
           fail pending/*: nothing fails under the pending row revati_qm:electrical: remove the row
   OPEN  slack        69 of 72 items passed
           fail setup/func/SS: -0.00694 ns (at least 0), enq1_valid to u_enq_sched.u_skid.spare_entry_q[16]$_DFFE_PP_/D; 2 of 10233 endpoints miss
   FAIL  clocks       32 of 33 items passed
           fail pending/*: nothing fails under the pending row revati_qm:clocks: remove the row
   PASS  ir           2 of 2 items passed (1.74% on VDD, 1.85% on VSS, 174.9 mW)
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL revati_qm (not signed off): 26 passed; failed: clocks, electrical; open: slack

Clock slew at the registers and the slew limit now pass at every corner and mode, so their
pending rows are gone, and hold passes in every mode. Setup misses on two enqueue inputs:

.. code-block:: text

   input external delay                             450.0    899.6 v
   enq1_valid (in)                       33.1 fF             978.7 v
   ... decode, place9642 (BUFx12f, 22 loads)                1241.2 v
   _40684_/Y (AO21x1)                                       1333.9 ^
   hold19429/Y (BUFx2, a hold buffer of the closing stage)  1372.2 ^
   u_enq_sched.u_skid.spare_entry_q[16]/D                   1372.2
   slack                                                      -6.9

The flow's final report read this endpoint at +32.8 ps and its worst at +8.3 ps. The SDC counts
the port delays from the register nearest the mean clock arrival, which ``at_mean_arrival``
picks when the SDC is read. The ECO, closing and final stages read the SDC before the SPEF, so
the pick was made on timing without wires: on top-20's final database the flow counted from
``u_regfile.g_limit[16].limit_q[0]``, at 384.2 ps at SS and 247.2 ps at FF against means of
423.4 and 267.8 ps, while the sign-off, which reads one corner with its parasitics, counted from
``u_enq_sched.good_q[12][1]`` at 423.4 ps. Every input path therefore read 39 ps too well for
setup and 20 ps too badly for hold in the flow, which is why the ECO passes and the closing stage
put hold buffers on the enqueue entry paths into the skid rows that the sign-off did not need,
and one of them now sits on this setup path. On top-19 the same order cost 3.1 ps of setup.

Commit aee4f33 reads the SDC after the parasitics in the ECO, closing and final stages. It has
not yet been run through the ECO stage. Run top-21 is top-20's ECO database taken through the
closing and final stages of that commit by hand:

.. code-block:: text

   clock before   setup slow -9.3 fast 174.2  hold slow 15.5 fast -3.9  cell pins over 300 ps 20, clock pins over 62 ps 17
   clock after    setup slow -10.4 fast 173.8  hold slow -8.5 fast -7.2  cell pins over 300 ps 1, clock pins over 62 ps 4
   timing after   setup slow -9.5 fast 182.8  hold slow 31.4 fast 7.7  cell pins over 300 ps 1, clock pins over 62 ps 4

With the reference read on the extracted wires, top-20's ECO database reads -9.3 ps of setup and
-3.9 ps of hold instead of +3.6 and -22.6 ps, close to what the sign-off found. The timing step
fixed hold, but setup stayed at -9.5 ps, and its summary counted no endpoint under the margin
after sizing, which does not agree with that figure and is not yet understood. Its final stage
and a timing sign-off were still running when the machine that held them was replaced, so their
results were never read, and top-21 has no sign-off figure. The ECO stage itself has not been run
with the corrected order on top-20.

Own checks on top-20
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - top-20
     - top-19
   * - Flat timing, setup at SS / hold at FF
     - -25.1 ps / +5.1 ps (FAIL)
     - +6.2 ps / -25.0 ps (FAIL)
   * - Port budgets of the bank against the top's paths
     - 6 groups miss (FAIL)
     - 11 groups miss (FAIL)
   * - Idle to full-load power, whole design / top alone
     - 11.97% / 37.46% (FAIL on the top)
     - 11.98% / 37.60% (FAIL on the top)
   * - Scan shift, 11 chains through both final netlists
     - 11 of 11 pass
     - 11 of 11 pass
   * - SLVT share of the top's cells
     - 9.42%
     - 10.85%

Not run on top-20: the four-state reset simulation (RTL only, unchanged since freeze) and the
bank's own checks (bank-5 is unchanged).
