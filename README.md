# Revati-QM

Revati-QM is the cell-pointer queue manager of one egress pipe in a switch traffic manager. It keeps
32 queues (8 egress ports by 4 classes) of 24-bit cell pointers in four banks of SRAM, takes up to
four entries a cycle on four enqueue ports, and returns up to four entries of one queue a cycle to
the egress scheduler, with SEC-DED on every entry, memory BIST and full scan. It is built in ASAP7
for 1.0 GHz as four copies of one hardened bank partition (`qm_bank`, eight 256x32 SRAMs each)
and a top level (`revati_qm`, two 128x64 page-table SRAMs), 34 macros in all.

![Routed bank partition](runs/bank-route.png)

The routed bank partition (run bank-2). The four entry columns are the vertical SRAM stripes,
with each column's write queue and read logic in the stripe of logic beside it.

## Status

This is the state at commit 5095403 and the runs named below. Nothing is signed off yet.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained enqueue rate, uniform traffic | 3,600 entries / 1000 cycles | 4,000 | bench `+test=workload`, 836e957 |
| Sustained dequeue rate, uniform traffic | 3,600 entries / 1000 cycles | 3,936 | bench `+test=workload`, 836e957 |
| Dequeue latency, request to response | 11 cycles | 8 | every bench run, 836e957 |
| MBIST run, mode pin to done | 8,000 cycles | 2,619 | bench `+test=mbist`, 836e957 |
| Bank setup slack at SS, routed and extracted | 0 | +16.3 ps | bank-2 sign-off, 5095403 |
| Bank hold slack at FF, routed and extracted | 0 | +11.4 ps | bank-2 sign-off, 5095403 |
| Bank cells at synthesis (plan about 24,000) | 72,000 (1.5 x the locked 48,000) | 24,921 | first synthesis, 836e957 |
| Top cells at synthesis (plan about 17,000) | 51,000 (1.5 x the locked 34,000) | 33,269 | first synthesis, 836e957 |
| Bank static IR drop | 1.0% | passed | bank-2 sign-off, 5095403 |
| Top placed WNS at SS | -50 ps (trial netlist goal) | not run yet | |
| SLVT share of cells | 35% | 0% in the bank | bank-2, 5095403 |
| Idle to full-load power | 15% | not measured yet | |
| Top static IR drop | 2.0% | not run yet | |

What is closed: the specification, the review table, both protocol models, the full RTL of both
levels, the testbench (ten runs, under 4 s together), the constraints of both levels in all four
modes, and the bank from RTL to GDS and per-corner views with setup and hold met.

What is open is listed in `signoff/pending` with its figure. In short: two bench runs fail where
the specification and the RTL still disagree, the bank's scan stitching broke equivalence in
run bank-2 (fix in progress), the bank's clock-pin slew is 70.6 ps against 60 ps at the typical
corner, the top level has not been placed, and the top is about twice its planned size (see
`runs/first-synthesis.rst`).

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
| `make ci` | The test command: sign-off lock, design, bench and mutants on the RTL, the bank through global placement with its gates and floorplan check, and the early constraint checks of both levels. Ends with `N passed, N failed`. |
| `make bench` | The bench on the RTL through the sign-off command |
| `make lint` | Verilator lint of the whole design |
| `make model` | The Murphi models (expected passes and expected failures) and the reference model's self-test, outside CI |
| `make bank`, `make top` | The physical flow of one level; `make -f flow/flow.mk LEVEL=qm_bank final gds abstract` goes to GDS and views |

`build/` holds every result and is never committed.
