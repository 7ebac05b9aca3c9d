Revati-QM integration notes
===========================

Revati-QM is placed once per egress pipe, eight times in the switch. Each copy sits between the
pipe's ingress pipe (west) and its egress scheduler (east), with the fabric's AHB-Lite register
bus and the test controls on its south side. It is delivered as one hardened top level
``revati_qm`` that contains four placements of one hardened partition ``qm_bank``. The port and
register behaviour is specified in the Revati-QM interface specification, and these notes cover
what the chip has to provide around it.


Clocks
------

.. list-table:: Clock pins
   :header-rows: 1
   :widths: 16 10 18 56

   * - Pin
     - Edge
     - Period
     - Source and use
   * - ``core_clk``
     - north
     - 1.0 ns
     - Core clock of the pipe. Every enqueue, dequeue, bitmap and MBIST port is timed against
       it. 10 ns in scan shift.
   * - ``fab_clk``
     - south
     - 2.5 ns
     - The AHB-Lite bus clock (HCLK), asynchronous to ``core_clk``. 10 ns in scan shift.

The AHB-Lite manager must be clocked by the clock delivered at ``fab_clk``, or by a copy of the
same phase at the block boundary, because the port budgets of the AHB-Lite pins count from that
clock. If the chip makes the fabric clock by dividing another clock, it is the divided clock that
goes to ``fab_clk``. The block never relies on any phase relation between ``core_clk`` and
``fab_clk``, so they can come from different sources.

The clock root and the four bank gates are at the centre of the spine. The chip sees one clock
pin per domain with the insertion delay given in the Liberty view.


Resets
------

``core_rst_n`` (north edge) and ``fab_rst_n`` (south edge) are active low and asynchronous at the
pins. Each is synchronized inside, in its own domain. The chip can assert and release them in any
order and at any time, but each must stay low for at least four rising edges of its own clock
with both clocks running, because every reset is synchronous inside. At power-up both must be
asserted. ``fab_rst_n`` must be the reset of the AHB-Lite manager too, or be asserted whenever
the manager is in reset, because a manager must not start transfers while ``fab_rst_n`` is low.

A reset of one domain alone is allowed in traffic. What it clears, what the ports show and how
the first access after it behaves are specified in the interface specification (Resets). In
short, a core reset empties every queue and resets the registers, and a fabric reset touches only
the AHB-Lite side.


Pins
----

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 14 40 46

   * - Edge
     - Pins
     - Placement
   * - west
     - ``enq0_*`` to ``enq3_*`` (124)
     - At the mouth of the horizontal channel, on M4 and M6
   * - east
     - ``deq_req_*``, ``deq_rsp_*``, ``nonempty`` (149)
     - At the other mouth of the channel, on M4 and M6
   * - south
     - ``fab_clk``, ``fab_rst_n``, ``ahb_*``, ``mbist_*``, ``scan_*``, ``test_mode``
     - Within the spine's own south edge, on M5
   * - north
     - ``core_clk``, ``core_rst_n``
     - Within the spine's north edge, on M5

The die is about 251 × 210 um, landscape, at 1.2:1 within 0.05. That figure rests on the first
bank synthesis and an estimate of the top. The block routes on M1 to M7 and uses M8 and M9 for
power, so the chip can route over it only above M9.


Hand-off views
--------------

``make handoff`` builds every view of both levels from a clean checkout into ``build/handoff/``,
one folder for each level with a checksum manifest. Figures that rest on the fakeram models, which
have a single typical timing view, are estimates at every corner.

.. list-table:: Views
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - Top level with the four bank copies, and the bank partition on its own
   * - LEF
     - Abstract of the top level for the chip, and the bank abstract used inside it
   * - Liberty
     - Slow, fast and typical timing models of the top level and of the bank
   * - Netlist
     - Final Verilog netlists of both levels, with scan stitched
   * - SPEF
     - Extracted parasitics of both levels for flat timing
   * - SDC
     - One constraint set per mode (func, shift, capture, mbist), written as read on the final
       database, so that each port delay names its reference register; the sources are under
       ``constraints/``
   * - Port budgets
     - The bank's input and output delays, below
   * - Memory test map
     - Each macro with its engine, result register and placement, below

The bank abstract is the north-west copy. Its bus pins sit on its east edge (toward the spine)
and its south edge (toward the channel), and its pin order and its M5 and M6 straps are symmetric
about the bank's centre lines, with every edge on the track grid, so a mirrored copy lands on the
same tracks.

.. list-table:: Bank placements
   :header-rows: 1
   :widths: 16 18 16 50

   * - Instance
     - Position
     - Orientation
     - Edges facing the central cross
   * - ``u_bank0``
     - north-west
     - R0
     - east and south
   * - ``u_bank1``
     - north-east
     - MY
     - west and south
   * - ``u_bank2``
     - south-west
     - MX
     - east and north
   * - ``u_bank3``
     - south-east
     - R180
     - west and north


Port budgets
------------

Every bank port is registered inside the bank, so each path between the levels is one
register-to-register hop split between the levels. Budgets count from the mean clock arrival at
the bank's registers, and the registers on port paths must lie within 30 ps of that mean at every
corner. The longest route from a register on the spine's centre line to a bank pin is about
125 um (half the spine, the bank's long edge and half the channel), or about 156 ps of buffered
M4 at SS. The bank's clock passes its root gate at the spine centre and then the bank's own tree.
The top balances the bank's clock pin against the insertion delay in the bank's timing model and
must hold the remaining offset between the bank's registers and its own within 50 ps early and
100 ps late at SS.

.. list-table:: ``qm_bank`` port budgets (core_clk, 1.0 ns, figures at SS)
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Budget
     - Split
   * - Inputs ``wr_*``, ``rd_valid``, ``rd_row``, ``alloc_req``, ``free_*``, ``mbist_en``,
       ``mbist_start``, ``mbist_sel``
     - input delay 400 ps
     - The top needs about 296 ps (clock to output 90, wire 156, early bank clock 50), and the
       bank keeps 570 ps after 30 ps uncertainty.
   * - Input ``core_rst_n``
     - input delay 550 ps
     - The top drives one reset to the four banks and to its own queue state, and that tree took
       455 ps on top-25. The bank registers it once next to the pin and keeps 420 ps.
   * - Outputs ``rd_data_valid``, ``rd_data``, ``rd_corrected``, ``rd_uncorrectable``,
       ``wq_pop``, ``alloc_grant``, ``alloc_page``
     - output delay 450 ps, minimum -25 ps
     - The top needs about 391 ps (wire 156, response select 100, setup 35, late bank clock 100),
       and the bank keeps 520 ps from its output register. The top registers ``wq_pop`` before
       the credit add.
   * - Outputs ``mbist_done``, ``mbist_fail``, ``mbist_result``
     - output delay 550 ps, minimum -25 ps
     - The top collects four banks' results in the MBIST sequencer at the spine centre (487 ps on
       top-25), and the bank keeps 420 ps from its output register.
   * - ``scan_in`` and ``scan_out``
     - 500 and 550 ps (2,300 and 2,350 ps in shift)
     - The top's 20% of the period plus up to 200 um of route from the south edge.
   * - ``test_mode``, ``scan_en``
     - none
     - Constant in each mode by case analysis.

Minimum input delays are 0. Each bank output must stay unchanged until 25 ps after the mean
clock edge (a minimum output delay of -25 ps), which the bank meets without buffers because its
outputs leave from registers through an output buffer. The top, not the bank, repairs hold across
the boundary, because it times these paths through the bank's model with the real clock offset.
The top's closing stage also measures every bank pin against these budgets on the extracted
routes and mends a miss. A late input gets a driver of its own at the root of its buffer tree,
a late output path gets SLVT gates, and an output that reaches a top register too soon for the
25 ps gets a delay cell ahead of that register. Bank inputs are taken as
driven by a BUFx4 and bank outputs as loaded with 4 fF, a repeater that the top places next to
the pin. The budgets are a plan for each level's own closure. The final check is flat timing
across both levels with extracted parasitics, which decides wherever the split was wrong.

The top-level ports are budgeted by the specification: enqueue inputs 450 ps, dequeue request
inputs 400 ps, response and bitmap outputs 500 ps, and AHB-Lite inputs and outputs 1.0 ns.
``mbist_done`` and ``mbist_fail`` are registered and get 500 ps outside, and the scan pins get
20% of the period at each end.


Test modes
----------

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 16 16 54

   * - Mode
     - core_clk
     - fab_clk
     - Pins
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

There are 11 scan chains. ``scan_in[2b]``, ``scan_in[2b+1]`` and the matching ``scan_out`` bits
are the two chains of bank b, bits 8 and 9 are the top's core chains, and bit 10 is the top's
fabric chain, which is clocked by ``fab_clk``. No chain crosses a clock domain. In test mode the
reset synchronizers are bypassed from the pins, so the tester controls both resets directly.

To run memory BIST the chip raises ``mbist_mode`` with both clocks at their functional periods,
waits for ``mbist_done`` (about 2,620 core cycles, fewer than 8,000), reads ``mbist_fail`` or the
per-macro results over AHB-Lite, and drops ``mbist_mode``. Queue contents are lost, so traffic
must be stopped first. The sequence and its timing are in the interface specification (Memory
BIST).

.. list-table:: Memory test map
   :header-rows: 1
   :widths: 22 20 24 34

   * - Macros
     - Engine
     - Result registers
     - Placement
   * - Bank b, column c, half h (fakeram7_256x32)
     - March C- in ``u_bankb``
     - ``MBIST_BANKb_MACROm``, m = 2c + h, at 0x200 + 4(8b + m)
     - In ``u_bankb``, column stripe c counted from the bank's outer side edge, half 1 against
       the die's outer (north or south) edge and half 0 next to it
   * - Page table of the even queues (fakeram7_128x64)
     - Top March C- engine
     - ``MBIST_PT0`` at 0x280
     - West side of the spine, level with the north bank row
   * - Page table of the odd queues (fakeram7_128x64)
     - Top March C- engine
     - ``MBIST_PT1`` at 0x284
     - West side of the spine, level with the south bank row

Half 0 of a column holds rows 0 to 255 and half 1 rows 256 to 511. The result register of a macro
gives the first failing macro address, which maps to bank row 256h + address.


Power
-----

The block has one supply pair. The chip connects to the top's M9 power pins, and the top's M8
and M9 mesh feeds the banks' M6 straps from above. The static IR-drop limit of 3% per rail is
shared between the levels, whose drops add: 1.0% inside a bank and 2.0% in the top's grid, taken
with 2.0 mW per 256x32 macro and 2.5 mW per 128x64. The chip's grid must deliver the supply to
the block's M9 pins with its own drop budgeted outside these 3%.

Idle standard-cell power, with both clocks running and no traffic, is at most 15% of full load,
because each bank's clock is gated at the root when the bank has no work. The switch can count
on an idle pipe costing little.


Ingress pipe and egress scheduler
---------------------------------

The block stores entries and never looks inside them, so packet-level rules are the neighbours'
work.

The ingress pipe must:

* Decide admission itself. The block never drops an entry: an entry that would take its queue
  past its limit waits, and while it waits all four enqueue ports are held. The ingress pipe
  should keep its own count of the entries it has sent to each queue and drop packets before
  they reach the block, so that the limit rule acts only as a backstop. ``nonempty`` and the
  ``QCOUNT`` registers show the dequeue side's view, and ``LIMIT_HOLD`` counts the cycles held.
* Keep each packet whole within its queue. Entries of one queue are stored strictly in order
  (port order within a cycle, cycle order across cycles), so the cells of one packet must be
  sent in order and must not be interleaved with the cells of another packet for the same
  queue. Cells for different queues can go on any ports in any cycle.
* Treat the four ready outputs as one. They always carry the same value, and an entry offered
  while ready is low is not taken.
* Never send entries to a queue whose limit is 0, because such an entry blocks every port.
* Stop traffic before MBIST mode and expect every queue to be empty after it, and after a core
  reset.

The egress scheduler can send one request every cycle, also to one queue, and gets every
response exactly 8 cycles later. It must accept responses with an empty mask, which it gets for
a queue that was empty or whose entries are not yet visible, and it sees ``nonempty`` fall up to
two cycles after the request that emptied a queue. A lane with its ``deq_rsp_error`` bit set
carries an entry that could not be corrected, and the cell it points to should be treated as
lost.
