# Revati-QM

Revati-QM is the cell-pointer queue manager of one egress pipe in a switch traffic manager. It keeps
32 queues (8 egress ports by 4 classes) of 24-bit cell pointers in four banks of SRAM, takes up to
four entries a cycle on four enqueue ports, and returns up to four entries of one queue a cycle to
the egress scheduler, with SEC-DED on every entry, memory BIST and full scan. It is built in ASAP7
for 1.0 GHz as four copies of one hardened bank partition (`qm_bank`, eight 256x32 SRAMs each)
and a top level (`revati_qm`, two 128x64 page-table SRAMs), 34 macros in all.

![Routed top level](runs/top-route.png)

The routed top level (run top-38, which misses setup): the four banks in a 2x2 array around the spine, which holds
every top-level cell and the two page-table macros, with the plain horizontal channel between
the north and south pairs, and the island of rows for the enqueue pins' buffers at its west end. The placement of run top-15 is in `runs/top-place.png` and the routed
bank of run bank-5 in `runs/bank-route.png`.

## Status

The design is not signed off. The bank partition passes the sign-off command (run at commit
0b46d5f). The placement scripts that both levels share changed at commit 114d9f6, so the bank
was built again from global placement at 427ae2e, and every database, netlist, SPEF, GDS and
view came out byte for byte the same as bank-7's. The top level has not yet passed the command
on the RTL that followed the freeze (below), and the last top that did, run top-25, was built
from the frozen RTL of 1687da3.

The build machine was replaced again, and the bank was rebuilt from an empty build folder as run
bank-8 (flow of 17b0784). Its figures equal bank-7's, and the sign-off command passed it with
`--record` (27 checks, +5.0 ps setup and +5.6 ps hold), as did our SLVT share, scan shift and
idle power checks (`runs/top-leaf-balance.rst`).

Before that, the bank was rebuilt from synthesis on a new machine (run bank-7, from a clean build folder; bank
RTL of 1687da3, bank constraints of 2184bd5). Its sign-off run with `--record` at commit 0b46d5f
gave SIGNOFF PASS with 27 checks passed, at +5.0 ps setup and +5.6 ps hold. Our own checks passed
on it: SLVT share 0.06%, the scan shift of both chains, the idle power ratio (0.31% in each
copy) and the four-state reset of both levels (`runs/top-idle-gates.rst`).

RTL freeze was declared at commit 1687da3. The top's RTL has changed since, each time for a
report named in the commit message:

| Commit | Change | Report |
|---|---|---|
| b83505e | credit return registered at the top; clock gates on the credits, flags, crossbar, response pipeline, page allocator and register access | own idle power check of top-25 (top alone 37.60%), own port budget check (`wq_pop` 777.8 ps in the top against 450) |
| 71dc1ee | response fields leave through an AND with `deq_rsp_valid`; flag gate enable from the allocator's page-table request | bank gate-level simulation; tree stage at -225 ps on the flag gate enable |
| a262fa5 | skid buffers: only the spare row is gated, from the row flags | tree stage at -129.5 ps on the skid gate enable, which came from the enqueue pins |
| b30e518 | the spare row loads the enqueue pins in every cycle while it is free | top-26: `enq2_valid` into `spare_entry_q[89]` at -48.6 ps after the tree |

The bench passes 16 of 16 on the current RTL, with coverage at 99.7% of lines and 98.7% of
branches and the mutant scores within both bars (26 of 30 and 17 of 20), from the sign-off
command's RTL checks at commit b30e518. Our RTL assertion run (`tests/rtl_assert`) passes its 12
tests there too, and again at commit bdbb822, where it also checks that no clock gate passes an
edge in the workload's idle window.

The top on this RTL is open. With most of its registers behind gates, the tree builder left the
top's leaves up to 150 ps apart, and run top-26 stopped at the routing gate (-558.9 ps after
its global route). The trunk script now moves the west input buffers to the channel mouth and
puts delay chains on early leaves (commit 0eb505a), which took the tree stage to -16.2 ps and
-22.0 ps (top-28, top-29). Top-29 was routed after its routing gate was widened to -60 ps, but
its extracted routes read -90.9 ps setup, on enqueue inputs into the skid rows, and its ECO pass
left -81.2 ps. Its ECO database was then taken through the final stage without the closing stage
(run top-30) so that the sign-off command could judge the gated RTL in full
(`runs/top-balance-target.rst`). The figures of every top row below that names top-25 come from
the frozen RTL of 1687da3, not from the current one.

On top-30 the sign-off command fails setup (-68.3 ps, the enqueue inputs into `head_takes_q`),
output setup (-29.4 ps, `deq_rsp_data` behind the response valid), hold (-5.0 ps, one endpoint),
the port register window (`nonempty[29]` 53.9 ps before the mean) and clock and cell slew, which
the closing stage takes and which was off in that run. Equivalence, crossings, LVS, DRC, the
power grid, the bench and gate-level simulation, coverage and mutants pass. Flat timing reads
-96.7 ps setup there, since the banks' registers came 35 ps after the top's and the input delays
count from the chip's mean register, which lies in a bank. The bank's port budgets miss in 5
groups (`core_rst_n` at 592.9 ps against 550, `mbist_done` and `rd_data_valid` over their
outside budgets, and two minimum-delay groups by 2.6 and 14.8 ps), and `wq_pop` now passes with
209.1 ps to spare. The idle power check gives the whole design 6.24% of its full-load
standard-cell power (top-25: 11.98%) and the top alone 17.46% (top-25: 37.60%), so the top's own
share still misses 15%. The scan shift simulation passes all 11 chains. These figures come from a
layout that does not meet timing and are estimates for the gated RTL.

Run top-31 (commit 01488ad) took the balance target once and aimed the registers behind the
enqueue pins' deep cones 35 ps later. Its tree stage ended at -9.9 ps, but its global route at
-60.2 ps, and it stopped at the routing gate, now back at -30 ps: legalisation and the global
route took back most of the input registers' lag, placement had left their last gate far from the
rest of the cone, and the `nonempty` registers came last on stock leaves. Run top-32 (commits
114d9f6 to ff88d84) places with 50 ps port margins for the clock derates that ideal clocks do not
show, checks the chains again after legalisation and aims the banks at the top mean. On its
global route the enqueue inputs read +5.9 ps and the outputs +17.6 ps, and the worst path, at
-36.5 ps, ran between two of the top's own registers on either side of a leaf that the input lag
had delayed as a whole. Run top-33 (commit a2a82c8) gave the input registers of such a leaf a
chain of their own, and its tree stage was the first on the gated RTL without a setup miss (+3.2
ps), but its global route read -41.5 ps on the `nonempty` outputs, whose registers sit on the
ungated register tree behind five of the tree builder's latency buffers. Run top-34 (commit
539c7e7) removed those buffers and left the balance to the leaf chains. Its tree stage met hold at
both corners and ended at -0.3 ps setup, and its global route read -34.9 ps setup and -4.5 ps
hold, with the enqueue inputs at -8.2 ps and the outputs at +45.5 ps. Its worst paths start at the
lagged skid registers and end in the scheduler, so the lag now costs the loop what it gives the
inputs. None of top-31 to top-34 met the routing gate, so none was routed, and the sign-off
command has not run on them.

Run top-35 (flow of 539c7e7) routed top-34's global route under a gate of -40 ps, set on the
command line, to see what the later stages make of it. The ECO pass took setup from -64.4 to -88.3 ps on the extracted routes and two clock steps
of the closing stage to -104.6 ps, so it was stopped (`runs/top-port-island.rst`). The cause of
the input trade-off was the channel arm: the chip's driver charged 122 um of wire before the first
buffer. Since commit a6ef7df each enqueue pin has a buffer beside it on a small island of rows at
the west end of the channel, and the input registers aim at the mean again. On its own that read
-55.5 ps on the global route (top-36), because the router ran some arm nets on M2. With layers
chosen by resistance for the critical nets (commit 19158fb), the same tree's global route reads
-7.5 ps setup, -34.9 ps total, and +0.3 ps hold at FF (top-37), the enqueue inputs +9.9 ps and the
outputs +64.6 ps. Top-37 met the routing gate and was routed without markers (flow of 19158fb,
closing stage of e51f71d), but its extracted
routes read -73.1 ps and its ECO pass left -57.7 ps: the worst paths cross the spine between the
dequeue side and the page tables, and the clock leaves moved apart by -18.9 to +24.4 ps from the
global route to the extracted routes, which no stage measures again. Its closing stage's two
clock steps ended at -62.8 ps setup and -19.7 ps hold at FF, and its timing step stopped in
legalisation on one hold buffer (DPL-0036), so top-37 has no final database and the sign-off
command has not judged it.

Run top-38 repeated top-37 exactly up to its ECO pass, on the rebuilt bank, and then took a new
closing stage (`runs/top-leaf-balance.rst`). Its clock step measures the leaves on the extracted
routes and delays the early ones that end critical paths, puts a second buffer on the two arm nets
over the slew limit, and its timing step keeps hold buffers off the arms. The clock step took
setup from -57.7 to -51.1 ps, the timing step's sizing, skew buffers and hold repair to -44.9 ps
setup and +6.0 ps hold at FF, and a legalisation step put four leaf buffers back on the site grid
(commit 455fca4). The final stage reads -30.0 ps setup at SS and +3.8 ps hold at FF. A second
clock step was tried first and lost 32 ps through its port register moves, so the stage now runs
one. Top-38's final database, GDS and the sign-off run below are the first on the gated RTL since
top-30. The sign-off command (run with `--record` at d8800f6, with bank-8's record) gives SIGNOFF
OPEN with 26 checks passed: setup -29.7 ps at SS on 27 endpoints (the enqueue inputs into
`head_takes_q`), the port register window (61.0 ps at FF on `nonempty[19]`, 9 registers over
50 ps) and the slew on two clock leaf buffers' inputs (387.1 ps against 320). Hold (+3.8 ps), the
clock slew at the registers, output setup, IR drop, DRC, LVS, equivalence and the rest pass. Flat
timing reads -68.1 ps setup and -0.2 ps hold: after routing, the gates of banks 1 and 3 reach their
clock pins 50 ps later than those of banks 0 and 2, which the tree stage's estimate did not show.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained enqueue rate, uniform traffic | 3,600 entries / 1000 cycles | 3,999 | bench `+test=workload`, sign-off RTL checks, b30e518 |
| Sustained dequeue rate, uniform traffic | 3,600 entries / 1000 cycles | 3,942 | bench `+test=workload`, sign-off RTL checks, b30e518 |
| Dequeue latency, request to response | 11 cycles | 8 | every bench run; sign-off RTL checks, b30e518 |
| MBIST run, mode pin to done | 8,000 cycles | 2,619 | bench `+test=mbist`, sign-off RTL checks, b30e518 |
| Bank setup slack at SS, routed and extracted, all four modes | 0 | +5.0 ps | bank-8 sign-off, 17b0784 (bank-7 the same) |
| Bank hold slack at FF, routed and extracted, all four modes | 0 | +5.6 ps | bank-8 sign-off, 17b0784 (bank-7 the same) |
| Bank port registers from the mean clock arrival | 30 ps | 29.2 ps | bank-8 (flow report), 17b0784 (bank-7 the same) |
| Bank static IR drop, DRC, LVS, equivalence, crossings | as specified | passed | bank-8 sign-off, 17b0784 |
| Bank mutants caught, all modules and control | 26 of 30, 14 of 20 | passed | bank-8 sign-off, 17b0784 |
| Top setup slack at SS, routed and extracted, all four modes | 0 | -29.7 ps, 27 of 10,288 endpoints, enqueue inputs into `head_takes_q` (fails; top-30: -68.3 ps; top-25 on the frozen RTL: +8.8 ps) | top-38 sign-off, d8800f6 |
| Top hold slack at FF, routed and extracted, all four modes | 0 | +3.8 ps (top-30: -5.0 ps) | top-38 sign-off, d8800f6 |
| Top setup and hold in the flow's final report | 0 | -30.0 ps, +3.8 ps (top-30: -69.5 ps, -5.0 ps) | top-38 final, d8800f6 |
| Top router markers | 0 | 0 | top-38, d8800f6 (top-30 and top-25 also) |
| Top port registers from the mean clock arrival | 50 ps (sign-off) | 61.0 ps at FF, `nonempty[19]`, 9 of 528 over (fails; top-30: 53.9 ps) | top-38 sign-off, d8800f6 |
| Top clock slew at the registers, TT | 60 ps | passed (top-30: 72.2 ps with the closing stage off) | top-38 sign-off, d8800f6 |
| Top static IR drop (the top's share) | 2.0% | 1.74% VDD, 1.85% VSS (175.5 mW with the banks) | top-38 sign-off, d8800f6 |
| Top LVS, equivalence, gate-level simulation, crossings | as specified | passed | top-38 sign-off, d8800f6 |
| Top DRC and mutants | as specified | passed | top-38 sign-off, d8800f6 |
| Top sign-off run, all checks | SIGNOFF PASS | SIGNOFF OPEN, 26 passed; slack, clocks (port register window) and electrical (slew 387.1 ps at SS on the input of `clkbuf_leaf_43_core_clk_regs`, 2 pins over 320 ps) open | top-38 sign-off, d8800f6 (top-25 at 62868e1: SIGNOFF PASS) |
| Flat timing across both levels, all four modes, setup at SS and hold at FF | 0 | setup -68.1 ps, hold -0.2 ps (fails; top-30: -96.7 ps, -5.0 ps) | own check on top-38 with bank-8, d8800f6 |
| Bank port budgets against the top's own paths | every group within budget | 14 pins miss (fails; top-30: 5 groups) | own check on top-38, d8800f6 |
| Top scan chains through both levels' final netlists | 11 chains shift | 11 of 11 pass | own check on top-38 with bank-8, d8800f6 |
| Top mutants caught, all modules and control | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | sign-off RTL checks, b30e518 (mutants check passed again in the top-38 sign-off, d8800f6, same survivors) |
| Lines and branches covered, all runs | 90% | 99.7% (1,019 of 1,022), 98.7% (391 of 396) | sign-off RTL checks, b30e518 (coverage check passed again in the top-38 sign-off, d8800f6, on the same RTL) |
| SLVT share of cells | 35% | 0.06% bank, 8.77% top | bank-8, 17b0784 (final); top-38, d8800f6 (final) |
| Die aspect, channel width | 1.2 +- 0.05, 12 um | 1.226, 11.88 um | top-29 floorplan, b30e518 (top-15 the same) |
| Bank cells at synthesis (plan about 24,000) | 72,000 (1.5 x the locked 48,000) | 24,811 | bank-8 synthesis, 17b0784 (bank-7 the same) |
| Top cells at synthesis (plan about 17,000) | 51,000 (1.5 x the locked 34,000) | 36,296 | top-38 synthesis, d8800f6 (top-29 the same) |
| Idle to full-load standard-cell power, banks | 15% | 0.31% | own check, bank-8, 17b0784 (bank-7 the same) |
| Idle to full-load standard-cell power, whole design | 15% | 5.74% (top alone 16.34%, which the own check also holds to 15% and fails) | own check on top-38 with bank-8, d8800f6 (top-30: 6.24%, top alone 17.46%) |

What is closed: the specification and review table, both protocol models and the reference
model, the full RTL of both levels, the testbench (twelve runs, all passing), the constraints of
both levels in all four modes, the flow from RTL to GDS and views with a scripted ECO stage and a
closing ECO stage, and the bank, which passes the sign-off command on a rebuild from a clean
build folder. The project's own checks exist and were each seen to fail on a bad input: the
four-state reset simulation, the Vt share, the scan shift simulation of either level, flat timing
across both levels, the idle power ratio, the bank's port budgets against the top's paths and
the RTL assertion run. Coverage and the RTL assertion run are in CI. The top's mutant score
meets both bars. Two survivors are new with the gates (27 and 100) and only hold a gate open,
which no port shows, and they are listed in `signoff/pending`. Our RTL assertion run catches 100
(commit bdbb822, seen failing on a copy of the RTL with that change), but the sign-off command's
bench builds the kit's clock gate from Liberty and cannot count its edges, so its score still lists
100. The rule that a bank write-queue group gate passes an edge only in a cycle whose pushes can
reach its group is now in the specification (section Clocks), and a checker bound into every write
queue in our RTL assertion run fails all 12 tests on a copy of the RTL with mutant 27 (commit
b076751). The command's bench may not reach inside the design, so its score still lists 27.

The last CI dry run (commit a6ef7df, fresh clone, empty HOME, beside a top tree stage on the
same machine) ended 8 passed, 0 failed in 21 min 6 s.

What is open is listed in `signoff/pending` with its figure: the top's closure on the current
RTL (its sign-off misses on top-38 under `revati_qm:slack`, `revati_qm:clocks` and
`revati_qm:electrical`), flat timing (-68.1 ps on top-38, from the late clocks of banks 1 and 3),
the top's own idle power (16.34% on top-38 against 15%) and the bank's port budgets (14 pins on
top-38).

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
| `make ci` | The test command, run by `.ci/run`: sign-off lock, design, bench, coverage and mutants on the RTL, the RTL assertion run, the bank through global placement with its gates and floorplan check, the top's synthesis, and the early constraint checks of both levels. It takes about 17 to 21 minutes on 8 threads and ends with `N passed, N failed`. |
| `make bench` | The bench on the RTL through the sign-off command |
| `make lint` | Verilator lint of the whole design |
| `make model` | The Murphi models (expected passes and expected failures) and the reference model's self-test, outside CI |
| `make bank`, `make top` | The physical flow through placement; `make -f flow/flow.mk LEVEL=qm_bank final gds abstract` takes the bank to GDS and views |
| `make check-own`, `make check-scan` | The project's own four-state reset simulation and Vt-share check, and the scan shift simulation of the bank's final netlist |
| `make signoff` | Both levels from RTL to GDS and views, the sign-off command at both levels and every own check (`tests/signoff.sh`), outside CI; about three hours on 8 threads |

`build/` holds every result and is never committed.
