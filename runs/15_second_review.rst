Run 15: the second review's fixes, rebuilt and signed off whole
================================================================

A second review of the plan gave five cases (R12 to R16 in the design review).
Two of them changed the RTL (commit ``1457e21``): the arbiter keeps one
round-robin mask per weight class (R15), and the AHB slave holds an address
phase that it samples during its reset (R14). R12 changed an integration rule
and the testbench's crossbar, and R13 and R16 were already handled. The flow
was rebuilt from synthesis to the GDS with ``make final`` (3 minutes 9
seconds on 8 threads), and sign-off then ran whole on that layout with
``--record`` through ``make signoff`` at commit ``3ed3b87``.

Cause and fix
-------------

With one pointer, a grant to a heavier VOQ in every second cycle put the
pointer back in front of the same tied VOQ, and the VOQ behind it waited for as
long as the pattern lasted. ``tie_classes`` shows it on the old RTL::

    egress after edge 281 differs from the model ... seen valid 1 (dest 6 ...), expected valid 1 (dest 7 ...)
    port 0: VOQ 1 sent 14 cells in 60 cycles with gaps up to 35, tied with VOQ 8

The masks per class load from the registered (j > k) mask one edge after the
grant, so nothing new follows the tree's top node. Leaves of the last grant's
class take the registered mask in the cycle between. The select at each leaf
runs beside the first level's weight compare.

A master that started in the first cycle after ``hresetn`` rose had its write
completed with OKAY and lost. On the old RTL ``bus_reset`` reports::

    address phase sampled at hclk edge r + 1: hreadyout 1 after edge r + 1, low expected

Size and timing
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 15
   * - Synthesized cells
     - 42,886
     - 50,603
   * - Placed cells, taps included
     - 49,984
     - 57,554
   * - Routed cells, taps included (without)
     - 54,886 (53,266)
     - 64,214 (62,458)
   * - Cell area, routed
     - 7,819 um2
     - 9,379 um2
   * - Core, die
     - 319.7 x 71.3 um, 324.0 x 75.6 um
     - 340.4 x 73.4 um, 344.7 x 77.8 um
   * - Placed setup slack, ideal clocks
     - +15.3 ps (run 8)
     - +15.9 ps (the winner's class register)
   * - Control section density at placement
     - 61.4%, 61.2% (run 8)
     - 57.3%, 58.5%
   * - Global route overflow, detailed route violations
     - 0, 0
     - 0, 0

The masks cost 2 x 1,024 flops, 32 clock gates and the leaf selects, about
3,850 synthesized cells a port. ``NUM_THRESH`` stays at 3, its lowest accepted
value, so the planned size is corrected again (plan, Size and NUM_THRESH).

Checks that the project wrote
-----------------------------

- The CI flow checks now hold every synchronizer first stage to feeding its
  second stage only (R13). On the placed database they pass for all six first
  stages. ``tests/cases/sync_first_stage_load.tcl`` moves the input of the
  ``ing0_ready`` port buffer onto the core reset's first stage, and the check
  then fails::

      FAIL  6 synchronizer first stages, each feeding only its second stage
      u_rst_core.u_sync.sync_stage1$_DFF_P_ drives u_rst_core.u_sync.sync_stage2$_DFF_P_/D, port ing0_ready

- ``+test=short_core_reset +seed=12`` (not a sign-off run) holds the core
  reset for 8 cycles, against the rule's 32, while old credits are still on
  their way. It fails the crosspoint depth check::

      core reset of 8 cycles: port 0 got 10 credits back from the flush, the last at edge t + 11
      BENCH ERROR at 176649 ns, core edge 159: port 0: grant to column 5 with 17 credits in use, credit depth 16

Sign-off
--------

The whole run took 84 minutes and ended with the first verdict of the
project's history that passes::

    PASS  clocks       16 of 16 items passed, 4976 s
    PASS  sdc          21 of 21 items passed, 4978 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS seriema_voq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same build: the four-state reset
simulation, scan shift through all eight chains (11,709 flops), SLVT 5.5% of
62,458 cells, the bump model (now 9 x 2 bumps on the wider die) and the
floorplan check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 15
   * - Setup, func SS (weight register through the tree to the round-robin register)
     - +51.2 ps
     - +43.5 ps
   * - Hold, worst (FF, column code input)
     - +6.6 ps
     - +5.3 ps
   * - Setup, shift SS
     - +3.2 ns
     - +3.4 ns
   * - Clock skew, port registers from the mean arrival (30 ps allowed)
     - 31 ps, 17.3 ps
     - 47 ps, 25.7 ps
   * - Static IR drop
     - 1.37%
     - 1.34% (9.4 mV)
   * - Power, workload, TT (macros)
     - 66.0 mW (47.8)
     - 67.0 mW (47.8)
   * - Mutants killed, all and control
     - 100%, 95%
     - 96.7%, 95%

The testbench was being extended while this run read it: the run has eleven
bench runs, and its mutant survivors 18, 19 and 24 (all three in the arbiter's
class logic) led to the added ties in ``tie_classes`` and the new run
``tie_resets`` (commit ``0688a3a``), which kill them. The design and the
layout did not change. Run 16 signs off again with that testbench.

The port registers now lie 25.7 ps from the mean clock arrival, against 30 ps
allowed, which leaves little for the kit-update ECO.
