Top level through placement
===========================

The top level was taken through floorplan, power grid, global placement, scan stitching and
placement seven times, with the routed bank's views (run bank-2) standing in for the four bank
instances. Runs 1 to 5 used the RTL of commit 5095403 and runs 6 and 7 that of commit eaa65c0.
Every run was timed at SS with estimated wire parasitics, 5% derates, 30 ps setup uncertainty and
the 10% derate on the typical-only SRAM views.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global placement WNS / TNS (ps)
     - Placed WNS / TNS (ps)
     - Outcome
   * - 1
     - first floorplan
     - -550 / -612,914
     - stopped at -179
     - scheduler logic spread into the west channel, out to about 64 um from the spine
   * - 2
     - placement blockages over the channel, SLVT allowed, density 0.70
     - none
     - none
     - legalisation failed on 183 port buffers left in the blocked channel
   * - 3
     - 5 um open strip at each channel mouth
     - none
     - none
     - legalisation failed on 67 cells
   * - 4
     - larger displacement limit in global placement's legalisation
     - -478 / -431,196
     - repair reached -78
     - legalisation after repair failed on buffers in the channel
   * - 5
     - the same limit after repair
     - none
     - none
     - taps inside the blockages failed the placement check
   * - 6
     - RTL eaa65c0 (shorter enqueue loop), channel rows cut instead of blocked
     - -242 / -72,546
     - -120.6 / -3,115
     - response and bitmap outputs failed, cells moved up to 126 um
   * - 7
     - no rows in the channel arms at all
     - -221.6 / -62,627
     - +1.3 / 0
     - met, no slew or capacitance violations

Run 1's worst path showed two faults at once. The enqueue scheduler's loop was 24 cells deep on
the unplaced netlist (credit flags computed from last cycle's sends, a chain of AND5 gates over
the 32 queues, and go fanning out to about a thousand flops), and the placer spread that logic
into the horizontal channel because the channel had rows. The RTL fix in commit eaa65c0 took the
loop from 928 ps to 693 ps unplaced. The channel fix was to leave the channel arms without rows,
so that the channel is plain wiring and every top-level cell sits in the spine.

.. code-block:: text

   run 1, before repair
   u_enq_sched.u_credit.g_column[8].sent_q[0] -> AND3 AO21 AO21 OA211 (bank open) -> 4 buffers
     -> AO33 OR2 AO21 (queue checks) -> AND5 AND4 AND5 AND5 AND3 (go) -> 4 buffers -> OAI22
     -> u_enq_sched.tail_pos_q[0][3]/D      arrival 1414.3 ps, required 929.2 ps, slack -485.1 ps

   run 7, placed
   worst: u_enq_sched.u_credit.send_q -> credit adder, bank-open select, 5 buffers, 5 gates
     -> u_enq_sched.good_q[0][47]/D          slack +1.3 ps
   enq1_queue[4] (450 ps input delay) -> u_enq_sched.head_takes[32]/D   slack +1.6 ps

Run 7 has 38,639 cells at 87% of the spine, LVT 33.0%, RVT 64.8% and SLVT 2.2%. The die is
284.7 by 231.1 um (1.232:1), the spine 43.9 um wide and the channel 11.9 um. The known risks of
the plan all pass at placement: the page-table write data (+224 ps), the crossbar to the banks
(+361 ps), the bank return to the response register (+445 ps), and the ready outputs (+20 and
+26 ps).

The margin on the loop is about 1 ps, so the clock tree will take it away unless the next run
keeps a setup margin during repair. A first clock-tree attempt was stopped: it left 635 ps of
skew between the crossbar registers and the bank clock gates, because the gated bank branches
and the MBIST engine's gate were not balanced against the register tree. The clock tree, routing,
GDS and views of the top are the next work.

These runs used one addition to the top's func constraints, zero input delays on the two reset
pins, because OpenSTA's check_setup counts the synchronizers' first stages as unconstrained
without a launch clock. The committed constraints now carry it.

A first designed clock tree of the top (run top-cts-1, on top-7's placement) takes the four bank
root gates off the register tree, moves each beside its bank's clock pin at the spine centre and
drives them from a trunk of their own, with delay buffers on the early side until the bank
registers (gate arrival plus the bank's own insertion delay of 299 ps at SS) meet the top
registers' mean arrival. The tree balanced to -5.4 ps at SS after 8 delay buffers (from
+216.6 ps), and the crossbar registers' latency fell from 775 ps to 598 ps. Timing repair after
the tree then started on 3,727 failing endpoints at SS and had not finished after 28 minutes, so
the run was stopped with no timing figures. The cause of those failures, the balance at FF and
the routing of the top are the next work.
