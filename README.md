# Revati-QM

Revati-QM is the cell-pointer queue manager of one egress pipe in a switch traffic manager. It keeps
32 queues (8 egress ports by 4 classes) of 24-bit cell pointers in four banks of SRAM, takes up to
four entries a cycle on four enqueue ports, and returns up to four entries of one queue a cycle to
the egress scheduler, with SEC-DED on every entry, memory BIST and full scan. It is built in ASAP7
for 1.0 GHz as four copies of one hardened bank partition (`qm_bank`, eight 256x32 SRAMs each)
and a top level (`revati_qm`, two 128x64 page-table SRAMs), 34 macros in all.

![Routed top level](runs/top-route.png)

The routed top level (run top-44): the four banks in a 2x2 array around the spine, which holds
every top-level cell and the two page-table macros, with the plain horizontal channel between
the north and south pairs, and the island of rows for the enqueue pins' buffers at its west end.
The placement of run top-15 is in `runs/top-place.png` and the routed bank of run bank-5 in
`runs/bank-route.png`.

## Status

The design is not signed off, because the top level misses the size bar. The bank partition
passes the sign-off command. The top level passes every other check of it, timing in every mode
and corner included, and our own checks of flat timing and the bank's port budgets pass. The
figures below come from run bank-9 (bank RTL of 1687da3, flow of 17b0784, rebuilt unchanged by
the flow of 90fc77d, signed off at 90fc77d) and run top-44 (top RTL of 0ad74e9, flow of d22108b,
bank-9 in each copy, signed off at ab904e7), unless a row names another run. How each figure came
about is in the run records (`runs/README.rst`), the last of them `runs/top-budget-close.rst`.

On top-44 the sign-off command passes 29 checks, among them setup (+8.4 ps at SS) and
hold (+8.0 ps at FF) in every mode, the port register window, the clock slew at the registers,
slew and capacitance, equivalence, crossings, LVS, DRC, IR drop, the bench on RTL and netlist,
coverage and mutants. One is open:

- size: 32,964 top cells without buffers and ties against a bar of 25,500

Its verdict is SIGNOFF OPEN. The same RTL mapped with other adder maps or without ABC's delay
target gave 32,534 to 32,964 cells, so the excess is in the logic. The enqueue scheduler and the
dequeue controller precompute flags for all 32 queues to close their one-cycle loops, and a
smaller top needs those loops restructured.

RTL freeze was declared at commit 1687da3. The top's RTL has changed since, each time for a
report named in the commit message. The bank's RTL has not changed.

| Commit | Change | Report |
|---|---|---|
| b83505e | credit return registered at the top; clock gates on the credits, flags, crossbar, response pipeline, page allocator and register access | own idle power check of top-25 (top alone 37.60%), own port budget check (`wq_pop` 777.8 ps in the top against 450) |
| 71dc1ee | response fields leave through an AND with `deq_rsp_valid`; flag gate enable from the allocator's page-table request | bank gate-level simulation; tree stage at -225 ps on the flag gate enable |
| a262fa5 | skid buffers: only the spare row is gated, from the row flags | tree stage at -129.5 ps on the skid gate enable, which came from the enqueue pins |
| b30e518 | the spare row loads the enqueue pins in every cycle while it is free | top-26: `enq2_valid` into `spare_entry_q[89]` at -48.6 ps after the tree |
| 60730f4 | a QLIMIT write of 1 to 3 sets 4, so a set always fits an empty queue | a limit of 2 and three entries for one queue in one cycle stopped every enqueue port for good |
| 0bada07 | AHB bridge: the request rises two `fab_clk` edges after the write data is taken, and a core reset seen while a transfer is held ends it with ERROR | a fabric reset in a write's data phase stored data that was never written; a write held through a short core reset was performed after it |

The bench passes 16 of 16 on this RTL, with coverage at 99.7% of lines and 98.8% of branches and
mutant scores of 27 of 30 and 17 of 20, from the top-44 sign-off. Our RTL assertion run
(`tests/rtl_assert`) passes its 12 tests on it, including the new cases of the resets and
registers tests, which fail on the RTL before 60730f4 and 0bada07. The resets test also cuts a
register write by a fabric reset at each of the first four edges of its data phase, with other
data on `ahb_hwdata` during the reset; it fails when the bridge's holding registers reload while a
transfer is held (the load condition in `qm_ahb_slave.sv` negated) and passes on this RTL. The message model (`model/`)
covers the bridge as it is now and fails with a counterexample when the settle wait or the kept
core-reset flag is taken out.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained enqueue rate, uniform traffic | 3,600 entries / 1000 cycles | 3,999 | bench `+test=workload`, top-44 sign-off, ab904e7 |
| Sustained dequeue rate, uniform traffic | 3,600 entries / 1000 cycles | 3,942 | bench `+test=workload`, top-44 sign-off, ab904e7 |
| Dequeue latency, request to response | 11 cycles | 8 | every bench run; top-44 sign-off, ab904e7 |
| MBIST run, mode pin to done | 8,000 cycles | 2,619 | bench `+test=mbist`, top-44 sign-off, ab904e7 |
| Bank setup slack at SS, routed and extracted, all four modes | 0 | +5.0 ps | bank-9 sign-off, 90fc77d |
| Bank hold slack at FF, routed and extracted, all four modes | 0 | +5.6 ps | bank-9 sign-off, 90fc77d |
| Bank port registers from the mean clock arrival | 30 ps | 29.2 ps | bank-9 (flow report), 17b0784 |
| Bank static IR drop, DRC, LVS, equivalence, crossings | as specified | passed (IR 0.40%) | bank-9 sign-off, 90fc77d |
| Bank mutants caught, all modules and control | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | bank-9 sign-off, 90fc77d |
| Bank sign-off run, all checks | SIGNOFF PASS | SIGNOFF PASS, 28 passed | bank-9 sign-off, 90fc77d |
| Top setup slack at SS, routed and extracted, all four modes | 0 | +8.4 ps | top-44 sign-off, ab904e7 |
| Top hold slack at FF, routed and extracted, all four modes | 0 | +8.0 ps (+14.3 ps at SS) | top-44 sign-off, ab904e7 |
| Top router markers | 0 | 0 | top-44, d22108b |
| Top port registers from the mean clock arrival | 50 ps | 42.3 ps | top-44 sign-off, ab904e7 |
| Top clock slew at the registers, TT | 60 ps | 42.5 ps | top-44 sign-off, ab904e7 |
| Top slew, capacitance and fanout | library limits | passed | top-44 sign-off, ab904e7 |
| Top static IR drop (the top's share) | 2.0% | 1.84% (174.5 mW with the banks) | top-44 sign-off, ab904e7 |
| Top LVS, equivalence, gate-level simulation, crossings, DRC | as specified | passed | top-44 sign-off, ab904e7 |
| Top mutants caught, all modules and control | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | top-44 sign-off, ab904e7 |
| Lines and branches covered, all runs | 90% | 99.7%, 98.8% | top-44 sign-off, ab904e7 |
| Top sign-off run, all checks | SIGNOFF PASS | SIGNOFF OPEN, 29 passed; size open (fails) | top-44 sign-off, ab904e7 |
| Flat timing across both levels, all four modes, setup at SS and hold at FF | 0 | setup +7.3 ps, hold +5.6 ps | own check on top-44 with bank-9, d22108b |
| Bank port budgets against the top's own paths | every group within budget | passed (`wq_pop` outside hold 1.1 ps inside its budget) | own check on top-44, d22108b |
| Top scan chains through both levels' final netlists | 11 chains shift | 11 of 11 pass | own check on top-44 with bank-9, d22108b |
| SLVT share of cells | 35% | 0.06% bank, 8.74% top | bank-8, 17b0784 (final); own check on top-44, d22108b |
| Die aspect, channel width | 1.2 +- 0.05, 12 um | 1.226, 11.88 um | top-40 floorplan, 0ad74e9, used by top-44 (unchanged since top-15) |
| Bank cells at synthesis (plan about 24,000) | 36,000 (1.5 x 24,000) | 24,811 | bank-9 sign-off, 90fc77d |
| Top cells at synthesis, without buffers and ties (plan about 17,000) | 25,500 (1.5 x 17,000) | 32,964 (fails) | top-44 sign-off, ab904e7 |
| Idle to full-load standard-cell power, banks | 15% | 0.31% | own check on top-44, d22108b |
| Idle to full-load standard-cell power, whole design | 15% | 5.85% (top alone 16.70%, which the own check also holds to 15% and fails) | own check on top-44 with bank-9, d22108b |

What is closed: the specification and review table, both protocol models and the reference
model, the full RTL of both levels, the testbench (twelve runs, all passing), the constraints of
both levels in all four modes, the flow from RTL to GDS with a scripted ECO stage and a closing
ECO stage, the hand-off views (`make handoff`), the bank, which passes the sign-off command, and
the top's timing, which passes in every mode and corner, in flat timing across both levels and
against the bank's port budgets.
The project's own checks exist and were each seen to fail on a bad input: the four-state reset
simulation, the Vt share, the scan shift simulation of either level, flat timing across both
levels, the idle power ratio, the bank's port budgets against the top's paths and the RTL
assertion run. Coverage and the RTL assertion run are in CI.

What is open is listed in `signoff/pending` with its figure: the top's size against the plan
(`revati_qm:size`) and the top's own idle power (16.70%). Four
mutant survivors of the sign-off's draws (23, 30, 108 and 110) cannot be seen at the ports, and
the pending row gives the reason for each. Two more (18 and 100) only hold a gate open, which no port
shows. Our RTL assertion run catches both, but the sign-off command's bench cannot see inside the
design, so its score still lists them.

The last CI dry run (commit d8bd969, fresh clone, empty HOME, with a 4-thread layout step running
beside it) ended 8 passed, 0 failed in 1,124 s, within the aim of about 20 minutes, since the RTL
checks now run beside the physical ones. With the sign-off command replaced by a stub that fails,
the same script counted the four sign-off steps of both groups as failed (4 passed, 4 failed,
exit status 1). `make ci` on commit 98d5aa2, in a working checkout with an empty `build/`, ended
8 passed, 0 failed in 1,043 s.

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
| `make ci` | The test command, run by `.ci/run`: sign-off lock, design, bench, coverage and mutants on the RTL, the RTL assertion run, the bank through global placement with its gates and floorplan check, the top's synthesis, and the early constraint checks of both levels. The RTL checks run beside the physical ones, and the run ends with its wall time and `N passed, N failed`. |
| `make bench` | The bench on the RTL through the sign-off command |
| `make lint` | Verilator lint of the whole design |
| `make model` | The Murphi models (expected passes and expected failures) and the reference model's self-test, outside CI |
| `make bank`, `make top` | The physical flow through placement; `make -f flow/flow.mk LEVEL=qm_bank final gds abstract` takes the bank to GDS and views |
| `make check-own`, `make check-scan` | The project's own four-state reset simulation and Vt-share check, and the scan shift simulation of the bank's final netlist |
| `make handoff` | The hand-off views of both levels (GDS, LEF, Liberty at three corners, netlist, SPEF and an SDC for each mode) in `build/handoff/`, with a checksum manifest for each level |
| `make signoff` | Both levels from RTL to GDS and views, the sign-off command at both levels and every own check (`tests/signoff.sh`), outside CI; about three hours on 8 threads |

`build/` holds every result and is never committed.
