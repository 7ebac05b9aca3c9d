# Models

We check the protocols of the queue manager with two small Murphi models before the RTL, and we keep
a cycle-level Python model of the block at its core ports. `make -C model model` builds every model
setting with rumur (Debian package `rumur`), compiles the verifier with `gcc -O2 -mcx16`, runs it
with two threads and a limit of five minutes, and fails when a run gives the wrong verdict. It runs
outside CI and takes about ten minutes. Build output goes to `BUILD` (default `../build/model`).

Each model has constants that put back the behaviour from before a design-review fix. A run with the fix
must find no error, and a run without it must fail on the check that the fix is for, so every fix is
shown to be both needed and sufficient at the model's size. `run_murphi.py` sets the constants in a
copy of the model, and the Makefile names the check that each failing run must report.

## Messages model

`murphi/qm_messages.m` has two parts that share no state, checked in separate runs.

The bank part holds the messages between the top and one bank: writes on the `wr_*` lanes against
column credits, pops and credit returns, allocation requests (one at the bank at a time), grants,
frees in any order and with any delay, and reads with write-queue forwarding. It has two queues, a
ring of three slots per queue, one-entry pages and six pages in the bank, which is the worst-case
demand, as 128 pages are for 32 queues. The queue cap is one entry, from the same rule as 224 =
(16 - 2) x 16. The write queue holds three entries, the fewest at which a reallocated page can
still have the old owner's write queued behind the new owner's write to the same word. Page ids
are a scalarset, so the bank may grant any free page. A read is issued only for an entry that is
already in the write queue, which is what the visibility rule guarantees.

The bridge part holds the AHB-Lite slave, the four-phase request and acknowledge pair with its
two-flop synchronizers, the core-reset flag, the core side and one register. Between two fabric
edges the core domain has two or three edges. A core access takes one to eight core cycles, and
`WAIT_CYCLES` is 16. Either reset pin can be asserted at any time, and a fabric reset also resets
the manager, which drops its transfer and stops driving the write data at once. The fabric reset
follows the pin through both synchronizer flops, so the slave keeps running for the two edges that
sample the pin low and resets from the next. The fabric side holds a loaded transfer for
`SETTLE_CYCLES` (2) edges before it raises the request, and it keeps a core-reset flag seen during
a transfer's hold until the transfer ends. The fabric pin may rise after two edges instead of the
four that the Resets section of the interface specification requires, which only adds behaviour.

Both parts check that every page has exactly one holder (the bitmap, a free or grant in flight, or
one slot of one queue), that credits account for every write, that every read returns the entry it
expects, that no transfer is answered with another one's data, served twice or served after its
answer, and that an unexpected message (a grant for a valid next page, a write into a full write
queue, an acknowledge with no request) is an error. The bridge part also checks that a request
never rises for write data that the manager had stopped driving, and that a transfer whose hold saw
the core-reset flag is never served and never answered OKAY. A liveness property requires that
every state can drain to idle, which is our deadlock check. The check on the kept flag defines
"seen" as the synchronized flag being high at a fabric edge during the hold, the same signal that
the slave itself keeps, so it checks the slave against that definition and not against the core
reset pin's own window.

## Pipeline model

`murphi/qm_pipeline.m` steps the enqueue and dequeue pipeline one core cycle per rule firing. It has
the tail state with next page and valid bit, the head state with next head page and valid bit, the
visible tail behind three delay stages (V = 4), the page table with slot-pair rows and no write mask,
the pending bits with a per-bank arbiter, the page-table write queue, the bank bitmaps with the held
request and bypass, frees behind the last read, the all-or-nothing enqueue set of two ports and the
reload of the next head page. It has two banks (slot s of queue q in bank (q + s) mod 2), a ring of
six slots, two-entry pages read one entry at a time, and a page-table latency of one cycle, because
a page is two reads long here against four in the design. Each queue is rotated by two slots to
keep its head in slot 0 or 1, which keeps every bank and slot pair.

Both queues at full depth exceed five minutes (more than four million states), so the model runs
in two settings. One deep queue (cap 5) with two pages a bank reaches page-table fetches of the
next head page and requests at an empty bitmap, and its banks may take any number of cycles to
grant. A slow grant matters because the stale next head page only appears when the allocation
round trip is longer than V. Two shallow queues (cap 2) with two pages a bank reach contention
between queues for one bank, with grants in the cycle after the request, because slow grants in
that setting also exceed five minutes. Column credits and the write queue are left to the
messages model, the response lanes to the Python model. Neither Murphi model has limit registers,
core reset or MBIST.

## Results

Post-fix runs must report no error, and runs with a fix removed must fail. A failing run stops at
the first error that either thread finds, so its state count varies from run to run. The liveness
proof takes most of the time of a passing run (about three quarters for `pipeline_two`). The whole
set ran its verifiers for 8.2 minutes with two threads, not counting the builds.

| Run | Fix removed | Verdict | States | Time |
|---|---|---|---|---|
| messages_bank | none | no error | 765,224 | 114 s |
| messages_bank_r2_drop | held request (request dropped) | deadlock | 63,494 | 3 s |
| messages_bank_r2_in_use | held request (in-use page granted) | page with two holders | 1,166 | 0.1 s |
| messages_bank_oldest_wins | youngest match wins | read returned another entry | 2,169 | 0.1 s |
| messages_bridge | none | no error | 1,399,068 | 149 s |
| messages_bridge_r4_no_wait | waiting states after reset | request served after its answer | 9,352 | 0.3 s |
| messages_bridge_r4_short_reset | `WAIT_CYCLES` | acknowledge high with no request | 66,765 | 2.5 s |
| messages_bridge_stretch | core-reset flag hold | request served after its answer | 9,761 | 0.3 s |
| messages_bridge_load_early | holding registers loaded with the request | request served twice | 185,121 | 11 s |
| messages_bridge_5_3 | address capture in fabric reset | read answered with another transfer's data | 118 | 0.0 s |
| messages_bridge_no_settle | settle delay (request raised with the load) | request raised for write data the manager no longer drove | 204 | 0.0 s |
| messages_bridge_short_settle | one of the two settle edges | request raised for write data the manager no longer drove | 119 | 0.0 s |
| messages_bridge_no_reset_seen | core-reset flag kept for the held transfer | request served after its hold saw the core-reset flag | 52,685 | 1.9 s |
| pipeline_one | none | no error | 9,777 | 1.8 s |
| pipeline_one_r3 | reload of the next head page | head crossed before its next page was valid | 385 | 0.0 s |
| pipeline_one_r5 | tail page as row-mate | page-table read of an empty entry | 2,157 | 0.1 s |
| pipeline_one_r2_drop | held request (request dropped) | deadlock | 5,293 | 0.3 s |
| pipeline_one_r2_in_use | held request (in-use page granted) | page with two holders | 1,717 | 0.1 s |
| pipeline_two | none | no error | 307,999 | 205 s |
| pipeline_two_5_1 | pending bits (request queue of one entry a bank) | request queue overflow | 15,319 | 1.3 s |
| pipeline_two_r2_drop | held request (request dropped) | deadlock | 7,759 | 0.8 s |

## Python model

`qm_model.py` models the block at its core ports cycle by cycle: skid buffers with one registered
ready, the all-or-nothing set with column credits, next-page holds and the limit rule, the visible
tail (V = 4), the head stage with n = min(4 - head[1:0], visible tail - head), the response 8 cycles
after the request with lanes by column, and write-queue pops that wait in the cycles in which their
bank reads its macros. Internal delays that the ports do not show (preallocation, push and credit
return) are fixed constants near the top of the file.

`python3 qm_model.py --throughput` offers four entries a cycle to random queues, with a dequeue
request every cycle to the next non-empty queue in round-robin order, and prints the sustained rates
for each allowed `WQ_DEPTH`. `--selftest` checks visibility, latency, lanes, the empty response, the
limit hold and the rates at the chosen depth. It takes `--visibility`, `--latency` and `--wq-depth`
to run the model with another value, and it fails with `--visibility 3`, `--latency 7` or
`--wq-depth 3`.

| WQ_DEPTH | Enqueue per 1000 cycles | Dequeue per 1000 cycles | Lowest credit |
|---|---|---|---|
| 8 | 4000 | 3956 | 0 |
| 12 | 4000 | 3956 | 3 |
| 16 | 4000 | 3956 | 7 |
| 20 | 4000 | 3956 | 11 |
| 24 | 4000 | 3956 | 15 |

The rates are far above 3,600 at every depth, and a column never holds more than nine writes, so
16 leaves seven credits of margin. A depth below four can stall the ports for good, because a set
of four entries for one column can never find enough credit.
