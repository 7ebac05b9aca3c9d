Revati-QM design specification
==============================

Revati-QM is the cell-pointer queue manager of one egress pipe in a 51.2 Tb/s switch traffic
manager. The switch carries eight of them, one per pipe of eight 800G egress ports. Each keeps
32 queues (8 egress ports by 4 classes) of 24-bit entries, takes up to four entries a cycle from
the ingress pipe and returns up to four entries of one queue a cycle to the egress scheduler. It
is built in ASAP7 for 1.0 GHz, with about 113,000 cells and 34 SRAM macros, and it carries its
own memory BIST and full scan.

The queue organisation is the array with circular pointers of "System-level Exploration of
Queuing Management Schemes for Input Queue Packet Switches" (Section 3). We keep a head and a
tail pointer per queue into a circular array, but the array is cut into 16-entry pages that are
allocated on demand from shared banks, so the queues share the storage as a linked list would
while each queue still reads and writes by pointer arithmetic.

What the ports and registers show, with every rule that verification needs, is in the Revati-QM
interface specification. This document explains how the design meets it, and derives the sizes
and margins.


Organisation
------------

The storage sits in four identical banks, each a hardened partition ``qm_bank`` with eight
fakeram7_256x32 macros. The top level ``revati_qm`` holds everything that looks at more than one
bank, and two fakeram7_128x64 page-table macros.

.. list-table:: Units
   :header-rows: 1
   :widths: 10 28 62

   * - Level
     - Unit
     - Job
   * - top
     - enqueue scheduler
     - Skid buffers, ranking of ports, tail state, column credits, crossbar
   * - top
     - page allocator
     - Preallocation pending bits, one arbiter per bank, page-table writes
   * - top
     - page table
     - Slot-to-page map of every queue, two macros split by queue parity
   * - top
     - dequeue controller
     - Head state, visible tail, next-page fetch, frees, response, non-empty bitmap
   * - top
     - register file and AHB-Lite subordinate
     - Clock-domain bridge, limits, counters, MBIST control and results
   * - top
     - MBIST sequencer
     - Mode synchronizer, drain, start, result collection, re-initialisation, top engine
   * - bank
     - write queues
     - One per column, four pushes and one pop a cycle, lookup for forwarding
   * - bank
     - free-page bitmap
     - 128 pages, one allocation and one free a cycle
   * - bank
     - read pipeline
     - Row read, forwarding merge, SEC-DED correction, output register
   * - bank
     - MBIST engine
     - March C- on the eight macros

The data flow is short. An entry enters a skid buffer at a west port, the scheduler gives it a
position in its queue, and the crossbar sends it to the bank and column that hold that position.
The bank encodes it and parks it in the column's write queue until the macro is free. A request
enters at the east port, the dequeue controller picks the row that holds the queue's oldest
entries, the bank reads the row, merges writes still waiting for it, corrects it and returns
it, and the top masks it to the lanes that were asked for.

.. code-block:: text

   enqN -> skid buffers -> scheduler -> crossbar reg --wr_*--> bank input reg -> encoder
                            |    ^                                   -> column write queue -> macro
               tail updates |    | head_pos                                      |
                            v    |                                         lookup |
   deq_req -> input reg -> head stage -> read reg --rd_*--> bank input reg -> macro read
                                                                  -> merge, correct -> output reg
   deq_rsp <- response reg <- mask <- return reg <------------------------- rd_data


Storage arithmetic
------------------

Queues, slots and pages
~~~~~~~~~~~~~~~~~~~~~~~

A queue is a ring of 16 slots, and each slot holds one 16-entry page while the queue occupies
it. A position is 8 bits, slot in [7:4] and offset in [3:0], and the queue holds the positions
from head to tail − 1 (mod 256), so its count is tail − head in 8 bits.

The tail must always have a preallocated page ready for the slot after the tail slot, and that
slot must not be the head slot. With the head at offset *o* of slot *h* and *c* entries, the tail
slot is *h* + ⌊(*o* + *c*)/16⌋, so we need ⌊(*o* + *c*)/16⌋ ≤ 14 for every *o* up to 15:

   *c* ≤ 14 × 16 + 15 − 15 = 224.

At 225 entries with the head at offset 15 the tail lands on offset 0 of slot *h* + 15, and the
preallocation for the next slot would be slot *h* itself. The hardware cap is therefore 224
entries (14 full pages), which also leaves the 8-bit count clear of 256, so full and empty never
look alike.

Banks and page ids
~~~~~~~~~~~~~~~~~~

Slot *s* of queue *q* always takes its page from bank (*q* + *s*) mod 4. Of the 16 slots of a
queue exactly four map to each bank, so a queue never holds more than four pages of one bank,
and 32 queues need at most 32 × 4 = 128 pages of a bank. A bank holds 512 rows of four entries,
which is 2,048 entries or exactly 128 pages of 16. No bank-select logic is needed, and a page id
is 7 bits within its bank.

The count has no slack. With every queue at 224 entries and its head at offset 15, all 16 slots
of every queue are in use (15 occupied and one preallocated), so every bank is full. A queue that
frees its old head page in bank *b* while its tail asks bank *b* for the next preallocated page
can have the request arrive first. The bank then holds the request and serves it from the next
free, with a bypass from free to grant in the same cycle. The wait is short because the page that
it waits for is already being freed.

After reset queue *q* owns page *q* div 4 of bank *q* mod 4 as its slot-0 page. Eight queues map
their slot 0 to each bank, so every bitmap leaves reset with pages 0 to 7 in use, and each of the
32 queues starts with a pending preallocation for slot 1.

Rows and columns
~~~~~~~~~~~~~~~~

The entry at offset *o* of page *p* lives in column *o*\ [1:0] and row {*p*, *o*\ [3:2]} of its
bank, a 9-bit row (128 pages × 4 rows = 512). Consecutive entries of a queue fall in consecutive
columns, so the four entries that one cycle can write to one queue always land in four different
columns, and a dequeue of one row returns up to four consecutive entries in one read.

A column is two 256x32 macros stacked by row bit 8 (macro index row[8], macro address
row[7:0]). A bank has four columns, so eight macros, and the block 32 bank macros plus the two
page-table macros, 34 in all.

Codeword
~~~~~~~~

An entry is stored as a 30-bit extended Hamming codeword: 24 data bits, 5 Hamming check bits,
because 2\ :sup:`5` ≥ 24 + 5 + 1, and one overall parity bit for double-error detection. It fits
the 32-bit macro word with two bits to spare, which are written as zero. We use every syndrome of
weight two and three and four of the five of weight four, so every check bit covers 13 or 14 data
bits and the XOR trees stay balanced. The layout is given in the interface specification.

Page table
~~~~~~~~~~

The page table maps each (queue, slot) to a 7-bit page id: 32 × 16 = 512 entries. Split by queue
parity over the two 128x64 macros, each holds 16 queues × 16 slots = 256 entries in 128 rows, so
a row holds a slot pair 2\ *k*, 2\ *k* + 1 of one queue. Slot *s* of queue *q* is at row
{*q*\ [4:1], *s*\ [3:1]} of the macro of *q*'s parity, with the even slot's page in bits [6:0]
and the odd slot's in bits [38:32]. A read has a fixed latency of three cycles: the request is
registered at the macro inputs, the macro is clocked, and the page is selected into an output
register. The macro has no write mask, so every write writes the whole row, and the allocator
arranges that it never needs the old row:

* Preallocating an even slot 2\ *k* writes the new page with an empty odd half. The odd slot is
  not allocated yet.
* Preallocating an odd slot 2\ *k* + 1 writes the new page together with the tail page, because
  the tail is then in slot 2\ *k* and its page is in the tail state.

No read-modify-write is needed, and the table needs no initial contents, because slot 0 of every
queue starts in the head and tail state and is written to the table the first time the queue
preallocates slot 1.


Enqueue path
------------

Skid buffers and the set
~~~~~~~~~~~~~~~~~~~~~~~~

Each port has a two-entry skid buffer, so ``enqN_ready`` can come from a register. One ready
register drives all four ports (see Resets for its gating), and it is forced low while MBIST
mode is being entered or is active. The four buffers hold two rows, and each row holds the
entries accepted in one cycle together as a set. The rows advance together, all or nothing. A
port that was idle in a cycle leaves its place in that row empty, and while the head row waits
a new entry on such a port goes into the second row, not into the empty head place. The set that
the scheduler checks is therefore always the oldest group accepted. That is what keeps the order
rule across ports and cycles: a set either goes ahead whole, in port order, or waits whole, and
no later entry can join it.

Scheduler loop
~~~~~~~~~~~~~~

The scheduler runs a one-cycle loop, because every port can name the same queue every cycle. In
one cycle it reads the tail state of the (up to) four target queues, ranks the ports that name
the same queue (port order), gives each entry its position, checks the set, and writes the new
tail state back. The tail state of a queue is its tail position, tail page, next page and a
next-valid bit.

A set goes ahead only if, for every entry:

* every bank that the set writes had at least eight credits in each of its columns one cycle
  earlier (see Credits),
* every queue whose tail crosses a page boundary in this set has next-valid, and
* its queue stays within its limit and the 224 cap.

A crossing (the tail moving from slot *s* to *s* + 1, also when it lands exactly on offset 0)
moves the tail page to the next page, clears next-valid and sets the queue's pending bit for a
preallocation of slot *s* + 2.

Credits
~~~~~~~

There are 16 credit counters, one per bank column, each reset to ``WQ_DEPTH``. The counting is
exact: a write sent to a column takes one credit, and each ``wq_pop`` pulse of that column gives
one back. The pulses are registered at the top before they are counted, because the pin sits up
to 125 um from the counters and the count feeds the open flags below in the same cycle. The check is coarser, because counting a set's writes per column would lengthen the
scheduler loop. A set goes ahead only if every bank that it writes has at least four free places
in each of its four columns after every earlier set, which covers the worst case of all four
entries in one column. When a queue's entries run past the end of its tail page, the bank of the
next page is written too and is checked as well. The loop cannot wait for the writes of the set
before it, so each bank has a registered open flag, set when every one of its four columns has
at least eight credits after the writes already sent. The set of the cycle in between takes at
most four places of one column, so the next set still finds four.

``WQ_DEPTH`` must be at least 4 for a set of four entries for one column to fit at all, and at
least 8 for the registered flag ever to open, or the ports stall for good. The allowed range of
8 to 24 meets both. On uniform traffic the 3.6 entries a cycle spread over 16 columns, so each column takes 3.6 / 16 = 0.225 writes a cycle
on average. A column's macro can pop once in every cycle in which its bank is not reading. The
dequeue side reads about one row a cycle spread over four banks, so a macro is free for pops in
about three cycles out of four, and the write queue runs at 0.225 / 0.75 = 0.3 of its rate.

The credit loop is about six cycles: schedule in *s*, bank port in *s* + 1, push at the end of
*s* + 2, first pop in *s* + 3, pulse in the top's register in *s* + 5 and counted by *s* + 6. A
column fed one write every cycle therefore needs about six credits above the threshold of eight.
The planned 16 leave eight, which also absorb a burst in which all four ports hit one column (net three more entries
a cycle) for about two cycles. At the smallest allowed depth of 8 a bank opens only with its
write queues empty, which the average of about 1.1 writes in flight per column allows often, but
a burst holds the ports. The workload run measures the rate at the planned depth.

We keep 16. At that depth the bank synthesizes to 24,921 cells in the flow, buffers included,
close to the plan of about 24,000 in Floorplan below. Each unit of depth costs about 1,260 cells
(14,855 at a depth of 8 and 34,586 at 24).

Preallocation
~~~~~~~~~~~~~

Each queue has one pending bit, and it never has more than one preallocation outstanding,
because its tail cannot cross again before the next page is valid. Per bank, a round-robin
arbiter picks one pending queue whose wanted slot maps to that bank, and it sends ``alloc_req``
only when no request is outstanding at that bank and a place is reserved in the page-table write
path of the queue's parity. The granted page is written into the page table, and only then is
next-valid set and the pending bit cleared. No request can be lost, because there is no request
queue to overflow. Four queues that close pages in one bank in one cycle are served one after
another. Each of them can hold the enqueue side only if its tail reaches its next crossing, 16
entries later, before its page has arrived.

On uniform traffic the queues cross a page every 16 / 3.6 ≈ 4.4 cycles in total, about one
crossing per bank every 18 cycles, while a bank can serve a preallocation every few cycles.

Room check
~~~~~~~~~~

No entry is ever discarded at a limit. The room check uses the scheduler's own tail and the
dequeue controller's registered head, so it counts entries that are not visible yet and never
lets a queue exceed its limit. A set that would take any queue past its limit waits in the skid
buffers, and the per-port ``LIMIT_HOLD`` counters count the cycles. The cost is head-of-line
blocking: one queue at its limit holds all four ports. Admission belongs to the ingress pipe,
which sees ``nonempty`` and can read each queue's count.

A set can give one queue up to four entries, so a limit of 1 to 3 would hold such a set even
with its queue empty, and with it every port for good. The register file therefore stores a
write of 1 to 3 as 4, and the room check itself stays a plain compare.

To keep the subtraction and the compare out of the scheduler loop, the room of each queue for
one to four more entries is registered a cycle ahead, from the head position of that cycle. The
head register is written at the end of the head stage, so a dequeue's room reaches the scheduler
two cycles after its head stage, which is three cycles after the request. The interface
specification states the resulting rule at the ports.

Crossbar and visibility
~~~~~~~~~~~~~~~~~~~~~~~

A set scheduled in cycle *s* is registered in the crossbar register at the end of *s* and is on
the bank's ``wr_*`` ports in cycle *s* + 1. The bank pushes it into its write queue at the end of
*s* + 2, and from then on a read of its row sees it. A read sent by the dequeue side for a
request taken in cycle *r* reaches the bank's ``rd_*`` ports in cycle *r* + 2 after the head
stage in *r* + 1, so the bank's rule is met as soon as *r* + 2 ≥ *s* + 2.

We delay the visible tail further than that. The scheduler's tail updates of cycle *s* are
registered at the end of *s*, carried to the dequeue controller and written to the visible-tail
register at the end of *s* + 3, and the head stage of a request taken in *r* runs in *r* + 1. An
entry taken in *t* with its set in *s* = *t* + 1 is then seen by a request taken in *t* + 4 or
later, which gives V = 4. The read then reaches the bank three cycles after the bank's earliest
point. Those three cycles pay for the registered hop of the update lanes across the spine and
leave the bank free to add a stage on its write path without any change at the top. The cost is
only latency for a queue that was empty, not throughput.

The visible tail is a separate register per queue, written only by the delayed copy of the
scheduler's updates, so every state field still has one writer.


Dequeue path
------------

Head stage
~~~~~~~~~~

A request is registered in cycle *r*. In *r* + 1 the head stage reads the queue's head state
(head position, head page, next head page with its valid bit) and its visible tail, takes
*n* = min(4 − head[1:0], visible tail − head) entries, and writes the head back in the same cycle,
so back-to-back requests to one queue work every cycle. The row address is {head page,
head[3:2]} in bank (*q* + head slot) mod 4, and the lane mask is *n* bits from head[1:0].

Page crossing
~~~~~~~~~~~~~

The read that takes offset 15 moves the head to the next slot. The head page becomes the next
head page, the old page is freed to its bank (presented in the same cycle as that last read or
later, never earlier), and the page of the following slot is fetched. With *d* = tail slot − new
head slot (mod 16, from the current tail state):

.. list-table:: Source of the next head page
   :header-rows: 1
   :widths: 20 80

   * - *d*
     - Source
   * - 0
     - The tail's next page, if next-valid
   * - 1
     - The tail page
   * - 2 or more
     - A page-table read, which returns three cycles later

While the next head page is not valid it is reloaded every cycle from the tail state. This is the
case of a shallow queue that drains and refills at full rate: the head enters the tail's slot
while the tail's preallocated page is still on its way, so a value fetched once at the crossing
would be stale. The page is always in time for its first read. The tail cannot enter a slot
before its page is valid, the head reaches that slot at least V cycles after the tail, and
back-to-back requests cross a page at most every four cycles while a page-table read takes three.

Page-table reads have priority over preallocation writes on each macro. They never address the
same row, because a read is for a slot between the head and the tail and a write is for the
slot after the tail, and with the 224 cap these slots never share a slot pair.

Latency
~~~~~~~

.. list-table:: Dequeue pipeline
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Stage
   * - *r*
     - Request registered at the top input
   * - *r* + 1
     - Head stage, then the read register of the crossbar
   * - *r* + 2
     - On the bank's ``rd_*`` ports, bank input register
   * - *r* + 3
     - Macro address at the pins, macro clocked, write-queue lookup
   * - *r* + 4
     - Read data registered at the macro pins
   * - *r* + 5
     - Forwarding merge and SEC-DED correction, bank output register
   * - *r* + 6
     - ``rd_data`` crosses to the top, bank select and lane mask, return register
   * - *r* + 7
     - ECC counts, response register
   * - *r* + 8
     - Response on the port

The latency is 8 cycles against the limit of 11, which leaves three cycles to spend if a stage
proves too long, for example a second register on the 96-bit return across the spine.

Non-empty bitmap and counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``nonempty[q]`` is registered from visible tail ≠ head, and ``QCOUNT`` reads visible tail −
head. Both therefore count only entries that a request would return.


Bank partition
--------------

Write queues
~~~~~~~~~~~~

A write on ``wr_*`` in cycle *j* is captured at the bank input register at the end of *j*,
encoded in *j* + 1 and pushed into its column write queue at the end of *j* + 1. Each column's
write queue takes up to four pushes a cycle (lane order is age order, lane 3 youngest) and gives
one pop, which writes its oldest entry into the macro. There is no pop in a cycle in which the
read uses the macros, and none in MBIST mode.

A read looks up every column's write queue in the cycle in which the macro is clocked, and for
each column the youngest matching row wins over older ones and over the macro. Youngest-wins
matters because a page can be freed after a read that was served by forwarding, be reallocated,
and get a new write to the same row while the old one still waits. Pops are in order, so the
macro also ends with the youngest.

Read pipeline
~~~~~~~~~~~~~

``rd_valid`` in cycle *k* goes to the input register, the macro is clocked at the end of *k* + 1,
the read data is registered at the macro pins at the end of *k* + 2, merged with the forwarded
words and corrected, and registered again at the partition's output port at the end of *k* + 3.
``rd_data`` is valid in *k* + 4. The 218 ps macro read gets a whole cycle of its own, and the
SEC-DED decoder and the forwarding mux share the next one, because the registered read data sits
next to the macro pins.

Free bitmap
~~~~~~~~~~~

The bitmap holds 128 bits, takes one allocation and one free a cycle, and grants within a few
cycles. A request that finds the bitmap empty waits and is served by the next free through a
same-cycle bypass from the free to the grant. With the cap this is the only case in which a bank
runs out of pages.


Register port and bridge
------------------------

The AHB-Lite subordinate runs on ``fab_clk`` and passes each transfer to the core domain by a
four-phase request and acknowledge through ``qm_sync2`` synchronizers in both directions.
Address, write data and read data sit in registers without reset, and the handshake holds them
still while the other side samples them. The fabric side loads the address and write data as it
leaves its idle state for a transfer, not in the AHB address phase, because after a fabric reset
the core side can still be reading the registers for a request that the reset cut off. It raises
the request two ``fab_clk`` edges after the load, so that a fabric reset whose pin was already
low when the write data was sampled clears the state before the request can rise. The core side performs the
access in the register file and holds the read data before it raises the acknowledge.

A reset of one side must not let the handshake slip a phase, so each side leaves reset in a
waiting state. The core side serves no request until it has seen request low. After a fabric
reset, and after a transfer that a core reset ended with ERROR, the fabric side waits with
request low for 16 ``fab_clk`` cycles (40 ns) and then until it sees acknowledge low before it
starts a transfer. The wait covers an acknowledge that the core side can still raise for a
request it saw before the reset:

.. list-table:: Bound on a stray acknowledge
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time
   * - Request through the core synchronizer
     - ≤ 3 ns
   * - Longest core access
     - 8 ns
   * - Acknowledge through the fabric synchronizer
     - ≤ 7.5 ns
   * - Request low through the core synchronizer, acknowledge falls
     - ≤ 4 ns
   * - Acknowledge low through the fabric synchronizer
     - ≤ 7.5 ns
   * - Total
     - ≤ 30 ns

The core-reset state is passed to the fabric side through a synchronizer. After the
synchronized core reset ends it stays high for 10 more core cycles, which covers two fabric
cycles and the two core cycles of the request synchronizer (7 ns). The fabric side therefore
sees even the shortest legal core reset: a flag seen at any time while a transfer is held is kept
until that transfer ends, and the transfer then ends with ERROR. Every request raised before it saw the flag is
still seen by the core side, which leaves its waiting state only once its flag is low and the
request is low. The Models section below shows the failure that this rule prevents.
While the fabric side sees the core in reset it answers every transfer with ERROR, and the
outstanding one too. It answers only from its idle state and its settle wait, so a transfer that comes during the
16-cycle wait after an earlier ERROR, or after a fabric reset, sits out the rest of the wait
first. That is where the wait states before a core-reset ERROR come from.

The AHB address-phase register captures whenever ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high, also while the synchronized fabric reset is still active after the pin
has risen. The manager leaves reset with the same pin and can start a transfer two cycles before
our synchronizer lets go, so we hold it with ``ahb_hreadyout`` low and serve it when the reset
ends instead of losing it.


Memory BIST
-----------

There is one March C- engine (``qm_march``) in each bank for its eight macros and one at the top
for the two page-table macros. Each engine drives all its macros with one address sequence and
checks every macro's read word, keeping a fail flag and the first failing address per macro. The
test muxes sit in the SRAM wrappers on every macro input, behind the registers that already feed
the macro, so the functional paths keep their cycle counts.

The sequencer synchronizes ``mbist_mode``. When the level rises it holds both ports not ready,
waits 16 cycles so that every accepted read has left the pipeline (the response latency is 8),
switches the test muxes, and starts all five engines together. No response can carry test data.
When the engines are done it reads each bank's eight results through the bank's select port and
keeps them in the register file, because leaving MBIST mode re-initialises the banks.

March C- makes 10 operations per address, so a bank engine takes 10 × 256 = 2,560 cycles and the
top engine 10 × 128 = 1,280.

.. list-table:: MBIST run from the pin's rise
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles
   * - ``mbist_mode`` synchronizer and sequencer start
     - 3
   * - Drain
     - 16
   * - Mux switch and engine start
     - 1
   * - March C- on the 256-word macros, with two cycles of read check
     - 2,562
   * - Collection of 32 bank results, four cycles each
     - 32
   * - ``mbist_done`` register
     - 1
   * - Total
     - about 2,620

The limit is 8,000, so the run has a margin of about three times. Leaving MBIST mode switches the
muxes back and re-initialises every queue, bitmap, credit and bank as a core reset would, for 8
cycles, before the ports become ready.


Clocks
------

There are two clocks. ``core_clk`` (1.0 ns) runs everything except the AHB-Lite subordinate and
the fabric side of the bridge, which run on ``fab_clk`` (2.5 ns, asynchronous). The only
crossings are the bridge handshake and its held data, the core-reset state into the fabric
domain, and the ``mbist_mode`` and reset pins. Each ends in a ``qm_sync2`` or in data held still
by a synchronized handshake, and the constraints bound them with a maximum delay of one core
period.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - core_clk
     - fab_clk
     - Case analysis
   * - func
     - 1.0 ns
     - 2.5 ns
     - ``scan_en`` 0, ``test_mode`` 0, ``mbist_mode`` 0
   * - shift
     - 10 ns
     - 10 ns
     - ``scan_en`` 1, ``test_mode`` 1, ``mbist_mode`` 0
   * - capture
     - 1.0 ns
     - 2.5 ns
     - ``scan_en`` 0, ``test_mode`` 1, ``mbist_mode`` 0
   * - mbist
     - 1.0 ns
     - 2.5 ns
     - ``scan_en`` 0, ``test_mode`` 0, ``mbist_mode`` 1

Clock gating is explicit through ``qm_icg``, which instantiates the ASAP7 ICG cell, with its test
enable tied to ``scan_en``. The top gates each bank's clock at the root (``qm_bank_gate``). The
gate's clock comes a bank insertion delay ahead of the top's registers, which leaves the enable
too little time for any logic, so the enable comes straight from registers. Each cycle the top
predicts whether the bank can be busy in the next cycle and registers that prediction in the
gate. The bank counts as possibly busy next cycle when an enqueue set waits in the skid buffers or
any of its column credits is below ``WQ_DEPTH`` or being spent, when a dequeue request is in the
head stage or a read is in flight to it, when an allocation is outstanding or about to issue, and
from the MBIST drain to the end of the re-initialisation. Each of these covers every cycle in
which the bank really works, and some more. The gate is held open for two cycles after the last
predicted busy cycle, so every pulse output of the bank has returned to zero. The synchronized
reset and the re-initialisation set that hold, so the gate is open from their second cycle until
two cycles after they end, and the bank's own reset register, which releases one cycle late, gets
its edges. Both last at least three cycles. The reset is not a direct term of the enable, because
it arrives through the whole reset tree. Inside the bank each
write-queue entry group, the MBIST engine and the read pipeline have their own gates, and each of
those enables is also forced on while the bank's reset register is active. A synchronous reset
needs clock edges, so without these terms a reset of an idle bank would leave its bitmap and
pointers unknown.

A column's write queue fills its ``WQ_DEPTH`` entries in ring order from the tail, from entry 0
after reset, and each of its gates serves a group of four entries (0 to 3, 4 to 7 and so on). A
group's gate passes the clock edge at which a push lands in the group. Its enable is decoded a
cycle ahead from the tail alone, so the gate may also pass the edge of any other cycle with a push
when one of the four entries from the tail lies in its group, and it passes no other edge while
the bank's reset register and ``scan_en`` are low. A cycle without a push therefore gives no
write-queue group an edge, and a cycle with pushes gives at most two groups one.

At the top, each queue's tail row in the enqueue scheduler and each queue's head row in the
dequeue head stage have their own gates, as do the head stage's tail-update stages, the
scheduler's update queue and position, the register file's queue limits (one gate for four
queues) and its hold and ECC counters. Each enable covers every cycle in which a register behind
the gate loads: for a tail row, a head row in the skid buffers that gives the queue entries or an
allocator request on the queue's page-table lane; for a head row, a request to the queue, a
page-table return, a next head page that is not valid yet or a write of the visible tail; for the
limits and counters, a register write or a counted event. Each module also registers its reset
(for the queue rows, the reset or the re-initialisation) once and ORs that register into every
enable, so the gates are open from the second cycle of a reset until one cycle after it. The
reset itself would reach the gates through the whole reset tree, and a gate's clock arrives about
200 ps ahead of the registers behind it, which left its enable no time. The update stages have
no reset and load only while an update is in them, and their contents are read only behind a
valid bit. The enables come from registers through a compare and an OR.

The datapath registers of the top have gates of their own, so that an idle top clocks little
more than its synchronizers and state machines. The table gives each gate's enable. With the
enable low, every register behind the gate would have loaded its own value, or a value that is
read only behind a valid bit that is low.

.. list-table:: Datapath clock gates at the top
   :header-rows: 1
   :widths: 30 70

   * - Registers
     - Enable
   * - Skid buffer spare row
     - Either row holding a set
   * - Queue room and limit flags
     - A set in the skid buffers, a next page set, a credit moving, a head position written in
       the cycle before, or a limit written in the cycle before
   * - Credit counters
     - A send in the cycle before, or a pop in the pop register
   * - Column counts of the last set
     - A set in the skid buffers
   * - Crossbar register
     - A set in the skid buffers, or a write valid still set
   * - Response pipeline, except the two valid bits of the response register
     - A read valid anywhere from the crossbar register to the response register
   * - Page allocator candidates, requests in flight and holding entries
     - A queue pending for a page, a candidate, a request in flight, or a bank yet to grant
   * - Register file access and read data
     - A synchronized request, or the access and response steps of a transfer

The flags are the only registers whose inputs move without a valid bit of their own. They are
computed for the next cycle, so they change only when one of the listed events moves an input,
and an assertion in the RTL checks in simulation that a shut gate never hides a change. Every
enable comes from registers, and each of these gates also opens from the module's reset register.

The head row of the skid buffers has no gate. When it is empty it must take an arriving set in
the same cycle, so its enable would have to come from the enqueue pins. A gate's clock pin sits
about 200 ps earlier in the tree than the registers behind it and the gate needs about 70 ps of
setup at SS, so that enable would have to cross from the west pins to the spine within about
250 ps of the 450 ps input delay. The spare row is only read once a set has moved into it, which
needs a head row, so its gate opens on the two row flags alone. While it is free it loads the
pins in every cycle, so no arriving valid bit reaches its load enable either.

``core_clk`` enters at the north end of the spine and runs down to the clock root at the spine
centre, where the four bank gates sit next to each other. Each gated clock leaves the centre
toward its bank's centre corner, so the four bank trees start from one point with equal wire.

The tree builder balances the gated branches only roughly. With most of the top's registers
behind gates, its leaves came out up to 150 ps apart at SS (run top-26), and the enqueue input
registers sat on the earliest. So once the tree is built, the builder's own latency buffers come
out, and every clock net whose registers or SRAM arrive more than 10 ps before the 80th
percentile of register arrivals gets a chain of delay buffers ahead of its loads. The target is
taken once and follows the mean when the chains are checked again after legalisation. Only then
is the trunk set, with the banks' registers at the top's mean. A chain below a gate rests with
that gate.

Port paths need more than equal arrivals. An input delay counts from the late arrival of a
register near the mean, and the capturing register takes its early arrival, with no common path
to take the derates back, so a port path loses about 10% of the mean arrival (48.5 ps at 485 ps).
Placement, which sees ideal clocks, therefore reads the core_clk input and output delays 50 ps
tighter.

Each west input pin has its own buffer beside it, on a short island of rows at the west end of the
channel (below), so that the pin's driver sees a few femtofarads instead of the whole arm. Without
it the enqueue inputs lost 135 ps between the pin and a buffer at the spine's edge (run top-34),
and the registers deep behind those pins had to be clocked 35 ps late, which the scheduler loop
launched from them could not afford. They now aim at the mean like every other register.


Resets
------

Every flop has a synchronous reset, because ASAP7 scan flops have no asynchronous reset. Each
reset pin goes through a ``qm_rst_sync`` of two flops in its own domain, and in test mode the
synchronizer output is bypassed from the pin. Each ready register resets to 1, and its output is
ANDed with the inverted synchronized reset and the inverted MBIST re-initialisation. No port
accepts a transfer while the logic behind it is in reset, and both ports are ready in the first
cycle after the reset or the re-initialisation ends. Because the synchronizer takes two cycles,
transfers in the two cycles before the synchronized reset takes effect are accepted and then
cleared by it. The interface specification states this for each domain.

The response register's mask, error and data fields leave through an AND with
``deq_rsp_valid``, whose register resets at the first edge of a reset, so they read zero whenever
``deq_rsp_valid`` is low, also in the cycles before the response pipeline's gate opens for the
reset. The return register already zeroes the lanes outside the mask.

The banks take the top's synchronized core reset, ORed with the MBIST re-initialisation, and
register it once before use, which gives the partition a register at its reset port.


Test
----

Scan uses the ``scan_en`` and ``test_mode`` pins. Each bank has two chains, and the top has two
core chains and one fabric chain, 11 in all. No chain crosses a clock domain. Shift runs both
clocks at 10 ns, and capture at the functional periods.

.. list-table:: Scan chain pins
   :header-rows: 1
   :widths: 30 70

   * - Bits of ``scan_in`` and ``scan_out``
     - Chain
   * - 2b, 2b + 1
     - The two chains of bank b (``u_bank0`` to ``u_bank3``)
   * - 8, 9
     - Top core chains
   * - 10
     - Top fabric chain


Power
-----

The switch budget assumes that an idle pipe costs little, so idle standard-cell power, with
clocks running and no traffic, must stay under 15% of full load. Idle, every bank's root gate is
closed and only the top's free-running logic toggles: the clock tree down to the four gates, the
synchronizers, the ready and bitmap registers and the register bridge. The queue state rows have
their own gates, so the large flop arrays at the top do not load the clock either. The ratio is
measured with the activity of the workload run against a run of the same length with no traffic.

Threshold voltage
~~~~~~~~~~~~~~~~~

SLVT cells may be at most 35% of the cells. Synthesis maps to RVT and LVT only. SLVT is allowed
in the bank's timing repair from placement on, and the top starts without it, so SLVT cells
appear only where a path needs them.
We expect them on a few path groups: the scheduler's one-cycle loop, the bank's correction stage
after the macro read, the 96-bit return from a bank across the spine, and the crossbar paths to
the banks' input registers. Those groups hold a few thousand cells, well under 35% of 113,000.
The count is reported after each stage, and a stage that crosses 30% is treated as a timing
problem to fix in the RTL or floorplan rather than with more SLVT.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Static IR drop must stay within 3% per rail, counting 2.0 mW per 256x32 macro and 2.5 mW per
128x64. The drops of the two levels add, because the bank's grid hangs from the top's, so the
limit is shared as 1.0% in the bank and 2.0% at the top. The top takes the larger share because
its current crosses the die on M8 and M9 from the bump points to four banks, while inside a bank
it runs at most half a strap pitch (2.7 um) along the rails to an M6 strap fed from above. A bank draws at least 8 × 2.0 = 16 mW in
its macros alone, and the top 2 × 2.5 = 5 mW in the page-table macros plus four banks' current
through its mesh.

The bank's straps on M5 and M6 are at a 5.4 um pitch and symmetric about the bank's centre lines,
so all four orientations land on the same tracks, and the top's M8 and M9 mesh reaches them
through vias over the whole bank area.


Floorplan
---------

Bank
~~~~

The bank is drawn once as the north-west copy, with all bus pins on its east edge (toward the
spine) and its south edge (toward the channel), and placed as R0, MY, MX and R180. Its outline
follows from its area at 54% starting utilisation, counted as standard cells and macros over the
core area, with the bank drawn about 1.1:1, wider than tall, so that the die reaches 1.2:1 (see
below).

.. list-table:: Bank outline
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Eight macros, 8.36 × 42.0 um each
     - 2,809 um²
   * - Plan: about 24,000 cells at an average of 0.10 um² (about 3,300 flops)
     - about 2,400 um²
   * - Core area at 54%
     - about 9,650 um²
   * - Core at 1.10:1
     - about 103.0 × 93.6 um
   * - Die with a 1.08 um core margin
     - about 105 × 96 um
   * - Synthesis of the full RTL: 24,921 cells (3,937 flops), scan flops included
     - 3,506 um²
   * - Die drawn by the floorplan from it (run bank-3)
     - 118.2 × 106.9 um (1.105:1)

The flow recomputes the outline from the synthesized area, with the edges on the site, row and
track grids and a width of 0.024 um plus a whole number of track pitches, so that mirrored
copies stay on track.

Inside, each entry column is a vertical stripe of about 26 um. Its two macros are stacked
against the bank's outer (north) edge on the west side of the stripe, 84 um tall with a 1.0 um
halo, and mirrored (MY) so that their pin edge faces east into the logic of the stripe, which
holds the column's write queue, encoder, test mux and read register. That leaves a band of about
9 um along the south edge. The write lanes and ``wq_pop`` have their pins on the east edge on M4,
and the read, page, MBIST, clock, reset and test pins on the east half of the south edge on M5,
so the input registers, the correction and the output registers sit near the centre corner.

Top
~~~

The four banks sit in a 2x2 array. A vertical spine between the west and east pairs holds the
crossbar, the queue state, the page-table macros, the dequeue controller and the MBIST sequencer.
The horizontal channel between the north and south pairs is a plain channel, at most 12 um wide.
The die is landscape, 1.2:1 within 0.05.

With square banks of about 100 um, a 35 um spine and a 12 um channel the die would be
(2 × 100 + 35) / (2 × 100 + 12) ≈ 1.11:1, which misses the target. We therefore draw the bank
wider than tall and set the spine width from the aspect:

   *S* = 1.2 × (2\ *H*\ :sub:`bank` + *C* + 2\ *m*) − 2\ *W*\ :sub:`bank` − 2\ *m*

With the routed bank outline, *W*\ :sub:`bank` = 118.2 um and *H*\ :sub:`bank` = 106.9 um, a
channel *C* of 11.9 um (12 um snapped down to the row grid) and a die margin *m* = 2.16 um, the
die is 231.1 um high and the aspect alone would give a spine of about 37 um.

The spine must also hold the top's own logic. The plan gave the top about 17,000 cells, but it
synthesizes to 34,778 cells (4,602 flops, 4,469 um²), plus two page-table macros of 16.72 × 21.6
um (722 um²). At 55% that needs (4,469 + 722) / 0.55 ≈ 9,400 um², a spine of about 41 um over the
die height, so the top's area and not the aspect sets the spine. The floorplan computes both
widths from the synthesized areas and takes the larger. In run top-7 the spine is 43.9 um and the
die 284.7 × 231.1 um, which is 1.232:1, inside the 1.2:1 ± 0.05 target. The channel arms carry no
rows, so every top-level cell sits in the spine and the channel stays plain wiring, with one
exception. A 6.5 um island of rows at the west end of the channel, across one pair of M5 straps,
holds the 120 buffers of the enqueue input pins, fixed level with their pins, and filler on every
other site, so nothing else can be placed there. Each buffer drives its pin's signal along the
120 um arm to the spine.

The two page-table macros sit against the west side of the spine, one level with the centre of
each bank row, mirrored so that their pins face into the spine. The enqueue pins sit on the west edge at the mouth of the horizontal channel, and the dequeue and
bitmap pins on the east edge at its other mouth, both on M4 and M6. A 12 um channel mouth has
250 M4 tracks and 187 M6 tracks, against 124 enqueue pins on the west and 149 dequeue and bitmap
pins on the east. The AHB-Lite, MBIST and scan pins sit on the spine's own south edge, so none
runs over a bank. ``core_clk`` and ``core_rst_n`` enter at the north end of the spine.

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only.


Timing
------

The design is registered at every partition port, so each port path is one register-to-register
hop split between two levels. The paths we watch are these:

.. list-table:: Critical paths
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Plan
   * - Scheduler loop
     - Tail-state read of four queues, ranking, position add, credit and room checks and
       write-back in one cycle. The checks fan in to one all-or-nothing advance.
   * - Macro read and correction
     - The 218 ps read has its own cycle, and correction and forwarding share the next one.
   * - Bank return
     - 96 bits from a bank output register to the top return register across the spine.
   * - Crossbar to bank
     - From the crossbar register across the spine to the bank input register. The test mux is
       inside the bank, after the bank's input register, so it is not on this path.
   * - Head stage
     - Head state read, *n* computation and write-back in one cycle.

Port budgets for the partition and their reasons are in the Revati-QM integration notes. Flat
timing across both levels, with extracted parasitics, is the final check.


Models
------

The ordering of entries and the page hand-over between the enqueue and dequeue sides are the
block's main job, so two small Murphi models were checked before that RTL was written. ``make
model`` runs them with rumur outside CI, each at the smallest size at which requests collide.
Every fix of the design review has a switch that puts the faulty plan back, and ``make model``
expects each of those settings to fail with its named error and the fixed one to pass.

Message model
~~~~~~~~~~~~~

The first model holds the messages between the top and one bank, and separately the AHB-Lite
bridge with both resets. The two parts share no state, so each run checks one of them.

The bank part has two queues with a ring of three slots, all in this bank, pages of two entries
in one column, a cap of two entries (the same rule as 224 = (16 − 2) × 16), six pages (the
worst-case demand, as 128 = 32 × 4) and a write queue of two with two credits. Page ids are a
symmetric set, so the bank may grant any free page. Writes reach the write queue in order, frees
arrive in any order and after any delay, and one allocation request is at the bank at a time. A
read is sent only for a position whose write is already in the write queue, which V = 4
guarantees in the design. Every read must return the entry tagged with the queue and position
that it expects, which checks data and order. The model also checks that every page has exactly
one holder (bitmap, a free or grant in flight, or one slot of one queue), that credits, writes
in flight, queued writes and pops in flight add up to ``WQ_DEPTH``, that no write meets a full
write queue and no page is freed twice, and that the bank can always drain.

The bridge part has one register, reads and writes, four transfer ids, two or three core edges
between fabric edges (which covers 2.5), core accesses of one to eight cycles, the 16-cycle wait,
the two-flop synchronizers and both reset pins. A fabric reset also resets the manager, which
drops its transfer. An OKAY read must return the data that the core read for that same transfer,
an OKAY write must have been performed for it, nothing may be served twice or after its answer,
an acknowledge must never reach an idle fabric side, and the bridge can always return to idle.

Pipeline model
~~~~~~~~~~~~~~

The second model is the enqueue and dequeue pipeline, one rule firing per core cycle. It has two
banks, a ring of six slots, pages of two entries read one per request, page-table rows of slot
pairs without write mask, two enqueue ports, one request a cycle, the visible tail three stages
behind the scheduler (V = 4), a page-table latency of one cycle (a page is two reads here against
four in the design, so three cycles shrink to one to keep the margin), the pending bits with a
per-bank arbiter and one allocation request at a bank at a time. Both configurations together
pass five minutes, so it runs twice: one queue with a cap of five entries, deep enough that the
head fetches from the page table, and two queues with a cap of two, for contention between
queues. Each bank has only two pages, so requests meet an empty bitmap often.

It checks that every page has exactly one holder, that each write and each read uses the page
that its slot owns, that a page-table read never returns an empty entry, that no grant goes to a
slot that still owns a page, that no request is lost, and that the pipeline can always drain with
every next page valid.

Counterexamples
~~~~~~~~~~~~~~~

.. list-table:: Settings that restore a faulty plan
   :header-rows: 1
   :widths: 16 44 40

   * - Case
     - Faulty setting
     - Result
   * - R2
     - A request that meets an empty bitmap is dropped, or gets a page in use
     - Deadlock, or a page with two holders, in both models
   * - R3
     - The next head page is taken once at the head crossing
     - Head crosses before its next page is valid
   * - R4, C4
     - No waiting state after a reset, or waiting for acknowledge low alone
     - A request served after its answer: a new read ends on the old acknowledge with the old
       data
   * - R5
     - An odd slot is written with an empty row-mate
     - A page-table read returns an empty entry
   * - C1
     - A request queue of one entry per bank instead of pending bits
     - Request queue overflow
   * - C3
     - No address-phase capture during the synchronized fabric reset
     - A read answered OKAY with no core access
   * - Core-reset flag
     - The flag stretched to two fabric cycles and the core waiting state left on the first
       request low
     - A request served after its ERROR answer (see below)
   * - Holding registers
     - Address and write data loaded in the address phase
     - A write served twice (see below)

Each counterexample is a case of a bench run: R2 and C1 in capacity and pages, R3 and R5 in
pages, and the bridge cases in resets.

What the writer had to decide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bridge model found two rules that the plan did not state, and both are now part of the
design.

* The core-reset flag must stay high after the core reset until the fabric side has sampled it
  twice and then for the two core cycles of the request synchronizer. With a plain stretch of two
  fabric cycles, a read raised just as the core left reset was answered ERROR by the fabric side
  and then served by the core side, which had seen the synchronizer's reset value as request low
  and left its waiting state. The flag is therefore held for 10 core cycles after the
  synchronized core reset ends (at least 7 are needed), and the core side leaves its waiting
  state only when its flag is low and the request is low.
* The bridge's holding registers (address, write flag, write data) load only when the fabric
  side leaves its idle state for a request, two edges before the request rises, never in the AHB
  address phase. Otherwise a write
  captured in the address phase during a fabric reset (C3) reached a core side that still saw the
  request of a write cut off by that reset, and was then served a second time for its own
  request.

The other decisions follow the plan and are stated where the plan was silent:

* A transfer held in the address phase while the fabric side sees the core-reset flag gets
  ERROR, an outstanding one gets ERROR and drops its request, and both then start the 16-cycle
  wait.
* A free and a request in the same cycle with free pages in the bitmap are served from the
  bitmap as registered, and the freed page enters it at the end of the cycle. Only with an empty
  bitmap is the free bypassed to the request, and its bit then stays clear.
* The reload of the next head page only ever needs the tail state (the tail in the new head slot
  or the one after it). A reload that would need the page table was never reached, so the reload
  has no page-table path.
* A page-table read that returns makes the next head page valid at the end of that cycle, and no
  bypass into a crossing in the same cycle was needed.
* The room check may see a dequeue late, which only holds a set longer. The RTL sees it two
  cycles after the head stage (see Room check).

What they leave out
~~~~~~~~~~~~~~~~~~~

The pipeline model leaves out the column credits and write queues (which the message model
has), the response path and lanes, the limit registers (a fixed cap stands in for them), reset
and MBIST, and it tracks only which queue each skid-buffer entry names. The order of entries
across ports and cycles is therefore checked by the message model within one bank and by the
testbench for the whole block. Neither model has SEC-DED, MBIST, the register file or its address
decode. The 16-slot ring, the four-entry rows and the 32 queues are scaled down as above, which
keeps every collision of the full design but not its timing margins. The response path, the
lanes and the limits are checked by the testbench, whose reference follows the interface
specification. The message model's bridge has the settle wait and the kept core-reset flag, but
it lets the fabric reset pin rise after two edges instead of the four that the interface
specification requires, which only adds behaviour.


Verification
------------

The self-checking top-level testbench is written from the interface specification, not from the
RTL. Its runs and the review findings that they cover are listed in the Revati-QM design review.
The Python reference model and the testbench's own reference both follow the interface
specification, and every response is compared with the expected one.


Estimates
---------

Every figure above that rests on cell counts or average cell areas is an estimate until the
synthesized areas replace it. The fakeram macros have a single typical timing view, so every
timing figure through a macro is an estimate at every corner.
