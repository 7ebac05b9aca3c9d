Revati-QM documents
===================

Revati-QM is a four-bank cell-pointer queue manager for one egress pipe of a switch traffic
manager, built in ASAP7 for 1.0 GHz.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Document
     - Content
   * - `Design specification <spec.rst>`_
     - The plan: organisation, data flow, storage arithmetic, enqueue and dequeue paths, MBIST,
       clocks, resets, test, power, floorplan and timing, with the sizes derived
   * - `Interface specification <interface.rst>`_
     - Everything seen at the ports and registers, with the rules that verification needs
   * - `Integration notes <integration.rst>`_
     - Clocks, resets, pins, hand-off views, bank placements, port budgets, test modes and
       power for chip integration
   * - `Design review <design_review.rst>`_
     - The review findings, their fixes and the tests that cover them
