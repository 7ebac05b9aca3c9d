# Revati-QM

Revati-QM is the cell-pointer queue manager of one egress pipe in a switch traffic manager. It keeps
32 queues (8 egress ports by 4 classes) of 24-bit cell pointers in four banks of SRAM, takes up to
four entries a cycle on four enqueue ports, and returns up to four entries of one queue a cycle to
the egress scheduler, with SEC-DED on every entry, memory BIST and full scan. It is built in ASAP7
for 1.0 GHz as four copies of one hardened bank partition (`qm_bank`, eight 256x32 SRAMs each)
and a top level (`revati_qm`, two 128x64 page-table SRAMs), 34 macros in all.

![Routed top level](runs/top-route.png)

The routed top level (run top-42b, which misses setup by 7.1 ps): the four banks in a 2x2 array around the spine, which holds
every top-level cell and the two page-table macros, with the plain horizontal channel between
the north and south pairs, and the island of rows for the enqueue pins' buffers at its west end. The placement of run top-15 is in `runs/top-place.png` and the routed
bank of run bank-5 in `runs/bank-route.png`.

## Status

The design is not signed off. The bank partition passes the sign-off command, and the top level
does not. The figures below come from run bank-9 (bank RTL of 1687da3, flow of 17b0784, sign-off at
commit eff302f) and run top-42b (top RTL of 0ad74e9, flow of 529a265, bank-9 in each copy, sign-off
at commit 529a265), unless a row names another run. How each figure came about is in the run
records (`runs/README.rst`), the last of them `runs/top-bridge-repair.rst`.

On top-42b the sign-off command passes 27 checks, among them hold in every mode and corner, the
port register window, the clock slew at the registers, slew and capacitance, equivalence,
crossings, LVS, DRC, IR drop, the bench on RTL and netlist, coverage and mutants. Two are open:

- slack: setup -7.1 ps at SS in func, capture and mbist, on 6 of 10,290 endpoints (-32.3 ps in
  all), from the dequeue request registers through the scheduler's room check into `good_q`
- size: 32,964 top cells without buffers and ties against a bar of 25,500

Its verdict is SIGNOFF OPEN (run with `--record` at commit 333bdef on the same database). A first
run at 529a265 had ended SIGNOFF FAIL only because `signoff/pending` still held a row for the clock
checks, which the layout passes.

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
mutant scores of 26 of 30 and 17 of 20, from the top-42b sign-off. Our RTL assertion run
(`tests/rtl_assert`) passes its 12 tests on it, including the new cases of the resets and
registers tests, which fail on the RTL before 60730f4 and 0bada07. The message model (`model/`)
covers the bridge as it is now and fails with a counterexample when the settle wait or the kept
core-reset flag is taken out.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained enqueue rate, uniform traffic | 3,600 entries / 1000 cycles | 3,999 | bench `+test=workload`, top-42b sign-off, 529a265 |
| Sustained dequeue rate, uniform traffic | 3,600 entries / 1000 cycles | 3,942 | bench `+test=workload`, top-42b sign-off, 529a265 |
| Dequeue latency, request to response | 11 cycles | 8 | every bench run; top-42b sign-off, 529a265 |
| MBIST run, mode pin to done | 8,000 cycles | 2,619 | bench `+test=mbist`, top-42b sign-off, 529a265 |
| Bank setup slack at SS, routed and extracted, all four modes | 0 | +5.0 ps | bank-9 sign-off, eff302f |
| Bank hold slack at FF, routed and extracted, all four modes | 0 | +5.6 ps | bank-9 sign-off, eff302f |
| Bank port registers from the mean clock arrival | 30 ps | 29.2 ps | bank-9 (flow report), 17b0784 |
| Bank static IR drop, DRC, LVS, equivalence, crossings | as specified | passed | bank-9 sign-off, eff302f |
| Bank mutants caught, all modules and control | 26 of 30, 14 of 20 | passed | bank-9 sign-off, eff302f |
| Bank sign-off run, all checks | SIGNOFF PASS | SIGNOFF PASS, 27 passed | bank-9 sign-off, eff302f |
| Top setup slack at SS, routed and extracted, all four modes | 0 | -7.1 ps, 6 of 10,290 endpoints (fails) | top-42b sign-off, 529a265 |
| Top hold slack at FF, routed and extracted, all four modes | 0 | +8.0 ps (+14.3 ps at SS) | top-42b sign-off, 529a265 |
| Top router markers | 0 | 0 | top-42b, 529a265 |
| Top port registers from the mean clock arrival | 50 ps | 42.3 ps | top-42b sign-off, 529a265 |
| Top clock slew at the registers, TT | 60 ps | 42.5 ps | top-42b sign-off, 529a265 |
| Top slew, capacitance and fanout | library limits | passed | top-42b sign-off, 529a265 |
| Top static IR drop (the top's share) | 2.0% | 1.84% (174.5 mW with the banks) | top-42b sign-off, 529a265 |
| Top LVS, equivalence, gate-level simulation, crossings, DRC | as specified | passed | top-42b sign-off, 529a265 |
| Top mutants caught, all modules and control | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | top-42b sign-off, 529a265 |
| Lines and branches covered, all runs | 90% | 99.7% (1,037 of 1,040), 98.8% (397 of 402) | top-42b sign-off, 529a265 |
| Top sign-off run, all checks | SIGNOFF PASS | SIGNOFF OPEN, 27 passed; slack and size open | top-42b sign-off, 333bdef |
| Flat timing across both levels, all four modes, setup at SS and hold at FF | 0 | setup -7.1 ps (the top's own paths), hold +5.4 ps (fails) | own check on top-42b with bank-9, 529a265 |
| Bank port budgets against the top's own paths | every group within budget | 4 pins miss (fails) | own check on top-42b, 529a265 |
| Top scan chains through both levels' final netlists | 11 chains shift | 11 of 11 pass | own check on top-42b with bank-9, 529a265 |
| SLVT share of cells | 35% | 0.06% bank, 8.72% top | bank-8, 17b0784 (final); own check on top-42b, 529a265 |
| Die aspect, channel width | 1.2 +- 0.05, 12 um | 1.226, 11.88 um | top-40 floorplan, 0ad74e9, used by top-42b (unchanged since top-15) |
| Bank cells at synthesis (plan about 24,000) | 36,000 (1.5 x 24,000) | 24,811 | bank-9 sign-off, eff302f |
| Top cells at synthesis, without buffers and ties (plan about 17,000) | 25,500 (1.5 x 17,000) | 32,964 (fails) | top-42b sign-off, 529a265 |
| Idle to full-load standard-cell power, banks | 15% | 0.31% | own check on top-42b, 529a265 |
| Idle to full-load standard-cell power, whole design | 15% | 5.85% (top alone 16.70%, which the own check also holds to 15% and fails) | own check on top-42b with bank-9, 529a265 |

What is closed: the specification and review table, both protocol models and the reference
model, the full RTL of both levels, the testbench (twelve runs, all passing), the constraints of
both levels in all four modes, the flow from RTL to GDS and views with a scripted ECO stage and a
closing ECO stage, and the bank, which passes the sign-off command. The project's own checks
exist and were each seen to fail on a bad input: the four-state reset simulation, the Vt share,
the scan shift simulation of either level, flat timing across both levels, the idle power ratio,
the bank's port budgets against the top's paths and the RTL assertion run. Coverage and the RTL
assertion run are in CI.

What is open is listed in `signoff/pending` with its figure: the top's setup (`revati_qm:slack`),
its size against the plan (`revati_qm:size`), flat timing (the same setup paths), the top's own
idle power (16.70%) and the bank's port budgets (4 pins). Two mutant survivors (18 and 100) only hold a gate open, which no port shows. Our RTL
assertion run catches both, but the sign-off command's bench cannot see inside the design, so its
score still lists them. Survivors 8, 23, 30, 108 and 110 have no test of their own.

The last CI dry run (commit 333bdef, fresh clone, empty HOME, beside a top sign-off run on the
same machine) ended 8 passed, 0 failed in 27 min. Alone on the machine it took about 21 minutes
at earlier commits.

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
