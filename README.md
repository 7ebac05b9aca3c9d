# Revati-QM

Revati-QM is the cell-pointer queue manager of one egress pipe in a switch traffic manager. It keeps
32 queues (8 egress ports by 4 classes) of 24-bit cell pointers in four banks of SRAM, takes up to
four entries a cycle on four enqueue ports, and returns up to four entries of one queue a cycle to
the egress scheduler, with SEC-DED on every entry, memory BIST and full scan. It is built in ASAP7
for 1.0 GHz as four copies of one hardened bank partition (`qm_bank`, eight 256x32 SRAMs each)
and a top level (`revati_qm`, two 128x64 page-table SRAMs), 34 macros in all.

![Routed top level](runs/top-route.png)

The routed top level (run top-20): the four banks in a 2x2 array around the spine, which holds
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
`--record`, but it is not signed off. Run top-20 (flow of commit 0b85768 from the tree stage on,
top-19's placement, RTL of 1687da3, bank-5 in each copy) sets the bank trunk 45 ps after the top
mean and ends with the new closing ECO stage (`runs/top-close.rst`). It routed without a marker
and its sign-off run gave SIGNOFF FAIL with 26 checks passed, DRC and mutants among them. What it
found:

| Check | Figure on top-20 (sign-off, 0b85768) | On top-19 (sign-off, fa1924f) | Fix |
|---|---|---|---|
| slack | setup -6.9 ps at SS (two endpoints, enq1_valid into the skid rows), hold passed in every mode | setup -2.3 ps, hold -1.1 ps | the flow's stages read the SDC before the parasitics, so their port delays counted from a register 39 ps before the mean clock arrival at SS; fixed in commit aee4f33, not yet run in full |
| clocks | passed (no register clock pin over 60 ps at TT) | 2 pins over, worst 86.5 ps | closing stage: registers over the limit get a leaf buffer of their own |
| electrical | passed (no pin over the 320 ps slew limit) | 6 pins over, worst 325.0 ps | closing stage: drivers sized on the extracted nets |
| ir | passed | passed, 1.74% and 1.85% | M8/M9 mesh at 12.5 um (from top-19) |

The clocks and electrical checks reported only that their pending rows had nothing left under
them, and those rows are gone. Equivalence, LVS, crossings, routing, IR drop, power, the RTL
comparison, the bench, coverage and gate-level simulation passed on top-20.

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
| Top setup slack at SS, routed and extracted, all four modes | 0 | -6.9 ps (func, capture, mbist; shift passes) | top-20 sign-off, 0b85768 |
| Top hold slack at FF, routed and extracted, all four modes | 0 | passed | top-20 sign-off, 0b85768 |
| Top setup and hold in the flow's final report | 0 | +8.3 ps, 0.0 ps (port delays from a register 39 ps early, see above) | top-20 final, 0b85768 |
| Top router markers | 0 | 0 | top-20, 0b85768 |
| Top port registers from the mean clock arrival | 50 ps (sign-off) | passed | top-20 sign-off, 0b85768 |
| Top clock slew at the registers, TT | 60 ps | passed | top-20 sign-off, 0b85768 |
| Top static IR drop (the top's share) | 2.0% | 1.74% VDD, 1.85% VSS (174.9 mW with the banks) | top-20 sign-off, 0b85768 |
| Top LVS, equivalence, gate-level simulation, crossings | as specified | passed | top-20 sign-off, 0b85768 |
| Top DRC and mutants | as specified | passed | top-20 sign-off, 0b85768 (and top-19, top-17) |
| Top sign-off run, all checks | SIGNOFF PASS | SIGNOFF FAIL, 26 checks passed (open: slack; clocks and electrical failed only on their pending rows, now removed) | top-20 sign-off, 0b85768 |
| Top scan chains through both levels' final netlists | 11 chains shift | 11 of 11 pass | own check on top-20 (0b85768) with bank-5 |
| Top mutants caught, all modules and control | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | CI dry run of 1687da3 |
| Lines and branches covered, all runs | 90% | 99.7%, 98.7% (558 points) | CI dry run of 1687da3 |
| SLVT share of cells | 35% | 0.06% bank, 9.42% top | bank-5, 3db3987 (final); top-20, 0b85768 (final) |
| Die aspect, channel width | 1.2 +- 0.05, 12 um | 1.226, 11.88 um | top-15 floorplan, 3db3987 |
| Bank cells at synthesis (plan about 24,000) | 72,000 (1.5 x the locked 48,000) | 24,819 | bank-5 synthesis, 3db3987 |
| Top cells at synthesis (plan about 17,000) | 51,000 (1.5 x the locked 34,000) | 36,265 | top-15 synthesis, commit 3db3987 (RTL 1687da3) |
| Idle to full-load standard-cell power, banks | 15% | 0.31% | own check, bank-5 with the top's RTL, 3db3987 |
| Idle to full-load standard-cell power, whole design | 15% | 11.97% (top alone 37.46%, which the own check also holds to 15% and fails) | own check on routed top-20 with bank-5, 0b85768 |

What is closed: the specification and review table, both protocol models and the reference
model, the full RTL of both levels, the testbench (twelve runs, all passing), the constraints of
both levels in all four modes, the flow from RTL to GDS and views with a scripted multi-pass ECO
stage and a closing ECO stage, the bank partition, signed off, and the top level routed to GDS
with full sign-off runs. The project's own checks exist and were each seen to fail on a bad input: the
four-state reset simulation, the Vt share, the scan shift simulation of either level, flat
timing across both levels, the idle power ratio and the bank's port budgets against the top's
paths. Coverage runs in CI. The top's mutant score meets both bars, and each surviving mutant
was traced (`runs/top-gated.rst`). An RTL assertion checks in every bench run that each bank's
root gate is open whenever the bank has work.

The last CI dry run (commit 1f1f10e, fresh clone, empty HOME, beside two top-level flow runs)
ended 7 passed, 0 failed in 24 min 44 s.

What is open is listed in `signoff/pending` with its figure: the sign-off's setup miss on the
enqueue inputs; the own checks that fail (flat timing across the hierarchy, where the banks'
registers now arrive 24.1 ps after the top's at SS and 3.4 ps at FF on top-20, so that hold
passes and setup into the skid rows misses by 25.1 ps; the bank's port budgets against the top's
paths, 6 groups on top-20; and the top's own idle power at 37.46% of its full load while the
whole design is at 11.97%); and the size of the top level, which is about twice its plan
(`runs/first-synthesis.rst`). The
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
