Own checks: first runs
======================

Each of the project's own checks was run on the newest inputs that existed, and each was seen to
fail once on a bad input. None has run on a routed top yet.

.. list-table::
   :header-rows: 1

   * - Check
     - Inputs
     - Result
     - Seen to fail on
   * - Scan shift, top
     - top-8 after the clock tree (7c7f45a) with the bank of bank-4
     - all 11 chains pass: 8 through the banks (1,969 and 1,968 flops), 2,259, 2,259 and 84 at
       the top; 910 s
     - an earlier placed top with chain 9 skipping one flop ("behaves as 2258 flops")
   * - Scan shift, bank
     - bank-3 final netlist
     - both chains pass, 180 s
     - the bank netlist of an earlier run, whose chain 0 ended on a tie cell as well
   * - Flat timing
     - an earlier placed top without parasitics, with the bank of an earlier run
     - ran in every mode and corner; figures are not sign-off, because the top had no tree or
       SPEF
     - a bank SPEF with 20 nets removed, a missing top SPEF, a 60 s timeout
   * - Idle power ratio, banks
     - bank-3 final netlist and SPEF inside the top RTL, workload windows 1,541.5 to 11,541.5 ns
       and 12,564.5 to 15,564.5 ns
     - 26.73 mW at load, 0.085 mW idle for the four banks, 0.32% (limit 15%); every pin annotated
     - a limit of 0.01%
   * - Port budgets
     - an earlier placed top, ideal clocks
     - three bank pins over budget: u_bank1/core_rst_n arrives at 651.7 ps (400),
       u_bank0/free_page[1] at 426.8 ps (400), and the path from u_bank1/wq_pop[2] needs 752.3 ps
       outside (450); minimum delays all pass
     - budgets tightened by 300 ps (25 pin groups fail)
   * - ECO stage, repair branch
     - bank route database of bank-4, hold margin raised to 20 ps as a trial
     - 105 hold buffers, 210 nets rerouted, no router marker; hold at FF +14.2 to +20.0 ps, setup
       at SS +13.6 to +13.5 ps; 19 minutes
     - a first version that extracted and edited wires in one session crashed in detailed
       routing with 773,131 markers

Two of these findings changed the flow. The flow's port register report took the end of each
output path for its start and counted only the input side (547 registers on the bank instead of
442, the worst still +22.5 ps), and the ECO stage now extracts its routes in a session of its own.
