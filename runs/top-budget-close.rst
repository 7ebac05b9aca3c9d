Port budgets held by a closing step (run top-44)
================================================

The bank was closed against port budgets, counted from the mean clock edge at its registers, and
our port budget check times the top to see that it keeps them. On top-43 the top's own timing
passed everywhere, but four pins missed their budgets:

.. code-block:: text

   PORT BUDGET FAIL: u_bank3/core_rst_n latest arrival 693.5 ps against <= 550 ps
   PORT BUDGET FAIL: u_bank1/mbist_done outside path 573.8 ps against <= 550 ps
   PORT BUDGET FAIL: u_bank0/rd_data_valid outside path 462.9 ps against <= 450 ps
   PORT BUDGET FAIL: u_bank2/wq_pop[0] outside hold 27.0 ps against <= 25 ps

The causes were plain in the paths. The reset of the queue state reaches the four bank pins at
the ends of the top registers' reset tree, eight buffers and up to 159 ps of slew deep, after the
gate that combines the synchronized reset with the MBIST re-initialisation. The two late outputs
start with RVT gates driven by slow bank edges (an AND5x1 at 131 ps, an AO222x2 at 155 ps). The
pop pulse reaches its credit register through a single AND3x1.

Commit d22108b adds a ``budget`` step to the closing stage, between the timing step and the
flavour step (``CLOSE_STEPS = clock timing budget vt``). It measures every bank pin as the check
does, against the budgets in ``CLOSE_BUDGET_INPUT``, ``CLOSE_BUDGET_OUTPUT`` and
``CLOSE_BUDGET_HOLD``, and mends each kind of miss in one way:

- A late input leaves its buffer tree. The step walks back through the tree's buffers and
  inverters to the first gate and gives the late pins a driver of their own there, with the
  tree's polarity (an INVx8 for the reset).
- A late output path takes SLVT masters, slowest gate first, until the pin meets its budget.
- An early output gets a BUFx2 RVT delay cell ahead of the register that it reaches soonest.

The step's edits are legalised and routed like the other steps', and its last extraction is
what the flavour step reads.

.. code-block:: text

   budget: 4 pins from _09059_ on budget_0 (INVx8_ASAP7_75t_SL)
   budget: u_bank0/rd_data_valid output_max miss now -1.9 ps
   budget: u_bank1/mbist_done output_max miss now -20.1 ps
   budget: u_bank2/wq_pop[0] output_min miss 2.0 ps, delay cell budget_hold_0 at u_enq_sched.u_credit.pop_q[8]$_SDFF_PN0_/D, now -8.0 ps
   budget: cells added, moved or resized: 4, nets rerouted: 14
   budget after   setup slow -7.2 fast 167.2  hold slow 8.0 fast 8.0

Run top-44 is top-42's ECO database taken through the closing stage of d22108b. The clock and
timing steps gave exactly top-43's figures, and the flavour step then swapped the same 7 gates.

.. list-table::
   :header-rows: 1

   * - Pin
     - Budget
     - top-43
     - top-44
   * - ``u_bank3/core_rst_n``, latest arrival
     - 550 ps
     - 693.5 ps
     - 251.0 ps
   * - ``core_rst_n``, earliest arrival
     - 0 ps or later
     - 228.8 ps
     - 58.9 ps
   * - ``u_bank1/mbist_done``, outside path
     - 550 ps
     - 573.8 ps
     - 529.3 ps
   * - ``u_bank0/rd_data_valid``, outside path
     - 450 ps
     - 462.9 ps
     - 442.1 ps
   * - ``wq_pop``, outside hold
     - 25 ps
     - 27.0 ps
     - 23.9 ps
   * - Setup at SS, final stage
     - 0
     - +8.4 ps
     - +8.4 ps
   * - Hold at FF, final stage
     - 0
     - +8.0 ps
     - +8.0 ps

.. code-block:: text

   PORT BUDGET PASS

The outside hold of ``wq_pop`` now passes with 1.1 ps to spare, on ``u_bank0`` rather than
``u_bank2``, so a later change on the credit registers can bring it back. The reset reaches the
banks 442 ps sooner, which took its earliest arrival at FF from 228.8 to 58.9 ps, still after the
bank's edge.

The sign-off command on top-44 at commit ab904e7, with bank-9's record of 90fc77d, gave:

.. code-block:: text

   SIGNOFF OPEN revati_qm (not signed off): 29 passed; open: size; not applicable: frozen, antenna, rebuilt, faults

Setup stayed at +8.4 ps at SS and hold at +8.0 ps at FF, the port register window at 42.3 ps and
the clock slew at the registers at 42.5 ps. Own checks on top-44, each from the same build at
d22108b:

.. code-block:: text

   FLAT TIMING PASS: 8 of 8 sessions, setup SS wns 7.3 ps, hold FF wns 5.6 ps, 0 unannotated nets, 304 s
   VT PASS: SLVT share 8.74% within 35%
   PORT BUDGET PASS
   scan shift of revati_qm: 11 chains, 8 of them through u_bank0 u_bank1 u_bank2 u_bank3, 10 ns shift period, 819 s
   SCAN PASS
   POWER FAIL: revati_qm idle power is 16.70% of full load, above 15%

The layout picture drawn from top-44's final DEF is again the same file as top-42b's. The top's
size and its own idle power were not worked on in this run.
