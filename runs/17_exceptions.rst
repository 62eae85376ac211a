Run 17: timing exceptions narrowed to the bridge and the reset pins
===================================================================

Runs 15 and 16 reported 18 exceptions covering 24,518 excepted endpoints of
64,617 timed. We counted the endpoints under each exception with
``make exception-endpoints`` (scripts/exception_endpoints.tcl: each exception
as the constraints read it, then every endpoint that a path under its own
``-from``, ``-to`` and ``-through`` reaches, on the routed layout at SS).

Cause
-----

Almost all of them were in the shift mode. There ``scan_en`` had input delays
on both ``clk_core`` and ``hclk``, so the clock-wide
``set_max_delay -from [get_clocks hclk] -to [get_clocks clk_core]`` and its
hold false path also took the scan-enable pin of every ``clk_core`` flop and
clock gate, and the reverse pair took the ``hclk`` ones. The functional mode
holds ``scan_en`` at 0, so there the same clock-wide pairs cover the bridge
alone.

Fix
---

In constraints/shift.sdc (commit ``83f887e``):

- The bridge bounds start at the bridge's own launching registers, the same
  registers that the crossing check lists (``u_ahb.bridge_req``,
  ``bridge_addr``, ``bridge_write``, ``bridge_wdata``, the core reset's echo,
  and ``u_regs.bridge_ack``, ``bridge_rst``, ``bridge_rdata``).
- ``scan_en`` is timed from ``clk_core`` alone. The tester drives both shift
  clocks in phase from one generator (interface specification, Integration
  notes), so the ``hclk`` flops' scan-enable pins get an ordinary check from
  ``clk_core``. The ``hclk`` tree arrives about 230 ps before the ``clk_core``
  tree (132 ps against 365 ps mean at SS), so those pins see scan enable late,
  which favours hold. The worst such hold slack is +297 ps (``scan_out[7]``).

The functional constraints are unchanged, since the flow reads them and the
frozen layout would move.

.. list-table:: Endpoints under each exception, routed layout, SS
   :header-rows: 1

   * - Mode, exception
     - Before
     - After
   * - func, max delay and hold false path, ``hclk`` to ``clk_core``
     - 83
     - 83
   * - func, the same, ``clk_core`` to ``hclk``
     - 34
     - 34
   * - func, ``rst_core_n``, ``hresetn`` (max delay and hold false path each)
     - 1, 1
     - 1, 1
   * - shift, ``hclk`` to ``clk_core`` (after: from the bridge's registers)
     - 12,025
     - 83
   * - shift, ``clk_core`` to ``hclk`` (after: from the bridge's registers)
     - 113
     - 34
   * - shift, ``rst_core_n``, ``hresetn``
     - 1, 1
     - 1, 1
   * - Endpoints under any exception, func and shift
     - 119 and 12,140
     - 119 and 119
   * - Timed endpoints, func and shift
     - 26,294 and 38,323
     - 26,294 and 38,323

Sign-off counts each endpoint once for setup and once for hold, so its
figure was (119 + 12,140) x 2 = 24,518 before and is expected at
(119 + 119) x 2 = 476 after. Every exception keeps its written reason.

Sign-off's constraint checks
----------------------------

Both runs took ``signoff run signoff/seriema_voq.toml --only
sdc,constrained,exceptions,clocks,slack -j 3`` side by side, on the same
layout, with its own ``--out``: before on the constraints of commit
``ce547f4`` (build/signoff/exc_before), after on those of ``83f887e``
(build/signoff/exc_after). Each took 80 to 88 minutes, most of it the
single-thread audit of each mode::

    before  figures: ... timed_endpoints=64617 exceptions=18 excepted_endpoints=24518 max_delays_ns=15.555
    after   PASS  clocks       16 of 16 items passed, 4833 s
            PASS  constrained  19 of 19 items passed, 4833 s
            PASS  exceptions   3 of 3 items passed, 4833 s
            PASS  sdc          21 of 21 items passed, 4836 s
            figures: ... timed_endpoints=64617 exceptions=18 excepted_endpoints=476 max_delays_ns=15.555

All five checks passed in both. Setup (+43.5 ps, func SS) and hold (+5.3 ps,
FF) did not move, and the scan-enable pins that left the exceptions now meet
their ordinary checks in the shift mode (+3.51 ns setup, SS).

Margins for the ECO
-------------------

From the same run (after), the frozen figures that the kit update moves:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Port registers from the clk_core mean arrival, worst corner
     - 25.7 ps
     - 30 ps
   * - Hold, FF (column code input ``col_code[88]``)
     - +5.3 ps
     - 0
   * - Setup, func SS (arbiter tree into ``round_robin``)
     - +43.5 ps
     - 0
   * - Clock slew at register pins, TT
     - 38.0 ps
     - 60 ps
   * - Mean clock arrival, clk_core, SS, TT, FF
     - 369, 268, 210 ps
     -
   * - Clock skew, clk_core
     - 47.4 ps
     -

The port-register window has 4.3 ps left and hold 5.3 ps. Neither may change
by moving the frozen tree, so the ECO keeps the clock tree as frozen and
repairs only data paths (run 18).
