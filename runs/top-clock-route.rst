Top level: clock tree, routing and the full build
=================================================

The first designed tree of the top (run top-cts-1) balanced the bank trunk but left 3,727
failing endpoints at SS, and its timing repair was stopped after 28 minutes. We rebuilt that
tree on the same placement with the repair held back and read the worst paths first.

Causes
------

Most of the failing endpoints were test-mode paths from the reset pins. With ``scan_en`` and
``test_mode`` free in the flow, ``core_rst_n`` reaches every register through the reset
synchronizer's bypass. Its input delay was given against ``at_mean_arrival``, so once the tree
was built it counted from the reference register's arrival (578 ps), and the ``set_max_delay
1000 -ignore_clock_latency`` bound then left about 400 ps for a path that crosses the die. The
pins now take their input delay against the clock alone, with no reference register, so the
1 ns bound covers the path from the pin and nothing of the tree, as it did at placement.

The other four failures were the bank root gate enables, from -200 to -560 ps. The root gate's
clock arrives a bank insertion delay (298 ps at SS) ahead of the registers that compute its
enable, so the enable has only about 450 ps. The worst of them came through the whole reset tree,
because the synchronized reset was a direct term of the enable, and ICGx1 took 139 ps with a
257 ps edge into the bank's clock pin. The reset term left the enable in commit 7c7f45a: the
reset sets the gate's hold register, so the gate is open from the second reset cycle, and a reset
lasts at least three cycles (interface specification, Resets). The root gates are now ICGx4.

.. code-block:: text

   top-cts-1, before repair, func at SS (enable paths)
   u_core_rst_sync.stage2_q -> reset tree (7 buffers) -> OR5 OR4 OR3 -> g_bank[0] ICG/ENA   -438.1 ps
   u_enq_sched.u_credit.send_q -> NOR2 OR5 OR5 NOR2 AND5 AND3 INV -> g_bank[1] ICG/ENA    -201.6 ps
   alloc_busy[2] -> 2 buffers -> AND5 AND4 AND5 AND3 INV -> g_bank[2] ICG/ENA             -276.6 ps

A trial on the old placement with these fixes, and with the reset term still in the netlist,
took the enables to about -43 ps within 150 iterations of repair. The repair of all endpoints
then spent 25 minutes on total slack without moving the worst path, so the tree stage now
repairs the worst fifth of the failing endpoints (``CTS_REPAIR_TNS``) and global route repairs
again.

What remains after the tree is the input side of the enqueue scheduler (``enqN_*`` into
``head_takes``, about -40 ps). The port registers there sit within 12 ps of the mean arrival
(454 to 479 ps against a mean of 466 ps at SS), so this is not skew. It is the 5% clock derate
over a 470 ps tree: the input delay counts from the reference register's late arrival and the
capture register takes its early one, which costs about 70 ps that the placement, with ideal
clocks, did not see.

Full build
----------

Both levels were built from a clean checkout in one build folder with the flow's own make
targets. The bank's clean rebuild gave exactly the figures and views of run bank-3 (setup
+13.6 ps at SS, hold +14.2 ps at FF after extraction; the four views are byte-identical), so the
bank-3 sign-off record still describes it.

Global route
------------

The first global route of run top-8 overflowed by one or two vertical tracks in three gcells at
the spine's east edge (x 161 to 164 um, y 108 um), where bank read and write data leave the spine
for the channel mouth. With the upper layers at an adjustment of 0.15 instead of 0.20 the second
global route had no overflow. Its repair then found the routed wires far slower than the
placement estimate. repair_design inserted 640 buffers in 196 nets for 232 slew violations, and
the worst setup paths ran into the bank input pins (``rd_row``, ``mbist_sel``, ``mbist_start``)
at -487 ps. The repair had reached -165 ps when the incremental global route stopped the run:

.. code-block:: text

   [INFO RSZ-0034] Found 232 slew violations.
   [INFO RSZ-0038] Inserted 640 buffers in 196 nets.
   [INFO RSZ-0094] Found 558 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 111 out of 558 (20.00%) violating endpoints...
         16* | ... | -486.607 |   -43835.0 | ... | u_bank0/rd_row[0]
         81* | ... | -202.626 |   -41672.0 | ... | nonempty[21]
        116* | ... | -165.207 |   -41258.2 | ... | u_enq_sched.head_takes[90]/D
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (161, 0) usage=65535 limit=3400

A separate global route of the same database, read without repair, shows why the routed wires
are so much slower. The row address and the MBIST start go to all four banks from one driver
each, so one net spans the die from the spine into every quadrant, and its routed length is far
beyond the placement estimate that the tree stage repaired against:

.. code-block:: text

   global route of top-8's clock-tree database, before repair, func at SS
   u_deq_ctrl.issue_row[1] -> INVx2 (4 loads, 188.9 fF, slew 1251 ps) -> u_bank0/rd_row[1]
       arrival 2687.4 ps, required 1040.8 ps, slack -1646.6 ps
   bank_mbist_start -> INVx3 -> BUFx2 -> BUFx3 (4 loads, 140.7 fF) -> u_bank3/mbist_start
       slack -512.5 ps
   worst slack -1646.6 ps, total -103,743.6 ps

The fix is a driver for each bank, placed by its pins, for every net that fans out to all four
banks (a split in the netlist or a repair by load), and a wire estimate at placement that matches
the layers these nets take.

The usage of 65535 on an edge at the die's south boundary is an unsigned count that went below
zero, so this is a fault of the incremental router rather than real demand. The top is therefore
not routed in this session. The next run repairs on the global route's parasitics without
incremental routing and routes globally once more afterwards, and the spine, at 87% utilisation
after the tree, needs more room for the buffers that the routed wires call for.
