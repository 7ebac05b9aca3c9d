# Revati-QM

Revati-QM is the cell-pointer queue manager of one egress pipe in a switch traffic manager. It keeps
32 queues (8 egress ports by 4 classes) of 24-bit cell pointers in four banks of SRAM, takes up to
four entries a cycle on four enqueue ports, and returns up to four entries of one queue a cycle to
the egress scheduler, with SEC-DED on every entry, memory BIST and full scan. It is built in ASAP7
for 1.0 GHz as four copies of one hardened bank partition (`qm_bank`, eight 256x32 SRAMs each)
and a top level (`revati_qm`, two 128x64 page-table SRAMs), 34 macros in all.

![Placed top level](runs/top-place.png)

The placed top level (run top-7): the four banks in a 2x2 array around the spine, which holds
every top-level cell and the two page-table macros, with the plain horizontal channel between
the north and south pairs. The routed bank alone is in `runs/bank-route.png`.

## Status

Figures come from the runs named in the table, on the RTL of commit eaa65c0 unless noted, and
are recorded in `runs/`. Nothing is signed off yet: the top level is placed but has no clock
tree, routing or GDS, so neither level has had one whole sign-off run.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained enqueue rate, uniform traffic | 3,600 entries / 1000 cycles | 3,996 | bench `+test=workload`, eaa65c0 |
| Sustained dequeue rate, uniform traffic | 3,600 entries / 1000 cycles | 3,939 | bench `+test=workload`, eaa65c0 |
| Dequeue latency, request to response | 11 cycles | 8 | every bench run, eaa65c0 |
| MBIST run, mode pin to done | 8,000 cycles | 2,619 | bench `+test=mbist`, eaa65c0 |
| Bank setup slack at SS, routed and extracted, all four modes | 0 | +13.6 ps | bank-3 sign-off, d3526e0 |
| Bank hold slack at FF, routed and extracted, all four modes | 0 | +13.9 ps | bank-3 sign-off, d3526e0 |
| Bank port registers from the mean clock arrival | 30 ps | 22.5 ps | bank-3 sign-off, d3526e0 |
| Bank clock-pin slew at TT | 60 ps | 44.9 ps | bank-3 sign-off, d3526e0 |
| Bank static IR drop | 1.0% | passed | bank-3 sign-off, d3526e0 |
| Bank DRC and LVS | no error beyond a stock block's | passed | bank-3 sign-off, d3526e0 |
| Top placed setup WNS at SS (estimated wires) | -50 ps | +1.3 ps | top-7, eaa65c0 |
| Top routed timing, IR drop, DRC, LVS | | not built yet | |
| SLVT share of cells | 35% | 0.05% bank, 2.2% top | bank-3, top-7 |
| Die aspect, channel width | 1.2 +- 0.05, 12 um | 1.232, 11.9 um | top-7 |
| Bank cells at synthesis (plan about 24,000) | 72,000 (1.5 x the locked 48,000) | 24,921 | first synthesis, 836e957 |
| Top cells at synthesis (plan about 17,000) | 51,000 (1.5 x the locked 34,000) | 34,778 | top-7, eaa65c0 |
| Idle to full-load standard-cell power | 15% | not measured yet | |
| Mutants caught, all modules | 85% | 73% (22 of 30) | CI dry run of commit f622b99 (RTL of eaa65c0) |

What is closed: the specification and review table, both protocol models and the reference
model, the full RTL of both levels, the testbench (ten runs, all passing, under 4 s together),
the constraints of both levels in all four modes, the bank from RTL to GDS and views with every
timing, layout, logic and deck check of the sign-off command passing (run bank-3), and the top
level placed at 1.0 GHz.

What is open is listed in `signoff/pending` with its figure: the top's clock tree, routing, GDS
and views; the whole sign-off runs of both levels; the mutant score; the project's own scan
shift simulation, flat timing and idle-power scripts; and the size of the top level, which is
about twice its plan (see `runs/first-synthesis.rst`). The locked limits give planned cell
counts of 48,000 for the bank and 34,000 for the top, twice the specification's figures; they
are kept as locked and the item is listed.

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
| `make ci` | The test command, run by `.ci/run`: sign-off lock, design, bench and mutants on the RTL, the bank through global placement with its gates and floorplan check, the top's synthesis, and the early constraint checks of both levels. It takes about 20 minutes on 8 threads and ends with `N passed, N failed`. |
| `make bench` | The bench on the RTL through the sign-off command |
| `make lint` | Verilator lint of the whole design |
| `make model` | The Murphi models (expected passes and expected failures) and the reference model's self-test, outside CI |
| `make bank`, `make top` | The physical flow through placement; `make -f flow/flow.mk LEVEL=qm_bank final gds abstract` takes the bank to GDS and views |
| `make check-own`, `make check-scan` | The project's own four-state reset simulation and Vt-share check, and the scan shift simulation of the bank's final netlist |

`build/` holds every result and is never committed.
