# Revati-QM

Revati-QM is the cell-pointer queue manager of one egress pipe in a switch traffic manager. It keeps
32 queues (8 egress ports by 4 classes) of 24-bit cell pointers in four banks of SRAM, takes up to
four entries a cycle on four enqueue ports, and returns up to four entries of one queue a cycle to
the egress scheduler, with SEC-DED on every entry, memory BIST and full scan. It is built in ASAP7
for 1.0 GHz as four copies of one hardened bank partition (`qm_bank`, eight 256x32 SRAMs each)
and a top level (`revati_qm`, two 128x64 page-table SRAMs), 34 macros in all.

![Routed top level](runs/top-route.png)

The routed top level (run top-19): the four banks in a 2x2 array around the spine, which holds
every top-level cell and the two page-table macros, with the plain horizontal channel between
the north and south pairs. The placement of run top-15 is in `runs/top-place.png` and the routed
bank of run bank-5 in `runs/bank-route.png`.

## Status

The bank partition is signed off. After its read port moved to the spine edge, the bank was
rebuilt from synthesis (run bank-5, commit 3db3987, RTL of 1687da3) and the sign-off command gave
SIGNOFF PASS with 27 checks passed, at +5.8 ps setup and +5.1 ps hold (`runs/bank-signoff.rst`).
The bank's own checks passed on that layout: four-state reset, Vt share, scan shift of both
chains and the idle power ratio (0.31%).

RTL freeze is declared at commit 1687da3. The RTL and the bench have not changed since, and any
later RTL change must name the report, review finding or failing test that calls for it.

The top level is routed to GDS with the frozen RTL and has had full sign-off runs with
`--record`, but it is not signed off. Run top-19 (flow of commit fa1924f from the power grid on,
RTL of 1687da3, bank-5 in each copy) routed without a marker and ended at +0.8 ps setup at SS and
+0.8 ps hold at FF in the flow's final report. Its sign-off run gave SIGNOFF FAIL with 23 checks
passed, DRC and mutants among them. What it had found (`runs/top-mouth-capacity.rst`):

| Check | Figure on top-19 (sign-off, fa1924f) | On top-17 (sign-off, 2ad4dbc) | Fix |
|---|---|---|---|
| slack | setup -2.3 ps at SS (two endpoints, an enqueue pin into a per-queue count), hold -1.1 ps at FF (one endpoint) | setup -12.8 ps, hold +0.1 ps | none yet: the ECO's estimates read better than the next extraction, partly because of pin swaps |
| clocks | 2 register clock pins over 60 ps of slew at TT, worst 86.5 ps | 76 pins, worst 149.4 ps | leaf buffers moved onto their registers in the tree stage (in top-19) |
| ir | passed, 1.74% on VDD and 1.85% on VSS with the banks' 175 mW (run again with the bank's record in place) | 2.55% and 2.79%, limit 2% | M8/M9 mesh at 12.5 um instead of 25 (in top-19) |
| electrical | 6 pins over the 320 ps slew limit at SS, worst 325.0 ps | 4 pins, worst 325.8 ps | none yet |

Equivalence, LVS, DRC, gate-level simulation, crossings, routing, the RTL comparison, the bench,
coverage and mutants passed on top-19. Its run failed the levels check and read the IR drop
without the banks, because it ran from a separate build folder that held no record of the
bank's own sign-off run, and its lock check had no specification copy to compare. Those three
are the run's set-up, not the layout's. With the bank's record linked in, the power, IR and
levels checks were run again on top-19 and passed, at 1.74% on VDD and 1.85% on VSS.

The cause of the enqueue misses of runs top-8 to top-15 was the global router, not the RTL. With
M4 to M7 held to 85% of their tracks it sent 28 of the 124 enqueue pin nets out of the west
channel mouth round the south-west bank (57 fF, 343 ps each). At 95% every pin net keeps to the
channel, and the worst path on the global route went from -100.0 ps after repair to -15.6 ps.
No RTL change was needed for it.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained enqueue rate, uniform traffic | 3,600 entries / 1000 cycles | 3,996 | bench `+test=workload`, CI dry run of 1687da3; top-17 sign-off bench |
| Sustained dequeue rate, uniform traffic | 3,600 entries / 1000 cycles | 3,939 | bench `+test=workload`, CI dry run of 1687da3; top-17 sign-off bench |
| Dequeue latency, request to response | 11 cycles | 8 | every bench run, 1687da3 |
| MBIST run, mode pin to done | 8,000 cycles | 2,619 | bench `+test=mbist`, 1687da3 |
| Bank setup slack at SS, routed and extracted, all four modes | 0 | +5.8 ps | bank-5 sign-off, 3db3987 |
| Bank hold slack at FF, routed and extracted, all four modes | 0 | +5.1 ps | bank-5 sign-off, 3db3987 |
| Bank port registers from the mean clock arrival | 30 ps | 29.2 ps | bank-5 (flow report), 3db3987 |
| Bank static IR drop, DRC, LVS, equivalence, crossings | as specified | passed | bank-5 sign-off, 3db3987 |
| Bank mutants caught, all modules and control | 26 of 30, 14 of 20 | passed | bank-5 sign-off, 3db3987 |
| Top setup slack at SS, routed and extracted, all four modes | 0 | -2.3 ps (func, capture, mbist; shift passes) | top-19 sign-off, fa1924f |
| Top hold slack at FF, routed and extracted, all four modes | 0 | -1.1 ps (one endpoint) | top-19 sign-off, fa1924f |
| Top setup and hold in the flow's final report | 0 | +0.8 ps, +0.8 ps | top-19 final, fa1924f |
| Top router markers | 0 | 0 | top-19, fa1924f |
| Top port registers from the mean clock arrival | 30 ps | 18.4 ps (flow report); the sign-off's skew items passed | top-19, fa1924f |
| Top clock slew at the registers, TT | 60 ps | 86.5 ps (2 of 4,644 pins over) | top-19 sign-off, fa1924f |
| Top static IR drop (the top's share) | 2.0% | 1.74% VDD, 1.85% VSS | top-19 sign-off (power, ir and levels run again), fa1924f |
| Top LVS, equivalence, gate-level simulation, crossings | as specified | passed | top-19 sign-off, fa1924f |
| Top DRC and mutants | as specified | passed | top-19 sign-off, fa1924f (and top-17) |
| Top sign-off run, all checks | SIGNOFF PASS | SIGNOFF FAIL, 23 checks passed | top-19 sign-off, fa1924f (top-17: the same count) |
| Top scan chains through both levels' final netlists | 11 chains shift | 11 of 11 pass | own check on top-17 (2ad4dbc) and on top-19 (fa1924f) with bank-5 |
| Top mutants caught, all modules and control | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | CI dry run of 1687da3 |
| Lines and branches covered, all runs | 90% | 99.7%, 98.7% (558 points) | CI dry run of 1687da3 |
| SLVT share of cells | 35% | 0.06% bank, 10.85% top | bank-5, 3db3987 (final); top-19, fa1924f (final) |
| Die aspect, channel width | 1.2 +- 0.05, 12 um | 1.226, 11.88 um | top-15 floorplan, 3db3987 |
| Bank cells at synthesis (plan about 24,000) | 72,000 (1.5 x the locked 48,000) | 24,819 | bank-5 synthesis, 3db3987 |
| Top cells at synthesis (plan about 17,000) | 51,000 (1.5 x the locked 34,000) | 36,265 | top-15 synthesis, commit 3db3987 (RTL 1687da3) |
| Idle to full-load standard-cell power, banks | 15% | 0.31% | own check, bank-5 with the top's RTL, 3db3987 |
| Idle to full-load standard-cell power, whole design | 15% | 11.98% (top alone 37.62%, which the own check also holds to 15% and fails) | own check on routed top-17 with bank-5, 2ad4dbc |

What is closed: the specification and review table, both protocol models and the reference
model, the full RTL of both levels, the testbench (twelve runs, all passing), the constraints of
both levels in all four modes, the flow from RTL to GDS and views with a scripted multi-pass ECO
stage, the bank partition, signed off, and the top level routed to GDS with its first full
sign-off run. The project's own checks exist and were each seen to fail on a bad input: the
four-state reset simulation, the Vt share, the scan shift simulation of either level, flat
timing across both levels, the idle power ratio and the bank's port budgets against the top's
paths. Coverage runs in CI. The top's mutant score meets both bars, and each surviving mutant
was traced (`runs/top-gated.rst`). An RTL assertion checks in every bench run that each bank's
root gate is open whenever the bank has work.

The last CI dry run (commit 1f1f10e, fresh clone, empty HOME, beside two top-level flow runs)
ended 7 passed, 0 failed in 24 min 44 s.

What is open is listed in `signoff/pending` with its figure: the sign-off misses of the table
above; the own checks that fail (flat timing across the hierarchy, where the banks' registers
arrive 45 ps before the top's at SS on top-19, the bank's port budgets against the top's paths,
and the top's own idle power at 37.62% of its full load while the whole design is at 11.98%);
and the size of the top level, which is about twice its plan (`runs/first-synthesis.rst`). The
locked limits give planned cell counts of 48,000 for the bank and 34,000 for the top, twice the
specification's figures. They are kept as locked and the item is listed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, wrappers for clock gates, synchronizers and SRAMs, SEC-DED, March C- engine), `bank/`, `top/` |
| `tb/` | Self-checking top-level testbench, SRAM models with a stuck-bit hook, and a behavioural clock-gate model for our own lint runs |
| `model/` | Murphi models of the messages and of the pipeline, and the Python reference model |
| `doc/` | Specification, interface specification, integration notes, design review |
| `constraints/` | SDC by level and mode (func, shift, capture, mbist) |
| `flow/` | OpenROAD and Yosys stages under make, settings by stage in `qm_bank.cfg` and `revati_qm.cfg` |
| `signoff/` | Sign-off configurations, the specification's limits (unchanged copies), budgets and pending items |
| `runs/` | Run table, run records and layout pictures |

## Tools

The project needs these on the PATH: `signoff` (the sign-off command; only its SIGNOFF PASS
counts as signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, read
in place. `make model` also needs rumur (Debian package `rumur`, installed by the target if
missing) and gcc.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: sign-off lock, design, bench, coverage and mutants on the RTL, the bank through global placement with its gates and floorplan check, the top's synthesis, and the early constraint checks of both levels. It takes about 17 to 21 minutes on 8 threads and ends with `N passed, N failed`. |
| `make bench` | The bench on the RTL through the sign-off command |
| `make lint` | Verilator lint of the whole design |
| `make model` | The Murphi models (expected passes and expected failures) and the reference model's self-test, outside CI |
| `make bank`, `make top` | The physical flow through placement; `make -f flow/flow.mk LEVEL=qm_bank final gds abstract` takes the bank to GDS and views |
| `make check-own`, `make check-scan` | The project's own four-state reset simulation and Vt-share check, and the scan shift simulation of the bank's final netlist |
| `make signoff` | Both levels from RTL to GDS and views, the sign-off command at both levels and every own check (`tests/signoff.sh`), outside CI; about three hours on 8 threads |

`build/` holds every result and is never committed.
