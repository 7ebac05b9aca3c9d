Runs
====

One row per run that reached a layout stage. Slack is in ps at the slow corner (setup) and the
fast corner (hold), after extraction where the stage is final. Area is the standard-cell area
without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - Router markers
     - Cell area
     - Record
   * - bank-1
     - qm_bank
     - RTL of 15:23 (before 6aeb016)
     - final
     - +5.7
     - 0
     - -5.7
     - 0
     - 4
     -
     - superseded by bank-2
   * - bank-2
     - qm_bank
     - 836e957
     - final, GDS, views
     - +16.3
     - 0
     - +11.4
     - 0
     - 0
     - 4,234 um2
     - bank-first-signoff
   * - bank-3
     - qm_bank
     - d3526e0
     - final, GDS, views
     - +13.6
     - 0
     - +13.9
     - 0
     - 0
     - 4,228 um2
     - bank-first-signoff
   * - top-1
     - revati_qm
     - 5095403
     - placed
     - -179 (stopped)
     - -
     - not timed
     - not routed
     - not routed
     -
     - top-placement
   * - top-6
     - revati_qm
     - eaa65c0
     - placed
     - -120.6
     - -3,115
     - not timed
     - not routed
     - not routed
     -
     - top-placement
   * - top-7
     - revati_qm
     - eaa65c0
     - placed
     - +1.3
     - 0
     - not timed
     - not routed
     - not routed
     -
     - top-placement
   * - bank-4
     - qm_bank
     - 904b7ae (RTL of 7c7f45a)
     - final, GDS, views; SIGNOFF PASS
     - +13.6
     - 0
     - +13.9
     - 0
     - 0
     - 4,228 um2
     - bank-signoff
   * - top-8
     - revati_qm
     - 7c7f45a
     - clock tree; global route without overflow at the second try, stopped in repair (GRT-0229)
     - -39.7 after the tree, -487 on routed estimates before repair
     - -1,040 after the tree
     - +17.8 after the tree (estimated)
     - 4 in 3 gcells, then 0
     - not routed
     -
     - top-clock-route
   * - top-9
     - revati_qm
     - 7c7f45a (top-8's tree)
     - global route of top-8's tree again, stopped in repair (GRT-0229, same edge)
     - -1,399 on routed estimates before repair, -165 when stopped
     - -
     - -
     - 0
     - not routed
     -
     - top-route
   * - top-10
     - revati_qm
     - bbbbdfe
     - clock tree
     - -128.1 after the tree (root gate enables)
     - -309.4 after the tree
     - +17.3 after the tree (estimated)
     - -
     - not routed
     -
     - top-route
   * - top-11
     - revati_qm
     - f3485e5
     - clock tree; global route without overflow and its repair (hold to 20 ps took 50 minutes); superseded by top-11b
     - +4.8 after the tree, -61.0 on routed estimates after repair
     - 0 after the tree, -895 after repair
     - +18.2 after the tree (estimated)
     - 0
     - not routed
     -
     - top-route
   * - top-11b
     - revati_qm
     - f3485e5 (top-11's tree)
     - final, GDS, sign-off run (stages after global route run outside make, route gate at -80 ps)
     - -37.9
     - -173.4
     - -3.1
     - 0
     - 1
     - 5,577 um2
     - top-route, top-signoff
   * - top-12
     - revati_qm
     - 5d94d3a
     - clock tree (queue-row gates); stopped in global route
     - -23.7 after the tree (a tail row gate's enable)
     - -117.8 after the tree
     - +17.1 after the tree (estimated)
     - -
     - not routed
     -
     - top-gated
   * - top-13
     - revati_qm
     - a1fecda
     - stopped during its clock tree (register names kept; same enables as top-12)
     - -
     - -
     - -
     - -
     - not routed
     -
     - top-gated
   * - top-14
     - revati_qm
     - 1687da3
     - clock tree; global route (repair at -133.6 ps); fresh global route at -462.3 ps; routing
       stopped when the machine was replaced
     - -9.8 after the tree
     - -52.6 after the tree
     - -6.3 after the tree (estimated)
     - 0
     - not routed
     -
     - top-gated
   * - bank-5
     - qm_bank
     - 3db3987 (RTL of 1687da3)
     - final, GDS, views; SIGNOFF PASS
     - +5.8
     - 0
     - +5.1
     - 0
     - 0
     - 4,213 um2
     - bank-signoff
   * - top-15
     - revati_qm
     - 1687da3 (flow of 3db3987 to a344d82)
     - clock tree; global route stopped twice (setup repair held at -98.7 ps; hold repair over
       85 minutes)
     - -6.1 after the tree
     - -11.6 after the tree
     - +18.1 after the tree (estimated)
     - -
     - not routed
     - 4,601 um2 at synthesis
     - top-read-port
   * - top-16
     - revati_qm
     - 1687da3 (flow of aba1a6d, top-15's tree database)
     - global route; the route gate stopped it at -593.0 ps after the second route
     - -100.0 after repair on the first route
     - -
     - -
     - 0
     - not routed
     -
     - top-mouth-capacity
   * - top-17
     - revati_qm
     - 1687da3 (flow of 2ad4dbc, top-15's tree database)
     - final, GDS; sign-off run with --record (SIGNOFF FAIL, 23 checks passed)
     - -13.2
     - -25.6
     - +5.0
     - 0
     - 0
     - 5,857 um2
     - top-mouth-capacity
   * - top-18
     - revati_qm
     - 1687da3 (flow of 78c5af2, top-17's routed database)
     - final, GDS (ECO stage again, three passes at a 15 ps margin); not signed off
     - -139.0
     - -4,219.7
     - +5.2
     - 0
     - 0
     -
     - top-mouth-capacity
   * - top-19
     - revati_qm
     - 1687da3 (flow of fa1924f from the power grid on; route gate -150 ps)
     - final, GDS; sign-off run with --record (SIGNOFF FAIL, 23 checks passed)
     - +0.8
     - 0
     - +0.8
     - 0
     - 0
     - 5,846 um2
     - top-mouth-capacity
   * - top-20
     - revati_qm
     - 1687da3 (flow of 0b85768 from the tree stage, top-19's placement; bank trunk 45 ps after the top mean; closing ECO stage)
     - final, GDS; sign-off run with --record
     - +8.3 (flow), -6.9 (sign-off)
     - 0 (flow), -9.6 (sign-off)
     - 0.0 (flow), passed (sign-off)
     - 0
     - 0
     - 5,873 um2
     - top-close
   * - bank-6
     - qm_bank
     - 4c76ab2 (RTL of 1687da3; rebuild from a clean build folder)
     - final, GDS, views; SIGNOFF PASS
     - +5.8
     - 0
     - +5.1
     - 0
     - 0
     - 4,213 um2
     - top-rebuild
   * - top-22
     - revati_qm
     - 4c76ab2 (RTL of 1687da3; rebuild from synthesis with bank-6)
     - final, GDS; sign-off run with --record (SIGNOFF FAIL, 27 checks passed)
     - +4.8 (flow), passed (sign-off)
     - 0
     - +6.4 (flow), passed (sign-off)
     - 0
     - 0
     -
     - top-rebuild
   * - top-23
     - revati_qm
     - 4c76ab2 (top-22's ECO database, closing setup margin 20 ps)
     - final, GDS (dropped)
     - +0.4 (flow)
     - 0
     - +3.7 (flow)
     - 0
     - 0
     -
     - top-rebuild
   * - top-24
     - revati_qm
     - cfeb34b (top-22's ECO database through the new closing stage)
     - final, GDS; SIGNOFF PASS (sign-off at 26a9e2d)
     - +4.8 (flow), +3.1 (sign-off)
     - 0
     - +8.0 (flow), +8.0 (sign-off)
     - 0
     - 0
     - 5,860 um2
     - top-rebuild
   * - top-25
     - revati_qm
     - 62868e1 (top-22's routed database through the ECO, closing and final stages with input margins)
     - final, GDS; SIGNOFF PASS; flat timing passes
     - +8.8 (flow), +8.8 (sign-off)
     - 0
     - +6.1 (flow), +6.1 (sign-off)
     - 0
     - 0
     - 5,865 um2
     - top-rebuild
   * - bank-7
     - qm_bank
     - 0b46d5f (RTL of 1687da3, constraints of 2184bd5; rebuild from a clean build folder)
     - final, GDS, views; SIGNOFF PASS
     - +5.0
     - 0
     - +5.6
     - 0
     - 0
     - 4,213 um2
     - top-idle-gates
   * - top-26
     - revati_qm
     - a262fa5 (gated top, bank-7)
     - global route (stopped at the routing gate)
     - -558.9
     - -109,786
     - -41.3 (SS), -78.5 (FF)
     - 0
     - not routed
     -
     - top-idle-gates
   * - top-27
     - revati_qm
     - a262fa5 with the leaf balance (top-26's placement)
     - clock tree (stopped)
     - -
     - -
     - -
     - not routed
     - not routed
     -
     - top-idle-gates
   * - top-28
     - revati_qm
     - 0eb505a (top-26's placement, leaf balance, west input buffers at the mouth)
     - global route (OpenROAD aborted in its setup repair)
     - -16.2 (tree stage)
     - -289 (tree stage)
     - +19.2 (SS), +17.8 (FF) (tree stage)
     - not routed
     - not routed
     -
     - top-idle-gates
   * - top-29
     - revati_qm
     - b30e518 (flow of 0eb505a, routing gate -60 ps, one ECO pass; bank-7)
     - ECO pass 1; the closing stage was cut off with the session, unfinished
     - -81.2 (ECO, extracted)
     - -
     - +7.1 (SS), -5.0 (FF) (ECO, extracted)
     - 0
     - 0
     -
     - top-idle-gates
   * - top-30
     - revati_qm
     - b30e518 (top-29's ECO database through the final stage, closing stage off; measurement only)
     - final and GDS; sign-off command (fails slack, clocks, electrical, levels, record), port budget, scan, Vt and flat timing checks
     - -69.5
     - -2,547
     - -5.0 (FF)
     - 0
     - 0
     - 6,097 um2
     - top-idle-gates, top-balance-target
   * - top-31
     - revati_qm
     - b30e518 (flow of 01488ad: one balance target, input registers 35 ps later; bank-7)
     - global route; stopped at the routing gate (-30 ps)
     - -60.2 (global route)
     - -477.0
     - -30.0 (FF, global route)
     - 0
     - -
     - -
     - top-balance-target
   * - top-32
     - revati_qm
     - b30e518 (flow of ff88d84: placement port margins, chains checked after legalisation, banks at the top mean; bank-7)
     - global route (the run was started for judgement at the global route)
     - -36.5 (global route)
     - -852.3
     - -54.3 (FF, global route)
     - 0
     - -
     - -
     - top-balance-target
   * - top-33
     - revati_qm
     - b30e518 (flow of a2a82c8: input registers on chains of their own; top-32's placement; bank-7)
     - global route; stopped at the routing gate (-30 ps)
     - -41.5 (global route)
     - -454.7
     - -30.8 (FF, global route)
     - 0
     - -
     - -
     - top-balance-target
   * - top-34
     - revati_qm
     - b30e518 (flow of 539c7e7: the tree builder's latency buffers removed; top-32's placement; bank-7)
     - global route; stopped at the routing gate (-30 ps)
     - -34.9 (global route)
     - -1,405.1
     - -4.5 (FF, global route)
     - 0
     - -
     - -
     - top-balance-target
   * - top-35
     - revati_qm
     - b30e518 (top-34's global route, flow of 539c7e7, routing gate -40 ps on the command line; measurement only)
     - closing stage, two clock steps; stopped before its timing step
     - -104.6 (closing stage, extracted)
     - -
     - +3.7 (FF, extracted)
     - 0
     - 15
     - -
     - top-port-island
   * - top-36
     - revati_qm
     - b30e518 (flow of a6ef7df: enqueue pin buffers on the west island, no input lag; bank-7)
     - global route (judged there)
     - -55.5 (global route)
     - -2,280.6
     - -4.0 (FF, global route)
     - 0
     - -
     - -
     - top-port-island
   * - top-37
     - revati_qm
     - b30e518 (flow of 19158fb: top-36's tree, global route by resistance; bank-7)
     - closing stage, two clock steps; the timing step stopped in legalisation (DPL-0036)
     - -62.8 (closing stage, extracted; global route -7.5)
     - -
     - -19.7 (FF, extracted)
     - 0
     - 14
     - -
     - top-port-island
   * - bank-8
     - qm_bank
     - 17b0784 (RTL of 1687da3, constraints of 2184bd5; new machine, empty build folder)
     - final, GDS, views; SIGNOFF PASS
     - +5.0
     - 0
     - +5.6
     - 0
     - 0
     - 4,213 um2
     - top-leaf-balance
   * - top-38
     - revati_qm
     - b30e518 (top-37's flow to the ECO pass; closing stage of c2f10eb and 455fca4: leaf balance on extracted routes, arm buffers, one clock step, timing step, legalise step; final stage of d8800f6; bank-8)
     - final, GDS; sign-off run
     - -30.0 (final stage, extracted; closing stage -45.0)
     - -326.9
     - +3.8 (FF, final stage)
     - 0
     - 0
     - -
     - top-leaf-balance
   * - bank-9
     - qm_bank
     - 17b0784 (RTL of 1687da3, constraints of 2184bd5; empty build folder)
     - final, GDS, views; SIGNOFF PASS (again at eff302f)
     - +5.0
     - 0
     - +5.6
     - 0
     - 0
     - 4,213 um2
     - top-bridge-repair
   * - top-39
     - revati_qm
     - fad3a93 (limit repair only; probe in its own build folder)
     - tree; global route stopped (GRT-0183 in repair_design)
     - -
     - -
     - -
     - -
     - -
     - -
     - top-bridge-repair
   * - top-40
     - revati_qm
     - 0ad74e9 (bridge and limit repairs; flow of df6d75b; bank-9)
     - final, GDS; sign-off run (FAIL: stale bank record)
     - -43.8
     - -183.5
     - -39.6 (FF)
     - 0
     - 0
     - 6,068 um2
     - top-bridge-repair
   * - top-41
     - revati_qm
     - 0ad74e9 (top-40 to its ECO pass; closing stage of eff302f)
     - final, GDS; SIGNOFF OPEN
     - -13.1 (sign-off)
     - -117.4
     - +5.9 (FF)
     - 0
     - 0
     - 6,068 um2
     - top-bridge-repair
   * - top-41b
     - revati_qm
     - 0ad74e9 (top-40 to its ECO pass; closing stage of 31a49b4)
     - final, GDS; SIGNOFF OPEN
     - -8.9 (sign-off)
     - -61.7
     - +7.5 (FF)
     - 0
     - 0
     - 6,069 um2
     - top-bridge-repair
   * - top-41c
     - revati_qm
     - 0ad74e9 (as top-41b, with a split of long data nets in the clock step, not kept)
     - final
     - -7.9
     - -43.8
     - -3.4 (SS)
     - 0
     - 0
     - -
     - top-bridge-repair
   * - top-42
     - revati_qm
     - 0ad74e9 (top-40's placement; tree stage and flow of c06865c)
     - final, GDS; SIGNOFF OPEN (first run FAIL on a stale pending row)
     - -14.2 (sign-off)
     - -127.7
     - +8.1 (FF)
     - 0
     - 0
     - 6,028 um2
     - top-bridge-repair
   * - top-42b
     - revati_qm
     - 0ad74e9 (top-42 to its ECO pass; closing stage of 529a265)
     - final, GDS; sign-off run
     - -7.1 (sign-off)
     - -32.3
     - +8.0 (FF)
     - 0
     - 0
     - 6,029 um2
     - top-bridge-repair
   * - top-43
     - revati_qm
     - 0ad74e9 (top-42 to its ECO pass; closing stage of 8efd31f with the flavour step)
     - final, GDS, hand-off views; sign-off run
     - +8.4 (sign-off)
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 6,029 um2
     - top-flavour-close
   * - top-44
     - revati_qm
     - 0ad74e9 (top-42 to its ECO pass; closing stage of d22108b with the budget step)
     - final, GDS, hand-off views; SIGNOFF OPEN (size)
     - +8.4 (sign-off)
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 6,029 um2
     - top-budget-close
