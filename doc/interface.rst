Revati-QM interface specification
=================================

Revati-QM keeps 32 queues of 24-bit cell pointers for one egress pipe of the switch. Four
enqueue ports write up to four entries a cycle, one dequeue port reads up to four entries of
one queue a cycle, a 32-bit bitmap tells the egress scheduler which queues hold entries, and an
AHB-Lite port on the fabric clock carries queue limits, ECC counts and memory BIST control. The
block never interprets an entry. It stores it and returns it unchanged.

This document gives every rule that can be seen at the ports and registers of the top level
``revati_qm`` and of the hardened bank partition ``qm_bank``. A testbench written from it alone
should be able to check every output in every cycle.

Cycles are counted in ``core_clk`` periods unless a rule names ``fab_clk``. A transfer happens
in cycle *t* when its valid and ready are both high at the rising edge that ends cycle *t*, and
an output "in cycle *t*" is the value sampled at that edge.


Ports
-----

All core ports are sampled and driven on the rising edge of ``core_clk``, and all AHB-Lite
ports on the rising edge of ``fab_clk``. ``N`` is 0 to 3.

.. list-table:: Top-level ports
   :header-rows: 1
   :widths: 24 6 7 10 53

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``enqN_valid``
     - in
     - 1
     - core
     - Port N offers an entry
   * - ``enqN_ready``
     - out
     - 1
     - core
     - Port N takes the entry (the same value on all four ports)
   * - ``enqN_queue``
     - in
     - 5
     - core
     - Queue number (0 to 31)
   * - ``enqN_entry``
     - in
     - 24
     - core
     - Entry to store
   * - ``deq_req_valid``
     - in
     - 1
     - core
     - The egress scheduler asks for entries of one queue
   * - ``deq_req_ready``
     - out
     - 1
     - core
     - The request is taken
   * - ``deq_req_queue``
     - in
     - 5
     - core
     - Queue number of the request
   * - ``deq_rsp_valid``
     - out
     - 1
     - core
     - A response is on the port
   * - ``deq_rsp_queue``
     - out
     - 5
     - core
     - Queue number of the request being answered
   * - ``deq_rsp_mask``
     - out
     - 4
     - core
     - Bit i set when lane i carries an entry
   * - ``deq_rsp_error``
     - out
     - 4
     - core
     - Bit i set when the entry in lane i has an uncorrectable error
   * - ``deq_rsp_data``
     - out
     - 96
     - core
     - Lane i in bits [24i+23:24i]
   * - ``nonempty``
     - out
     - 32
     - core
     - Bit q set when queue q holds entries that a request would return
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - fab
     - AHB-Lite subordinate inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - fab
     - AHB-Lite subordinate outputs
   * - ``mbist_mode``
     - in
     - 1
     - async
     - Level that selects MBIST mode, synchronized into ``core_clk``
   * - ``mbist_done``
     - out
     - 1
     - core
     - Every engine has finished and its results are collected
   * - ``mbist_fail``
     - out
     - 1
     - core
     - At least one macro failed the last run
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - Scan test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 11
     -
     - Chain inputs
   * - ``scan_out``
     - out
     - 11
     -
     - Chain outputs, meaningful only in shift mode
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock (HCLK), 400 MHz, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - Fabric reset (HRESETn), active low

An entry has the fields below. They are named here only for the integrator, because the block
treats the 24 bits as one word.

.. list-table:: Entry fields
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [23:7]
     - Cell address
   * - [6]
     - End of packet
   * - [5:0]
     - Byte count of the last cell

In functional operation ``test_mode`` and ``scan_en`` must be low, and ``scan_in`` is ignored.
Both clocks must run whenever a reset is asserted, because every reset is synchronous inside.


Enqueue
-------

An entry is taken on port N in every cycle in which ``enqN_valid`` and ``enqN_ready`` are both
high. The source may raise or drop ``enqN_valid`` at any time, and an entry that is offered
while ready is low is simply not taken. ``enqN_ready`` comes from a register and does not
depend on any input in the same cycle. The four ready outputs always carry the same value.

Each queue is a first-in first-out list. Entries taken in one cycle are placed in port order
(port 0 first), and entries taken in different cycles in cycle order. Entries of one cycle
that name different queues do not affect each other's order.

The entries taken in one cycle form a set. The skid buffers, two entries deep on each port, hold
a set together, and the set that is checked is always the oldest one taken. It goes ahead as a
whole or waits as a whole. Normally it goes ahead in the cycle after it was taken. It waits while
any of these holds:

* A bank that it writes had fewer than eight free write-queue places in one of its four columns
  at the start of the previous cycle (the writes of that cycle's set are not counted).
  When a queue's entries run past the end of its page, the bank of the next page counts as
  written too.
* A queue whose tail crosses into a new page with this set has no next page yet.
* The set would take a queue past its limit (see Queue limits below).

A waiting set keeps every later entry behind it, also on ports that were idle in its cycle.
For example, if port 1 offers an entry for queue 7 in cycle 5 and that set waits, an entry that
port 0 offers for queue 7 in cycle 6 is placed after it, although port 0 comes first within a
cycle.

Ready falls when the skid buffers cannot take another set, and rises again as sets go ahead.
Apart from the reset and MBIST rules below, the cycle in which ready falls is not specified, so
a testbench must accept ready low in any cycle and must never lose or reorder an entry because
of it. Holds cannot be seen at the ports, except through the ``LIMIT_HOLD`` counters. After
128 cycles without any transfer on the enqueue or dequeue ports every credit has returned and
every queue has its next page, so the next set goes ahead in the cycle after it was taken unless
the limit rule holds it. The sustained rate on uniform traffic is at least 3.6 entries a cycle.


Dequeue
-------

A request is taken in every cycle in which ``deq_req_valid`` and ``deq_req_ready`` are both
high. ``deq_req_ready`` is high in every cycle except during a core reset and in MBIST mode, so
the egress scheduler can send a request every cycle, also to the same queue.

The request taken in cycle *r* is answered in cycle *r* + 8, exactly. Every request is
answered, also one for an empty queue, and responses come in request order. The response
returns *n* = min(4 − *h*, *v*) entries of the queue, where *h* is the offset of the queue's
oldest entry within its four-entry row and *v* is the number of visible entries (defined below).
The queue's head then moves past them, so the next request to that queue continues where this
one ended.

An entry keeps the lane of its position. If the entries of queue *q* are numbered *j* = 0, 1,
2, ... in the order they were taken since the last reset, entry *j* is returned in lane
*j* mod 4, and *h* is the lane of the oldest entry still in the queue. The mask is therefore
one run of set bits that starts at lane *h*. Lanes are never rotated.

.. list-table:: Response fields when ``deq_rsp_valid`` is high
   :header-rows: 1
   :widths: 22 78

   * - Output
     - Value
   * - ``deq_rsp_queue``
     - Queue number of the request
   * - ``deq_rsp_mask``
     - Bits *h* to *h* + *n* − 1 set, all others clear; 0 when *n* = 0
   * - ``deq_rsp_data``
     - Lane i carries the returned entry of lane i, and zero where the mask bit is clear
   * - ``deq_rsp_error``
     - Bit i set when the entry in lane i has an uncorrectable error, and clear where the
       mask bit is clear

When ``deq_rsp_valid`` is low, ``deq_rsp_mask``, ``deq_rsp_error`` and ``deq_rsp_data`` are zero
and ``deq_rsp_queue`` carries no meaning.

For example, take queue 5 with six visible entries whose oldest has lane 2. Three requests to
queue 5 taken in cycles 40, 41 and 42 give the responses below.

.. list-table:: Example responses for queue 5
   :header-rows: 1
   :widths: 18 18 14 50

   * - Request taken
     - Response in
     - Mask (bit 3 first)
     - Lanes
   * - 40
     - 48
     - 1100
     - Lanes 2 and 3 carry the two oldest entries
   * - 41
     - 49
     - 1111
     - Lanes 0 to 3 carry the next four
   * - 42
     - 50
     - 0000
     - None, the queue is empty

Visibility
~~~~~~~~~~

An entry is visible to the dequeue side a fixed V = 4 cycles after it is taken. An entry taken
in cycle *t* whose set goes ahead in cycle *t* + 1 is returned by a request taken in cycle
*t* + 4 or later (when the older entries of its queue are gone), and never by a request taken
in cycle *t* + 3 or earlier. If its set waits *k* cycles, both bounds move by *k*.

For example, an entry for the empty queue 3 is taken on port 0 in cycle 10 and its set goes
ahead in cycle 11. A request for queue 3 taken in cycle 13 is answered with mask 0 in cycle 21,
and one taken in cycle 14 returns the entry in cycle 22.

Non-empty bitmap
~~~~~~~~~~~~~~~~

``nonempty[q]`` is a register. In cycle *c* + 1 it shows whether queue *q* had visible entries
in cycle *c*, counting the entries that became visible and the requests whose head updates had
taken effect by the start of cycle *c*. With the numbers of the example above, ``nonempty[3]``
rises in cycle *t* + 6 for an entry taken in cycle *t* whose set did not wait. A request taken
in cycle *r* that empties the queue makes ``nonempty[q]`` fall in cycle *r* + 3. The egress
scheduler can therefore see a queue as non-empty for two cycles after the request that emptied
it, and such a request gets mask 0.

``QCOUNT`` (see the register map) shows the same count of visible entries.


Queue limits
------------

Each queue has a limit register (``QLIMIT``), 224 after reset, and no queue ever holds more
than 224 entries because a write above 224 sets the register to 224. A write of 1 to 3 sets it
to 4, the most entries that one set can give a queue, so a set always finds room in an empty
queue whose limit is not 0. No entry is ever
discarded. A set in which an entry would take its queue past the limit waits in the skid
buffers, with ready falling as they fill, until the dequeue side has made room.

The check counts every entry whose set has gone ahead, also one that is not visible yet. It
sees the entries of a request leave two cycles after the request's head stage, which is three
cycles after the request was taken. A set in cycle *s* goes ahead only when, for every queue *q*
that it names,

   (entries of *q* whose sets went ahead before cycle *s*) − (entries returned to requests
   taken before cycle *s* − 2) + (entries of the set for *q*) ≤ limit of *q*.

The room made by a request taken in cycle *r* can therefore be used by a set that goes ahead in
cycle *r* + 3 or later, never earlier. A set that waits only for that room goes ahead in cycle
*r* + 3, so its entries are returned to requests taken in *r* + 6 or later. For example, take
queue 9 at its limit of 4 entries, in lanes 0 to 3, with one more entry waiting for it. Requests
for queue 9 in cycles 100 to 106 return the four in cycle 108, nothing for the requests of
cycles 101 to 105, and the waiting entry for the request of cycle 106.

Because the whole set waits, one queue at its limit holds all four ports, also entries for other
queues (head-of-line blocking). Two entries of one set for a queue with one free place both wait,
even though the first would fit. A queue whose limit is lowered below its occupancy keeps its
entries and takes new ones once the occupancy has dropped far enough. A queue with limit 0 takes
no entry at all, and any entry for it blocks every port until its limit is raised.

``LIMIT_HOLDN`` counts every cycle in which port N has an entry in the waiting set and the queue
of that entry lacks room for all the set's entries to it. Every such port counts, so with queue 3
one entry below its limit and a set with one entry for queue 3 from each of ports 0 and 1, both
``LIMIT_HOLD0`` and ``LIMIT_HOLD1`` count, while a port of the same set whose queue has room does
not. A cycle is counted whether or not the set is also held for another reason, and the counter
increments one cycle after the held cycle.

A limit written over AHB-Lite is in force before the write's transfer completes. Sets that go
ahead during the transfer can be checked against either value.


Error correction
----------------

Every entry is stored as a 30-bit extended Hamming codeword (SEC-DED) in a 32-bit SRAM word.
Bits [31:30] are written as zero and ignored on read.

.. list-table:: Codeword layout
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - [23:0]
     - Entry bits d0 to d23
   * - [28:24]
     - Check bits c0 to c4; cj is the XOR of every di whose syndrome has bit j set
   * - [29]
     - Even parity over bits [28:0]

.. list-table:: Syndrome of each entry bit (binary, bit 4 first)
   :header-rows: 1

   * - Bits
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - d0
     - 00011
     - 00101
     - 00110
     - 01001
     - 01010
     - 01100
     - 10001
     - 10010
   * - d8
     - 10100
     - 11000
     - 00111
     - 01011
     - 01101
     - 01110
     - 10011
     - 10101
   * - d16
     - 10110
     - 11001
     - 11010
     - 11100
     - 01111
     - 10111
     - 11011
     - 11101

On read the bank recomputes the syndrome and the parity. A single flipped bit is corrected and
the entry is returned as written. A flipped check or parity bit leaves the entry unchanged and
also counts as corrected. An even number of flips with a non-zero syndrome, or an odd number
whose syndrome is 11110 or 11111, is uncorrectable: the lane's error bit is set and the lane
carries the 24 stored entry bits without correction. An injected double error therefore returns
the entry with bits 0 and 1 inverted. These rules hold equally for an entry read from the SRAM
and for one still waiting in a write queue.

``ECC_CORRb`` and ``ECC_UNCORRb`` count, for bank b, the corrected and the uncorrectable lanes of
every response, counting only lanes in the mask. A response with three corrected lanes adds 3.
The bank of a response is the bank that holds the page of its entries (see Storage below).

Error injection
~~~~~~~~~~~~~~~

Writing ``ECC_INJECT`` with mode 1 (single) or 2 (double) arms it for one bank. The arm applies
to the next entry written to that bank, in enqueue order (cycle, then port), by a set that goes
ahead at least one cycle after the write's transfer has completed. That entry is stored with
codeword bit 0 inverted (single) or bits 0 and 1 inverted (double), and ``ECC_INJECT[8]``
(armed) then clears. Bank and mode keep the written values. Writing mode 0 or 3 disarms it. A
set that goes ahead while the write's transfer is in progress may or may not take the arm, so a
test that wants to hit a chosen entry arms the injection while the block is idle and waits until
armed reads 1. Two injections are at least two cycles apart, so a set that goes ahead in the
cycle after an injection takes none, even if ``ECC_INJECT`` was armed again in between.

The bank of entry *j* of queue *q* is (*q* + (*j* div 16)) mod 4, with *j* counted from 0 since
the last reset and the division result taken mod 16.


Storage
-------

The storage layout is visible only through the bank of a response, the ECC counters, error
injection and the MBIST map, and is given here for those. Queue *q* is a ring of 16 slots of
16-entry pages. Entry *j* has position *j* mod 256 (slot in bits [7:4], offset in bits [3:0]).
Slot *s* of queue *q* always uses a page of bank (*q* + *s*) mod 4. The entry at offset *o* of
page *p* is stored in column *o* mod 4 of that bank, at row 4\ *p* + (*o* div 4). Rows 0 to 255
of a column are in the macro of half 0 and rows 256 to 511 in the macro of half 1. After reset,
queue *q* holds page *q* div 4 of bank *q* mod 4 for its slot 0.


Register port
-------------

The AHB-Lite port is a subordinate with a 12-bit address and 32-bit data. A transfer is started
by an address phase in which ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are all high
(NONSEQ and SEQ are treated alike, IDLE and BUSY get a zero-wait OKAY). Only word transfers
(``ahb_hsize`` = 2) are served. ``ahb_haddr[1:0]`` is ignored, so the word at
``ahb_haddr[11:2]`` is accessed.

Every served transfer is carried to the core domain and back, so its data phase has wait states
(``ahb_hreadyout`` low). A transfer ends OKAY after at most 16 wait states when neither domain
has been in reset, and after at most 40 wait states when it is the first transfer after a
fabric reset, or the first after a transfer ended by a core reset. Write data is taken from
``ahb_hwdata`` during the data phase. Read data is on ``ahb_hrdata`` in the last cycle of an OKAY
read data phase and carries no meaning at other times.

A transfer with any other ``ahb_hsize`` gets an ERROR response and has no effect. Every ERROR is
the two-cycle response of AHB-Lite: one cycle with ``ahb_hreadyout`` low and ``ahb_hresp`` high,
then one with both high. ``ahb_hresp`` is low in every other cycle. ``ahb_hreadyout`` is high
whenever no transfer is in its data phase.

A write takes only the bits of the listed fields. Unmapped addresses read 0 and ignore writes,
with an OKAY response. Writes to read-only
registers are ignored, except that a write of any value to a counter marked "write clears" sets
it to zero. A register write is performed in the core domain before its transfer completes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 22 14 12 38

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5251_0100
     - Block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [0] MBIST mode active, [1] MBIST running, [2] MBIST done, [3] MBIST fail
   * - 0x008
     - ``MBIST_CTRL``
     - W
     - 0
     - [0] write 1 to start a new run; reads 0
   * - 0x010
     - ``ECC_INJECT``
     - RW
     - 0
     - [1:0] bank, [5:4] mode (0 off, 1 single, 2 double, 3 off), [8] armed (RO)
   * - 0x020 + 4N
     - ``LIMIT_HOLD0`` .. ``3``
     - RO, write clears
     - 0
     - [31:0] cycles in which port N's entry was held by the limit rule, saturating
   * - 0x030 + 4b
     - ``ECC_CORR0`` .. ``3``
     - RO, write clears
     - 0
     - [15:0] corrected lanes returned from bank b, saturating at 0xFFFF
   * - 0x040 + 4b
     - ``ECC_UNCORR0`` .. ``3``
     - RO, write clears
     - 0
     - [15:0] uncorrectable lanes returned from bank b, saturating at 0xFFFF
   * - 0x100 + 4q
     - ``QLIMIT0`` .. ``31``
     - RW
     - 224
     - [7:0] limit in entries; a value above 224 in bits [7:0] sets 224, and a value of 1 to 3
       sets 4
   * - 0x180 + 4q
     - ``QCOUNT0`` .. ``31``
     - RO
     - 0
     - [7:0] visible entries of queue q
   * - 0x200 + 4(8b + m)
     - ``MBIST_BANKb_MACROm``
     - RO
     - 0
     - [31] fail, [7:0] first failing address; m = 2 × column + half
   * - 0x280, 0x284
     - ``MBIST_PT0``, ``MBIST_PT1``
     - RO
     - 0
     - [31] fail, [6:0] first failing address of the page-table macro of even (0) or odd
       (1) queues

Bits not listed read 0. A counter that is cleared in the same core cycle as it would count keeps
0, so that event is not counted. A ``QCOUNT`` read returns the occupancy of one core cycle
between the address phase and the end of the transfer.

``STATUS[0]`` is set from the cycle in which the core domain sees ``mbist_mode`` rise until the
re-initialisation after MBIST exit ends. ``STATUS[1]`` is set from the start of a run until its
results are collected. ``STATUS[2]`` is set when a run's results are collected, and
``STATUS[3]`` then shows whether any of the 34 macros failed. Both stay set after MBIST exit and
clear when the next run starts or at a core reset.


Memory BIST
-----------

MBIST mode tests all 34 SRAM macros with March C- (up w0, up r0 w1, up r1 w0, down r0 w1,
down r1 w0, up r0, with all-zero and all-one words). One engine in each bank tests its eight
256x32 macros and one at the top tests the two 128x64 page-table macros, all at the same time.
Every engine performs one operation a cycle, element after element, so on a 256-word macro the
down r0 w1 element runs from about 1,280 to 1,790 cycles after the engines start, and on a
128-word macro from about 640 to 895. Entering MBIST mode ends functional operation and every
queue is empty after it.

Entry and run
~~~~~~~~~~~~~

``mbist_mode`` is a quasi-static level. Suppose it is first sampled high at the end of cycle
*a*. Then:

#. From cycle *a* + 4 at the latest, ``enqN_ready`` and ``deq_req_ready`` are low, and they
   stay low until the exit below has finished.
#. Every request taken before is answered normally and with correct data. Entries taken before
   are stored, but they are lost when MBIST mode ends.
#. Sixteen cycles later the test muxes give the macros to the engines and all five engines
   start. No response is on the port from then on.
#. When every engine has finished, the results are collected into the result registers and
   ``mbist_done`` rises. ``mbist_fail`` rises with it if any macro failed, and both stay high
   while the block stays in MBIST mode.

A whole run, from the pin's rise to ``mbist_done``, takes about 2,620 cycles and must take fewer
than 8,000. If ``mbist_mode`` is held high through a core reset, the block enters MBIST mode in
the same way once the reset ends. Cycle *a* is then the first cycle out of reset, and the ready
outputs can be high in cycles *a* to *a* + 3 while the mode synchronizer fills, and fall in *a*
+ 4. Entries taken in those cycles are lost like any other when MBIST mode ends, and requests
taken in them are answered normally.

Results
~~~~~~~

Each result register holds the fail flag and the first failing address of one macro. The first
failing address is the address of the first read, in March order, that returned a wrong word,
so for one stuck bit it is the address of that bit. A macro that passed reads 0. The result
registers clear when a run starts and are written when it completes, and they can be read over
AHB-Lite in MBIST mode and after it, until the next run starts or a core reset.

Memory test map
~~~~~~~~~~~~~~~

Each macro has one result register. The instance paths are given from a testbench that places
the block as ``dut``, because the SRAM models pick the macro of a stuck bit by comparing this
path with their own hierarchical name. Half 1 of a column holds rows 256 to 511, so a first
failing address *x* in half *h* is bank row 256\ *h* + *x*. A first failing address in a
page-table macro is a row that holds one slot pair of one queue of that parity (see Page table in
the Revati-QM design specification).

.. list-table:: Memory test map
   :header-rows: 1
   :widths: 18 12 14 38 18

   * - Register
     - Offset
     - Engine
     - Instance path
     - Place
   * - ``MBIST_BANKb_MACRO0``
     - 0x200 + 32b
     - bank b
     - ``dut.u_bankb.gen_column[0].u_column.gen_half[0].u_sram.u_macro``
     - bank b, column 0, half 0
   * - ``MBIST_BANKb_MACRO1``
     - 0x204 + 32b
     - bank b
     - ``dut.u_bankb.gen_column[0].u_column.gen_half[1].u_sram.u_macro``
     - bank b, column 0, half 1
   * - ``MBIST_BANKb_MACRO2``
     - 0x208 + 32b
     - bank b
     - ``dut.u_bankb.gen_column[1].u_column.gen_half[0].u_sram.u_macro``
     - bank b, column 1, half 0
   * - ``MBIST_BANKb_MACRO3``
     - 0x20C + 32b
     - bank b
     - ``dut.u_bankb.gen_column[1].u_column.gen_half[1].u_sram.u_macro``
     - bank b, column 1, half 1
   * - ``MBIST_BANKb_MACRO4``
     - 0x210 + 32b
     - bank b
     - ``dut.u_bankb.gen_column[2].u_column.gen_half[0].u_sram.u_macro``
     - bank b, column 2, half 0
   * - ``MBIST_BANKb_MACRO5``
     - 0x214 + 32b
     - bank b
     - ``dut.u_bankb.gen_column[2].u_column.gen_half[1].u_sram.u_macro``
     - bank b, column 2, half 1
   * - ``MBIST_BANKb_MACRO6``
     - 0x218 + 32b
     - bank b
     - ``dut.u_bankb.gen_column[3].u_column.gen_half[0].u_sram.u_macro``
     - bank b, column 3, half 0
   * - ``MBIST_BANKb_MACRO7``
     - 0x21C + 32b
     - bank b
     - ``dut.u_bankb.gen_column[3].u_column.gen_half[1].u_sram.u_macro``
     - bank b, column 3, half 1
   * - ``MBIST_PT0``
     - 0x280
     - top
     - ``dut.u_page_table.g_port[0].u_sram.u_macro``
     - top, page table of the even queues
   * - ``MBIST_PT1``
     - 0x284
     - top
     - ``dut.u_page_table.g_port[1].u_sram.u_macro``
     - top, page table of the odd queues

Bank b is ``u_bank0`` to ``u_bank3`` in the path, for example
``dut.u_bank2.gen_column[2].u_column.gen_half[1].u_sram.u_macro`` for ``MBIST_BANK2_MACRO5`` at
0x254.

A write of 1 to ``MBIST_CTRL[0]`` while ``mbist_done`` is high starts a new run without leaving
MBIST mode: ``mbist_done`` and ``mbist_fail`` fall, the results clear, and they are written
again when the run completes. Such a write at any other time is ignored.

Exit
~~~~

Suppose ``mbist_mode`` is first sampled low at the end of cycle *x*. ``mbist_done`` and
``mbist_fail`` are low from cycle *x* + 4 at the latest, the test muxes switch back, and every
queue, page bitmap, credit and bank is re-initialised as by a core reset. Both ready outputs are
high again by cycle *x* + 16. The register file is not re-initialised: limits, counters,
``ECC_INJECT``, ``STATUS[3:2]`` and the MBIST results keep their values. After exit every queue
is empty and ``nonempty`` is 0.

If ``mbist_mode`` falls before a run has completed, the run is abandoned and the result
registers carry no meaning until the next completed run or a core reset. If ``mbist_mode`` is
first sampled low at the end of cycle *x* <= *a* + 16, before the test muxes have switched, the
block returns to functional operation with its queues intact. ``deq_req_ready`` is then high
again by cycle *x* + 16, and enqueue ready follows the skid buffers as in normal operation. From
*x* = *a* + 17 the exit re-initialises the block as above.

If ``mbist_mode`` rises again before the exit has finished, cycle *a* of the new entry is the
later of its own sample and *x* + 10.


Resets
------

Each reset pin is asynchronous and is synchronized by two flops in its own clock domain, and the
synchronized reset acts synchronously everywhere. A reset pin must stay low for at least four
rising edges of its own clock, with both clocks running. At power-up both resets are asserted.
No port takes a transfer while the logic behind it is in reset.

Core reset
~~~~~~~~~~

``core_rst_n`` resets the queues and their state, the page allocator, the page bitmaps, the
credits, the banks, the register file (limits back to 224, counters to 0, MBIST
results cleared, ``ECC_INJECT`` off) and the core side of the register bridge.

Suppose ``core_rst_n`` is first sampled low at the end of cycle *R* − 2 and first sampled high
at the end of cycle *E* − 2. The synchronized reset is active in cycles *R* to *E* − 1.

.. list-table:: Core reset timing
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Behaviour
   * - *R* − 2, *R* − 1
     - Ready can still be high. Entries and requests taken in these two cycles are taken and
       then discarded by the reset, like every other entry in the block.
   * - *R*
     - ``enqN_ready`` and ``deq_req_ready`` are low. The response due in cycle *R* (to the
       request taken in *R* − 8) is still delivered and is correct. ``nonempty`` still shows
       the old value.
   * - *R* + 1 to *E* − 1
     - ``deq_rsp_valid`` low, so the responses to requests taken in *R* − 7 to *R* − 1 are
       lost. ``nonempty`` is 0, ``mbist_done`` and ``mbist_fail`` are 0.
   * - *E*
     - First cycle out of reset. Both ready outputs are high (unless ``mbist_mode`` is high, see
       above) and transfers taken in cycle *E* are served normally.

After a core reset every queue is empty with its head at position 0, so entry numbering restarts
at *j* = 0.

The fabric side keeps working during a core reset and answers for the core domain. A transfer
whose address phase comes at least 8 ``fab_clk`` cycles after ``core_rst_n`` is sampled low,
and at least 20 before it is sampled high, gets the two-cycle ERROR response after at most 16
wait states, or at most 20 when it is the first transfer after a fabric reset. A transfer whose
address phase comes at least 12 ``fab_clk`` cycles after ``core_rst_n`` is sampled high is
served normally, with at most 40 wait states. A transfer that overlaps these windows, including
one that is in its data phase when the reset begins, ends either OKAY or ERROR. OKAY means that
the core performed it before the reset began, or after it ended when its address phase came
after ``core_rst_n`` was sampled high. A write that ends in ERROR is never performed
after the reset, and the reset clears every register it could have written before.

Fabric reset
~~~~~~~~~~~~

``fab_rst_n`` resets the AHB-Lite subordinate and the fabric side of the bridge only. Enqueue,
dequeue, the bitmap, MBIST and every register keep working and keep their values. A register
access that the reset interrupts is performed on the core side whole or not at all: a write
either stores the full value driven in its data phase before the pin fell, or none. The manager
need not hold ``ahb_hwdata`` once the pin is low.

While ``fab_rst_n`` is low the manager is in reset too and must not start transfers. From the
fourth rising edge of ``fab_clk`` that samples ``fab_rst_n`` low, ``ahb_hreadyout`` is high and
``ahb_hresp`` low. The synchronized fabric reset ends two
``fab_clk`` cycles after the pin is first sampled high, but the manager can start a transfer in
the first cycle after the pin rises. Such a transfer is captured, ``ahb_hreadyout`` stays low
while the synchronized reset is active, and the transfer is then served normally. The first
transfer after a fabric reset, whenever it comes, ends OKAY after at most 40 wait states, unless
the core is in reset (see Core reset).


Where requests meet
-------------------

Wherever two requests can meet on one address or resource, the outcome is fixed as below, or
the order is stated to be free. Cases inside the block are listed too, because they decide what
the ports show.

.. list-table:: Outcomes where requests meet
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Several enqueue ports name one queue in one cycle
     - Placed in port order, port 0 first, in consecutive positions.
   * - Entries for one queue in different cycles
     - Placed in cycle order. A waiting set keeps every later set behind it.
   * - Enqueue and dequeue on one queue
     - An entry is returned only by requests taken at least V = 4 cycles after it was taken
       (more if its set waited), see Visibility.
   * - Requests to one queue in consecutive cycles
     - Each continues where the previous one ended. No entry is skipped or returned twice.
   * - A set at a queue's limit or at the 224-entry cap
     - The whole set waits, with every port, until the count leaves room for all its entries
       of that queue. Nothing is discarded.
   * - A limit write and a set in the same cycle
     - Free: the set is checked against the old or the new limit. The new limit holds for
       every set after the write's transfer has completed.
   * - Counter clear and count in the same cycle
     - The clear wins and the event of that cycle is not counted.
   * - ``ECC_INJECT`` write and a taken injection in the same cycle
     - The hit entry gets the old setting, and the written bank and mode are then held. The
       written arm can be cleared together with the old one, so armed reads 0 or 1.
   * - Start write to ``MBIST_CTRL`` while a run is in progress or outside MBIST mode
     - Ignored.
   * - A read of a row whose write still waits in a bank write queue
     - The read returns the waiting write. When several writes to that row and column wait,
       the youngest wins.
   * - An old write to a freed page and a new write after the page is reallocated
     - The youngest write wins on read, and the SRAM ends with the youngest, because writes
       leave each write queue in order.
   * - A bank read in the same cycle as a write to that row reaches the bank
     - Free. The top never sends such a read, because of the visibility rule.
   * - Page allocation and page free in one bank
     - The grant is a page that was already free. Only a request that finds no free page takes
       a page freed in the same cycle, and it gets the next page freed.
   * - The last read of a page and the free of that page
     - The free reaches the bank in the same cycle as that read or later, never earlier.
   * - Page-table read and page-table write on one macro
     - The read wins and the write waits. They never address the same row, because the write
       is for the slot after the tail and the read for a slot between the head and the tail.
   * - Head crossing into the tail's slot before its next page is valid
     - The head's next page is reloaded from the tail state every cycle until it is valid.
   * - ``mbist_mode`` rise and traffic
     - Requests taken before the ports go not ready are answered with functional data, see
       Memory BIST.
   * - Core reset and transfers in the two cycles before it takes effect
     - Taken and discarded, see Core reset.
   * - AHB-Lite transfer and core reset
     - ERROR inside the reset window, OKAY outside it, either at its edges, see Core reset.
   * - AHB-Lite transfer and fabric reset
     - A transfer started before the synchronized fabric reset ends is held and served once it
       ends. An interrupted access is done whole or not at all.


Bank partition
--------------

``qm_bank`` is hardened once and placed four times (``u_bank0`` to ``u_bank3``). It holds four
entry columns of 512 rows (two 256x32 macros each), a write queue of ``WQ_DEPTH`` entries per
column, a 128-page free bitmap and a March C- engine. Its ports are driven and sampled on its
``core_clk``, which is the top's gated copy of the core clock. Lane i of the write ports carries
enqueue port i's entry, and lane i of the read data is column i.

.. list-table:: ``qm_bank`` ports
   :header-rows: 1
   :widths: 22 6 7 65

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Gated core clock from the top
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset from the top's synchronizer or re-initialisation, registered once
       in the bank
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - Two chains; ``scan_out`` is 0 in RTL and stitched by the flow
   * - ``wr_valid``
     - in
     - 4
     - Lane i writes an entry
   * - ``wr_col``
     - in
     - 8
     - Lane i column in [2i+1:2i]
   * - ``wr_row``
     - in
     - 36
     - Lane i row in [9i+8:9i]
   * - ``wr_data``
     - in
     - 96
     - Lane i entry in [24i+23:24i], encoded in the bank
   * - ``wr_inject``
     - in
     - 8
     - Lane i in [2i+1:2i]: 1 inverts codeword bit 0, 2 inverts bits 0 and 1, 0 and 3 none
   * - ``wq_pop``
     - out
     - 4
     - Pulse when an entry leaves column c's write queue
   * - ``rd_valid``, ``rd_row``
     - in
     - 1, 9
     - Read one row of all four columns
   * - ``rd_data_valid``
     - out
     - 1
     - Read data is on the port, four cycles after ``rd_valid``
   * - ``rd_data``
     - out
     - 96
     - Corrected entries, lane i = column i
   * - ``rd_corrected``, ``rd_uncorrectable``
     - out
     - 4, 4
     - Per lane, single error corrected or uncorrectable error detected
   * - ``alloc_req``
     - in
     - 1
     - Pulse asking for a page
   * - ``alloc_grant``, ``alloc_page``
     - out
     - 1, 7
     - Pulse with the granted page
   * - ``free_valid``, ``free_page``
     - in
     - 1, 7
     - Pulse returning a page
   * - ``mbist_en``
     - in
     - 1
     - Test muxes give the macros to the engine
   * - ``mbist_start``
     - in
     - 1
     - Pulse that starts a run on all eight macros
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1, 1
     - Level from the end of a run until the next start or reset; OR of the fail flags
   * - ``mbist_sel``, ``mbist_result``
     - in, out
     - 3, 9
     - Macro select (2 × column + half) and its {fail, first failing address}

Writes and reads
~~~~~~~~~~~~~~~~

A write presented in cycle *j* is registered at the end of *j*, encoded (with the lane's
injection applied) and pushed into its column's write queue at the end of *j* + 1. Up to four
writes a cycle can go to one column, and lane order is age order (lane 3 youngest). A read in
cycle *k* ≥ *j* + 1 returns that write, from the write queue or from the macro. Whether a read
in cycle *j* returns it is not specified.

Each write queue writes its oldest entry to its macro, one a cycle, and pulses ``wq_pop[c]`` for
it. It does not write in a cycle in which a read uses the macros, nor while ``mbist_en`` is
high. The top never has more than ``WQ_DEPTH`` writes outstanding to one column, counting every
write sent and not yet answered by a pop pulse. The bank must never drop or reorder a write
within a column.

A read presented in cycle *k* returns the row in cycle *k* + 4 with ``rd_data_valid`` high. For
each column the youngest waiting write to that row wins over older ones and over the macro, and
the word is then corrected as described under Error correction. When ``rd_data_valid`` is low,
``rd_data``, ``rd_corrected`` and ``rd_uncorrectable`` carry no meaning.

Pages
~~~~~

After reset pages 0 to 7 are in use and 8 to 127 free. ``alloc_req`` is a one-cycle pulse, and
the top never has more than one request outstanding at a bank. The bank answers with one
``alloc_grant`` pulse carrying a free page, which it marks in use. The grant comes at least one
cycle after the request and at most four cycles after the later of the request and the first
cycle in which a page is free. A page returned by ``free_valid`` can be granted without first
being written into the bitmap, so a request that waits on an empty bitmap is served by the next
free. When the bitmap is not empty, a page freed in the same cycle as a grant is not used for
that grant. The top frees only pages in use, at most one a cycle. Which free page is granted is
the bank's choice (the lowest one in the RTL).

MBIST port
~~~~~~~~~~

``mbist_start`` is accepted while ``mbist_en`` is high. The run takes 10 × 256 operations and
``mbist_done`` rises no later than 2,600 cycles after the start. ``mbist_result`` shows the
macro selected by ``mbist_sel`` no later than two cycles after the select changes, and is 0 for
a macro that passed.

Reset
~~~~~

The bank registers ``core_rst_n`` once, so its state clears one cycle after the top's reset.
Its outputs are then ``wq_pop`` 0, ``rd_data_valid`` 0, ``alloc_grant`` 0 and ``mbist_done`` 0,
its write queues are empty, and its bitmap is in the state given above. The top keeps the bank's
clock running for the whole reset and for two cycles after it.
