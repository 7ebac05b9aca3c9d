First synthesis and the write-queue depth
=========================================

Both levels were synthesised at full size from commit 836e957 with the flow's synthesis stage
(Yosys with read_slang, ASAP7 LVT and RVT at SS, flops limited to DFFHQN so that every flop has a
scan twin). The counts below include the buffers that ABC inserts and the SRAM macros.

.. list-table:: Cells at the first synthesis
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - Standard-cell area
     - Plan
   * - qm_bank (WQ_DEPTH 16)
     - 24,921
     - 3,937
     - 18
     - 3,506 um2
     - about 24,000
   * - revati_qm (banks as black boxes)
     - 33,269
     - 4,553
     - 5
     - 4,290 um2
     - about 17,000
   * - whole design, four banks and the top
     - 132,953
     -
     -
     -
     - about 113,000

To see how the bank follows the write-queue depth, the bank alone was synthesised again with
WQ_DEPTH set to 8 and to 24 in a scratch copy of the package. Each entry of depth costs about
1,260 cells, because it adds one 39-bit entry and one row comparator to each of the four columns.

.. list-table:: Bank cells against WQ_DEPTH
   :header-rows: 1

   * - WQ_DEPTH
     - Cells
   * - 8
     - 14,855
   * - 16
     - 24,921
   * - 24
     - 34,586

We keep WQ_DEPTH at 16. It puts the bank within 4% of its planned 24,000 cells, and the
reference model holds the sustained rate at every depth from 8 to 24 (4,000 entries enqueued and
3,956 dequeued per 1,000 cycles). The whole design is still 18% over its planned 113,000 cells,
and all of the excess is in the top level, which is about twice its plan. Bringing the total down
to 113,000 through the depth alone would take WQ_DEPTH 12 and leave each bank 17% under its own
plan, so we don't do it. The top's size comes from two places that the plan did not count. The
enqueue scheduler (about 13,900 cells) precomputes the room and crossing flags of all 32 queues
every cycle to keep the one-cycle tail loop short, and the dequeue controller (about 8,400 cells)
likewise precomputes for every queue what a request would take. Each is the price of closing its
loop at 1.0 GHz, and neither holds logic added for size.
