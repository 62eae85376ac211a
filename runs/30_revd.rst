Run 30: revision D, the spare pool
==================================

Revision D is revision C with a pool of spare cells (plan, Revision D and its
metal revision D1). This run built it from the committed flow
(``make VARIANT=revd final``, commit 473b27f) and signed it off once without
the release bars (``signoff run signoff/seriema_voq_revd.toml -j 8``, 61
minutes).

The pool
--------

``revd/spares.tcl`` runs in the hook after the first global placement. It
placed one more placement to find the control units, put 37 islands on the
rows, fixed them, and handed over to the scan stitch, which took the 148
spare flops into the chains of their own clocks (chain 7 grew from 78 to 82
hclk flops). Eight of the 39 grid points lie on the register files' middle
row with no row within 12 um, and were dropped.

.. list-table:: ``make check-spares`` on the final DEF
   :header-rows: 1

   * - Item
     - Figure
   * - Islands (grid / control logic)
     - 37 (31 / 6), every one holding all 18 types
   * - Spares and ties
     - 1,110 spares and 185 ties, 1.99% of 65,046 placed cells
   * - Spare area
     - 176.4 um2, 1.82% of the standard-cell area
   * - Spare flops by clock
     - clk_core 144, hclk 4 (island spare_i32, on the AHB slave)
   * - Largest distance from a cell to a full island
     - 15.7 um (22.1 um as a Manhattan distance)
   * - One island
     - 3 INV, 1 BUF, 1 BUFx12f, 1 NAND2, 1 NOR2, 2 AND2, 2 OR2, 1 each of
       AOI21, OAI21, AOI22, OAI22, AO21 and OA21, 4 AO22, 2 OA22, 2 XOR2,
       1 XNOR2, 4 scan flops and 5 ties, all RVT

The check fails on each of its cases: a missing type, a spare moved 40 um
away, a tie of another island, a used output, an unresolved clock and a
truncated DEF (``make check-spares-case``).

Sign-off
--------

Every check passed but ``record``, since the configuration had no row in
runs/signoff.csv yet; that row is written by the run with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C (run 27)
     - Revision D (run 30)
   * - Setup, worst at SS
     - +45.2 ps
     - +53.4 ps
   * - Hold at FF, func / shift
     - +6.0 / +6.0 ps
     - +9.9 / +9.9 ps
   * - Port window, clk_core at SS
     - 22.7 ps
     - 39.3 ps (limit 50)
   * - Power outside the register files, TT
     - 18.44 mW
     - 18.67 mW (goal 19.4)
   * - IR drop
     - 1.42%
     - 1.44%
   * - Cell area
     - 9,467.1 um2
     - 9,672.1 um2 (102.2%)
   * - Placed cells
     - 63,820
     - 65,046 (101.9%)
   * - Mean clock arrival clk_core, SS / FF
     - 383.8 / 219.0 ps
     - 384.2 / 221.7 ps
   * - Mean clock arrival hclk, SS / FF
     - 134.3 / 77.6 ps
     - 133.1 / 76.6 ps

The latency trim read OpenROAD's extraction this time. Before it, clk_core
arrived 64.6 ps late at SS against release 1.0's figure on that extraction
(382.0 ps), since the tree's aim still carries the offsets measured against
the router's extraction; two threshold changes on the trunk brought it to
+2.0 and +4.3 ps at SS and FF (5_route_latency.rpt). Sign-off's means are
within 2.2 and 4.3 ps of that reference. The hold margin grew by 3.9 ps and
the port window by 16.6 ps against revision C; both are inside their limits.

Power outside the register files rose by 0.23 mW, within the 0.96 mW that the
19.4 mW goal left: sequential power by 0.25 mW (8.86 against 8.61 mW, the
spare flops), and the clock tree's fell by 0.20 mW (4.32 against 4.52 mW)
with the trim's threshold changes.

Weaknesses seen
---------------

- The control-logic islands were added beside the grid, not instead of the
  grid point nearest them, so four of the six lie within 10 um of a grid
  island and add little reach.
- The recipe follows the block's cell mix, which is rich in AO22 and flops and
  has one NAND2, NOR2, AO21 and OA21 per island. Run 31 shows what that means
  for a control-logic patch.
- The spares are RVT, the block's most common flavour. The register block lies
  in the north band, where only three islands are within 12 um of it.
