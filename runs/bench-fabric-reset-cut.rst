Bench: register writes cut by a fabric reset in their data phase (commit 98d5aa2)
================================================================================

Two runs of the resets test, with its writes cut by a fabric reset at each of the first four
edges of their data phase (0 is the address phase's own edge) and 55 or 00 on ``ahb_hwdata``
while the pin is low.

Fault copy
----------

A copy of the RTL with the load condition of the bridge's holding registers negated (line 219 of
``rtl/top/qm_ahb_slave.sv``: ``if (!(state == IDLE && waiting && held_word && !core_reset_hit))``),
built and run with the same Verilator command as the RTL assertion run (seed 1). The test fails:

.. code-block:: text

   ERROR at 10769.415 ns, core cycle 10769: QLIMIT2 85 after a write of 102 cut by a fabric reset
   ERROR at 10914.647 ns, core cycle 10915: QLIMIT2 0 after a write of 102 cut by a fabric reset
   ERROR at 11054.871 ns, core cycle 11055: QLIMIT2 85 after a write of 102 cut by a fabric reset

Before the test took the cut edge as an argument (pin low 100 ps after the address phase only),
the same fault copy passed the resets test.

Unchanged RTL: make ci
----------------------

``make ci`` on the tree of 98d5aa2 in a working checkout with an empty ``build/``: 8 passed,
0 failed, 1,043 s. The RTL assertion run passed its 12 tests; the resets test's log shows, for
QLIMIT2 (old value 34, write 102):

.. code-block:: text

   edge 0, leads 0 to 2    QLIMIT2 34 (not performed)
   edge 1, lead 0          QLIMIT2 34
   edge 1, leads 1 and 2   QLIMIT2 102
   edges 2 and 3           QLIMIT2 102
   ECC_INJECT (write 003)  000 where QLIMIT2 was not performed, 003 where it was; never armed

The sign-off command's function groups in the same run:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     5 of 5 items passed
   PASS  mutants      2 of 2 items passed   (27 of 30 and 17 of 20, the same survivors as top-44)
   SIGNOFF PARTIAL revati_qm (not signed off): 5 passed
