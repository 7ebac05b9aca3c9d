Upper-layer capacity at the channel mouths (runs top-16 and top-17)
===================================================================

Run top-15 lost its enqueue inputs on the global route: the paths into the skid buffers'
per-queue counts (``head_takes_q``) stood at -6.1 ps on placement wires after the tree and at
-143.6 ps on the first global route, and no repair moved them past -98.7 ps
(``runs/top-read-port.rst``). We took that record's guess, that the count registers sit too far
from the mouth, back once the routes themselves were read.

Run top-16 repeated top-15's global route stage from the same tree database with two changes to
the stage: hold repair on the global route is now a setting (``ROUTE_HOLD_REPAIR``), off at the
top, because each hold buffer there makes the router route its nets again; and the stage writes
the worst paths of its first route before any repair (``reports/grt_first_paths.txt``). That
report showed where the time went:

.. code-block:: text

   input external delay                          450.0   974.4 v
   enq0_queue[2] (in)          57.3 fF  950.1   343.1  1317.5 v
   input59/Y (BUFx12f)                           110.1  1427.6 v
   ... decode
   u_enq_sched.u_skid.head_takes_q[48]/D               1764.8
   slack                                               -341.6

The pin's net carries 57 fF for a pin at (0, 114) and its input buffer at (125, 100) um. Its
guide leaves the pin on M3 down the die's west margin to y = 4.6 um, runs east on M2 along the
south margin under the south-west bank, and climbs the spine's west edge back to the buffer.
28 of the 124 enqueue pin nets took that road. Through the channel's west arm only 131 nets
cross at x = 60 um (87 on M4, 32 on M6, 12 on M2), well below its tracks, so the arm itself was
not full. The crowding is where the arm meets the spine, next to the banks' read ports, and the
global router, holding M4 to M7 at 85% of their tracks (``ROUTE_UPPER_ADJUST = 0.15``), found
no room there in its congestion iterations and routed round the bank. top-16's repair brought
the worst path to -100.0 ps, and the second, fresh route of the repaired placement left setup
at -593.0 ps, which the routing gate stopped.

With the same tree database and the upper layers at 95% (``ROUTE_UPPER_ADJUST = 0.05``) the
global route took 1.5 minutes instead of 15, no enqueue pin net left the channel and the same
pin net carried 26 fF (a global route of that database on its own, outside the flow), and the
worst path before repair was -59.4 ps in the scheduler loop rather than on an enqueue input
(top-17's own first-route report). Run top-17 is top-15's tree database routed with that setting.

.. list-table::
   :header-rows: 1

   * - Figure (SS setup, FF hold)
     - top-15 / top-16 (upper layers at 85%)
     - top-17 (upper layers at 95%)
   * - First global route, worst setup before repair
     - -341.6 ps (enqueue inputs, 28 pin nets round the bank)
     - -59.4 ps (scheduler loop), no pin net round a bank
   * - Global route stage, after repair
     - -100.0 ps, then -593.0 ps on the second route (top-16)
     - -15.6 ps (TNS -187.6 ps), hold -1.1 ps at FF
   * - Global route time
     - about 15 minutes a route
     - 1.5 minutes a route
   * - Detailed route
     - not reached
     - 0 markers after 35 minutes

Routing, ECO and final
----------------------

Detailed routing of top-17 converged from 16,534 markers to none in 35 minutes on 8 threads. The
extraction then read setup far below the global route's estimate, and the two ECO passes
closed most but not all of it:

.. code-block:: text

   pass 1 before  setup slow -52.1 fast 175.6  hold slow -8.1 fast -33.3  slew pins 74  dangling buffers removed 7
   pass 1: cells added, moved or resized: 884, nets rerouted: 2112
   pass 2 before  setup slow -58.3 fast 176.1  hold slow 12.1 fast 0.1  slew pins 4
   pass 2: cells added, moved or resized: 17, nets rerouted: 47
   pass 2 after   setup slow -13.2 fast 173.4  hold slow 12.3 fast 5.0  slew pins 4

Each pass repaired to its own estimate (-11.1 ps and +5.1 ps) and the next extraction read the
repaired paths 47 and 18 ps worse. The final stage agrees with the last extraction: -13.2 ps
setup at SS (TNS -25.6 ps, two endpoints) and +5.0 ps hold at FF, 67,521 cells with fill. Both
endpoints are per-queue counts fed from ``enq3_queue[3]``. Their pin net reads 41 fF routed
against 26 fF on the global route, and the count's decode ends in an AO221 that drives 16.6 fF
of wire to the register 90 um north, 140 ps for those two cells.

Run top-18 took top-17's routed database through the ECO stage again with three passes and a
15 ps setup margin. It came out far worse:

.. code-block:: text

   pass 1: cells added, moved or resized: 1399, nets rerouted: 3247
   pass 2 before  setup slow -203.0 fast 180.6  hold slow 10.9 fast 0.2  slew pins 15
   pass 3 after   setup slow -139.0 fast 182.9  hold slow 10.6 fast 5.2  slew pins 15

Its worst path runs from ``u_deq_ctrl.req_queue_q[4]`` through ``place14027``, a BUFx3 whose
net joins 13 pins over 57 um of the spine and reads 52.8 fF routed, so the NAND2 behind it takes
276.5 ps. The larger margin made the first pass touch 1,399 cells, and the incremental route of
their 3,247 nets sent some of them round the crowded spine. Each pass repairs on the wires as
they were and learns of such detours only from the next extraction. The top keeps two passes at
5 ps, and top-17 stays the layout of record. A third pass at 5 ps, run by hand with the
stage's script on top-17's ECO database, changed five cells and moved setup from -13.2 to
-10.1 ps on its extraction, against +5.1 ps on its own estimate, and slew stayed over the limit
on four pins. The gap between estimate and extraction in that pass came from pin swaps, not
from re-estimated wires: the touched nets kept their extracted networks, but a load pin swapped
into a net has no node in that network, so the repair reads it with no wire delay. On the path
into ``head_takes_q[121]`` one swap read 25.6 ps better on the estimate and 3.1 ps on the next
extraction. With the setup repair resizing first and swapping pins only afterwards, the same pass
reached -8.8 ps. That order has not been run on the first two passes and is not in the stage. The ECO stage needs to judge its repairs on the
rerouted wires before it routes them in detail.

Sign-off of top-17
------------------

The sign-off command ran every check on top-17 with ``--record`` (-j 8, 72 minutes) and ended:

.. code-block:: text

   OPEN  electrical   21 of 25 items passed
           fail slew/func/SS: 4 pins over; worst _35403_/Y 0.3258 ns (at most 0.32), _35405_/Y 0.3213 ns
   OPEN  slack        69 of 72 items passed
           fail setup/func/SS: -0.012773 ns (at least 0), enq3_queue[3] to u_enq_sched.u_skid.head_takes_q[121]$_SDFFE_PN0P_/D; 2 of 10233 endpoints miss
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.5484 % (at most 2), 17.8 mV at u_bank0 (61.236, 176.628)
           fail drop/VSS: 2.7899 % (at most 2), 19.5 mV at u_bank2 (61.236, 58.116)
   FAIL  clocks       28 of 32 items passed
           fail slew/func/TT: 149.36 ps (at most 60), u_enq_sched.g_queue[2].pos_q[7]$_SDFFE_PN0P_/CLK; 76 of 4644 pins over
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL revati_qm (not signed off): 23 passed; failed: rtl, routing, ir, clocks, record; open: slack, electrical

The rtl, routing and record failures were pending rows with nothing left under them: the final
netlist now pairs with the RTL register by register (synthesis keeps the RTL names), the router
left no marker, and this run wrote the top's rows into ``runs/signoff.csv``. Those rows are
gone from ``signoff/pending``. Hold passed at +0.1 ps, and the shift mode's setup passed, so the
scan enable's buffer chains are within the shift period.

The IR drop is the top grid's. The top's own cells see 4.6 mV (0.66%), but each bank draws
about 55 mA, which reaches its M6 straps along M7 straps 10.8 um apart and M8 straps 25 um apart,
fed from M9 every 25 um, and the centre of each bank reads 17.8 mV. The M8/M9 mesh is now
12.5 um, which quarters the drop of those spans (run top-19). The clock slew misses sit below
the queue-row gates. The tree builder left some leaf buffers far from their registers, for
example the one for ten registers of queue 2's tail row at the spine's centre, 70 um from them.
The tree stage now moves a leaf buffer that is more than 30 um from the centre of its
registers onto them before legalisation. On top-17's tree that would move 38 of them (run
top-19).

Own checks on top-17
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Vt share
     - passed, SLVT 9.46% (limit 35%), standard-cell utilisation 37.6%
   * - Idle power ratio (3,179 s)
     - failed: whole design 11.98% (39.03 mW load, 4.67 mW idle), top alone 37.62% (12.20 and
       4.59 mW), each bank 0.31%
   * - Port budgets (235 s)
     - failed: 14 of the bank's groups miss, for example wq_pop needs 715.1 ps against 450 and
       core_rst_n arrives at 592.5 ps against 400
   * - Scan shift of the final netlists (1,446 s)
     - passed: 11 of 11 chains, eight of them through the four banks' final netlists
   * - Flat timing, all four modes at SS and FF (8 sessions, 730 s)
     - failed: setup at SS -47.5 ps (u_mbist_seq.reinit to enq2_ready), hold at FF -39.6 ps
       (enq3_entry[13] into the skid rows), hold at SS -50.8 ps, shift hold at FF -0.5 ps

The flat timing check first stopped in every session on top-17 with ``unsupported object type
Port``. Its list of drivers without parasitics now holds the 27 unread AHB-Lite input ports, and
the check asked for their nets through ``get_nets -of_objects``, which takes no port. A port's
net is now found by its name. That run stopped rather than passed, as a check must.

Flat timing shows why its port paths fail. Its port delays count from the mean register of the
whole chip, and the bank registers now arrive 72.5 ps before the top's at SS (432.8 against
509.8 ps) and 50 ps before at FF. The tree stage balanced the banks' trunk on estimated wires,
where the top registers' mean was 452 ps; on the routed wires it is 505 ps, while the trunk's
delay buffers hardly changed. The sign-off command, which times the banks through their own
timing views, passed hold at +0.1 ps. The trunk has to be balanced against routed latencies.

What was not run
----------------

Run top-19 had not reached its final stage when this record was written, and top-18 was not given to the sign-off command.

Run top-19: mesh at 12.5 um and leaf buffers on their registers
-----------------------------------------------------------------

Run top-19 is top-17's placement flow from the power grid on, with the two fixes that the
sign-off asked for: the M8/M9 mesh at 12.5 um (``PDN_MESH_PITCH``) and the tree stage moving a
leaf buffer that lies more than 30 um from the centre of its registers onto them
(``CTS_LEAF_REACH``, 39 buffers moved). It used the flow of commit fa1924f (two ECO passes at
5 ps), with the route gate still at -150 ps; its global route passed the -30 ps gate of the
current flow as well.

.. list-table::
   :header-rows: 1

   * - Stage (SS setup, FF hold)
     - top-17
     - top-19
   * - After the tree
     - -6.1 ps, +18.1 ps
     - -8.4 ps, +18.6 ps
   * - Global route stage
     - -15.6 ps, -1.1 ps
     - -25.7 ps, +0.4 ps
   * - Routed, first extraction
     - -52.1 ps, -33.3 ps
     - -91.3 ps, -10.2 ps
   * - After ECO pass 1 (next extraction)
     - -58.3 ps, +0.1 ps
     - -1.3 ps, -1.1 ps
   * - Final
     - -13.2 ps, +5.0 ps
     - +0.8 ps, +0.8 ps
   * - Top registers' mean arrival at SS, routed
     - 505.3 ps
     - 491.7 ps
   * - Router markers
     - 0
     - 0

The first extraction of the routed top read worse than top-17's (-91.3 ps), but the ECO's first
pass changed 532 cells instead of 884, and its next extraction agreed with its estimate to
within a few picoseconds. The second pass ended at +0.8 ps setup at SS and +0.8 ps hold at FF,
and the final report agrees. The top's registers now arrive at 491.7 ps at SS on the routed
wires, against 505.3 ps on top-17, since no leaf net crosses the spine any more.

Own checks on top-19 (from the run's own worktree, with bank-5 in each copy):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Vt share
     - passed, SLVT 10.85%
   * - Flat timing, all four modes (8 sessions, 493 s)
     - failed: setup at SS passes at +6.2 ps; hold at FF -25.0 ps (enq3_entry[17] into the skid
       rows, TNS -323.4 ps), hold at SS -9.3 ps, shift hold at FF -0.2 ps; the bank registers
       arrive 45 ps before the top's at SS (72.5 ps on top-17)
   * - Port budgets (2,472 pin checks)
     - failed: 11 of the bank's groups miss (14 on top-17), wq_pop still needs 703.5 ps
       against 450 and core_rst_n arrives at 507.7 ps against 400

The flat timing summary names the register that its port delays count from, and on top-19 that
is a bank SRAM's clock pin, whose arrival the summary prints as ``nan`` because it looks the pin
up among the flops only. The timing itself uses the pin, and the check failed on other grounds,
but the line is a fault of the check and is listed.

The sign-off command ran every check on top-19 with ``--record`` from the run's own worktree
(-j 8, 51 minutes):

.. code-block:: text

   OPEN  electrical   21 of 25 items passed
           fail slew/func/SS: 6 pins over; worst output328/Y 0.325 ns (at most 0.32), _35550_/Y 0.3239 ns (at most 0.32)
   OPEN  slack        65 of 72 items passed
           fail setup/func/SS: -0.002298 ns (at least 0), enq1_queue[0] to u_enq_sched.u_skid.head_takes_q[106]$_SDFFE_PN0P_/D; 2 of 10233 endpoints miss
           fail hold/func/FF: -0.001133 ns (at least 0), enq3_entry[17] to u_enq_sched.u_skid.spare_entry_q[89]$_DFFE_PP_/D; 1 of 10228 endpoints miss
   OPEN  clocks       28 of 32 items passed
           fail slew/func/TT: 86.49 ps (at most 60), u_enq_sched.g_queue[4].pos_q[7]$_SDFFE_PN0P_/CLK; 2 of 4644 pins over
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  levels       0 of 1 items passed
           fail qm_bank: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL revati_qm (not signed off): 23 passed; failed: ir, levels; open: slack, clocks, electrical

The worktree's build folder held no record of the bank's own sign-off run, so the levels check
failed and the power and IR checks took each bank at what its Liberty view states, which is
nothing. The IR check therefore read 0.91% on VDD and 0.99% on VSS for 21.1 mW in all, against
175 mW with the banks on top-17, and its figure says nothing about the mesh. The ``power_mw``
that this run wrote into ``runs/signoff.csv`` (21.06) leaves the banks out for the same reason.
The IR failure itself was the pending row that top-17 had left, with nothing under it in this
run. With the bank's sign-off record linked into the worktree, the power, IR and levels checks were
run again on top-19 (``--only power,ir,levels``, 7 minutes):

.. code-block:: text

   PASS  power        4 of 4 items passed
           note: each qm_bank counts with the 38.46 mW of its own run
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 23 pin shapes on M9; VSS over its 23 pin shapes on M9
   PASS  levels       1 of 1 items passed
   figures: power_mw=174.9

The drop is 12.2 mV (1.74%) on VDD and 12.9 mV (1.85%) on VSS for 175 mW, against 17.8 and
19.5 mV on top-17's 25 um mesh. So the mesh at 12.5 um meets the top's 2%, though with less
margin than the quartered spans promised: the remaining drop is not all in the mesh spans.

Own checks on top-19 also include the scan shift of both final netlists (11 of 11 chains,
933 s) and the idle power ratio (2,220 s), which failed as on top-17: whole design 11.98%
(39.05 mW load, 4.68 mW idle), top alone 37.60% (12.22 and 4.60 mW).
