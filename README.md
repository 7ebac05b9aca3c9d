# Revati-QM

Revati-QM is the cell-pointer queue manager of one egress pipe in a switch traffic manager. It keeps
32 queues (8 egress ports by 4 classes) of 24-bit cell pointers in four banks of SRAM, takes up to
four entries a cycle on four enqueue ports, and returns up to four entries of one queue a cycle to
the egress scheduler, with SEC-DED on every entry, memory BIST and full scan. It is built in ASAP7
for 1.0 GHz as four copies of one hardened bank partition (`qm_bank`, eight 256x32 SRAMs each)
and a top level (`revati_qm`, two 128x64 page-table SRAMs), 34 macros in all.

![Routed top level](runs/top-route.png)

The routed top level (run top-25): the four banks in a 2x2 array around the spine, which holds
every top-level cell and the two page-table macros, with the plain horizontal channel between
the north and south pairs. The placement of run top-15 is in `runs/top-place.png` and the routed
bank of run bank-5 in `runs/bank-route.png`.

## Status

Both levels pass the sign-off command, but the design is not signed off, because two of the
project's own checks still fail (below).

The bank partition is signed off. After its read port moved to the spine edge, the bank was
rebuilt from synthesis (run bank-5, commit 3db3987, RTL of 1687da3) and the sign-off command gave
SIGNOFF PASS with 27 checks passed, at +5.8 ps setup and +5.1 ps hold (`runs/bank-signoff.rst`).
Its rebuild from a clean build folder at commit 4c76ab2 (run bank-6) gave the same figures and
SIGNOFF PASS again (`runs/top-rebuild.rst`). The bank's own checks passed on bank-5: four-state
reset, Vt share, scan shift of both chains and the idle power ratio (0.31%).

RTL freeze is declared at commit 1687da3. The RTL and the bench have not changed since, and any
later RTL change must name the report, review finding or failing test that calls for it.

The top level passes the sign-off command. Run top-25 is a rebuild from synthesis at commit
4c76ab2 (RTL of 1687da3, bank-6 in each copy) whose routed database went through the ECO,
closing and final stages of commit 62868e1, which `make` at that commit reproduces. Its sign-off
run with `--record` at commit 62868e1 gave SIGNOFF PASS: setup +8.8 ps at SS and hold +6.1 ps at
FF in every mode, clock slew 56.5 ps at TT, port registers within 41.0 ps of the mean, static
drop 1.74% on VDD and 1.85% on VSS, DRC, LVS and mutants (`runs/top-rebuild.rst`). Flat timing
across both levels passes on it too. Four changes brought it there from top-20's SIGNOFF FAIL:

| Check | top-20 | top-25 | Fix |
|---|---|---|---|
| slack (sign-off) | setup -6.9 ps at SS (enq1_valid into the skid rows) | setup +8.8 ps, hold +6.1 ps | the ECO, closing and final stages read the SDC after the parasitics, so their port delays count from the sign-off's reference register (commit aee4f33) |
| clocks, port skew (sign-off) | passed | 41.0 ps (top-22: an enqueue register at 54.8 ps against 50) | the closing stage gives no register a skew buffer that would take it past 45 ps from the mean (commit cfeb34b) |
| clocks, slew (sign-off) | passed | 56.5 ps (top-22: two registers at 119.2 ps at TT) | the closing stage runs its clock step twice (commit cfeb34b) |
| flat timing (own check) | setup -25.1 ps at SS | setup +8.0 ps, hold +4.5 ps (top-24: -6.7 ps) | the repair stages read the core_clk input delays 15 ps later for setup and 8 ps earlier for hold, since flat timing counts them from a bank register (commits dfaf777, 62868e1) |

The cause of the enqueue misses of runs top-8 to top-15 was the global router, not the RTL. With
M4 to M7 held to 85% of their tracks it sent 28 of the 124 enqueue pin nets out of the west
channel mouth round the south-west bank (57 fF, 343 ps each). At 95% every pin net keeps to the
channel, and the worst path on the global route went from -100.0 ps after repair to -15.6 ps.
No RTL change was needed for it.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained enqueue rate, uniform traffic | 3,600 entries / 1000 cycles | 3,996 | bench `+test=workload`, top-25 sign-off, 62868e1 |
| Sustained dequeue rate, uniform traffic | 3,600 entries / 1000 cycles | 3,939 | bench `+test=workload`, top-25 sign-off, 62868e1 |
| Dequeue latency, request to response | 11 cycles | 8 | every bench run; top-25 sign-off, 62868e1 |
| MBIST run, mode pin to done | 8,000 cycles | 2,619 | bench `+test=mbist`, top-25 sign-off, 62868e1 |
| Bank setup slack at SS, routed and extracted, all four modes | 0 | +5.8 ps | bank-6 sign-off, 4c76ab2 (bank-5 the same) |
| Bank hold slack at FF, routed and extracted, all four modes | 0 | +5.1 ps | bank-6 sign-off, 4c76ab2 (bank-5 the same) |
| Bank port registers from the mean clock arrival | 30 ps | 29.2 ps | bank-6 (flow report), 4c76ab2 |
| Bank static IR drop, DRC, LVS, equivalence, crossings | as specified | passed | bank-6 sign-off, 4c76ab2 |
| Bank mutants caught, all modules and control | 26 of 30, 14 of 20 | passed | bank-6 sign-off, 4c76ab2 |
| Top setup slack at SS, routed and extracted, all four modes | 0 | +8.8 ps | top-25 sign-off, 62868e1 |
| Top hold slack at FF, routed and extracted, all four modes | 0 | +6.1 ps | top-25 sign-off, 62868e1 |
| Top setup and hold in the flow's final report | 0 | +8.8 ps, +6.1 ps | top-25 final, 62868e1 |
| Top router markers | 0 | 0 | top-25, 62868e1 |
| Top port registers from the mean clock arrival | 50 ps (sign-off) | 41.0 ps | top-25 sign-off, 62868e1 |
| Top clock slew at the registers, TT | 60 ps | 56.5 ps | top-25 sign-off, 62868e1 |
| Top static IR drop (the top's share) | 2.0% | 1.74% VDD, 1.85% VSS (174.9 mW with the banks) | top-25 sign-off, 62868e1 |
| Top LVS, equivalence, gate-level simulation, crossings | as specified | passed | top-25 sign-off, 62868e1 |
| Top DRC and mutants | as specified | passed | top-25 sign-off, 62868e1 |
| Top sign-off run, all checks | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | top-25 sign-off, 62868e1 (top-24 also, at 26a9e2d) |
| Flat timing across both levels, all four modes, setup at SS and hold at FF | 0 | setup +8.0 ps, hold +4.5 ps | own check on top-25 with bank-6, 62868e1 |
| Bank port budgets against the top's own paths | every group within budget | 7 groups miss (fails) | own check on top-25, 62868e1 |
| Top scan chains through both levels' final netlists | 11 chains shift | 11 of 11 pass | own check on top-25 (62868e1) with bank-6 |
| Top mutants caught, all modules and control | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | top-25 sign-off, 62868e1 |
| Lines and branches covered, all runs | 90% | 99.7% (997 of 1,000), 98.7% (385 of 390) | top-25 sign-off, 62868e1 |
| SLVT share of cells | 35% | 0.06% bank, 9.54% top | bank-5, 3db3987 (final); top-25, 62868e1 (final) |
| Die aspect, channel width | 1.2 +- 0.05, 12 um | 1.226, 11.88 um | top-15 floorplan, 3db3987 |
| Bank cells at synthesis (plan about 24,000) | 72,000 (1.5 x the locked 48,000) | 24,819 | bank-5 synthesis, 3db3987 |
| Top cells at synthesis (plan about 17,000) | 51,000 (1.5 x the locked 34,000) | 36,265 | top-15 synthesis, commit 3db3987 (RTL 1687da3) |
| Idle to full-load standard-cell power, banks | 15% | 0.31% | own check, bank-5 with the top's RTL, 3db3987 |
| Idle to full-load standard-cell power, whole design | 15% | 11.98% (top alone 37.60%, which the own check also holds to 15% and fails) | own check on routed top-25 with bank-6, 62868e1 |

What is closed: the specification and review table, both protocol models and the reference
model, the full RTL of both levels, the testbench (twelve runs, all passing), the constraints of
both levels in all four modes, the flow from RTL to GDS and views with a scripted multi-pass ECO
stage and a closing ECO stage, and both levels, which pass the sign-off command on a rebuild from
a clean build folder. The project's own checks exist and were each seen to fail on a bad input:
the four-state reset simulation, the Vt share, the scan shift simulation of either level, flat
timing across both levels, the idle power ratio and the bank's port budgets against the top's
paths. Coverage runs in CI. The top's mutant score meets both bars, and each surviving mutant
was traced (`runs/top-gated.rst`). An RTL assertion checks in every bench run that each bank's
root gate is open whenever the bank has work.

The last CI dry run (commit 94292e9, fresh clone, empty HOME) ended 7 passed, 0 failed in
13 min 53 s. The one before it, of commit 4c76ab2 on a newly installed machine, passed as well.

What is open is listed in `signoff/pending` with its figure. Two own checks fail on top-25:

- The bank's port budgets miss in 7 groups against the top's paths. The credit return `wq_pop`
  spends 186 ps in the bank and 778 ps in the top of the 970 ps it has, so no split of the
  budget leaves either level room, and the budgets, the bank and the top's credit path need
  revising together. Every bank output already holds at least 39 ps at FF, so the minimum
  output delays that the top needs (up to 18.0 ps) would cost the bank nothing.
- The top alone draws 37.60% of its full-load standard-cell power when idle, while the whole
  design is at 11.98%. About 1,800 of the top's 4,644 registers sit behind no clock gate.

The size of the top level is about twice its plan (`runs/first-synthesis.rst`). The locked limits
give planned cell counts of 48,000 for the bank and 34,000 for the top, twice the specification's
figures. They are kept as locked and the item is listed.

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
