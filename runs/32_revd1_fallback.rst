Run 32: D1 as an all-layer ECO on revision D
============================================

The metal-only D1 misses setup at SS by 0.75 ns (run 31), so D1 takes the
plan's fallback: an ECO on revision D's routed database that may add cells,
with at least 90% of revision D's cells unmoved, listed as a miss of the
metal-only target (``make revd1-fallback``, stages in revd1/fallback.mk).

The stage
---------

- Patch. revd1/patch.sv again, now synthesized on every cell the layout may
  use (no barred cell, no scan flop), timed by revd1/fallback_patch.sdc at the
  real 1000 ps period. Its input and output times are read off revision D's
  timing at SS: register outputs 50 to 125 ps after the clock, the core reset
  200 ps, the two hclk-launched inputs 270 ps, the read mux's value 680 ps
  against 905 ps required at the read-data register, and 50 ps for wires on
  top of the specification's 35 ps of uncertainty. 135 cells, 16 of them flops.
- Registers. The 16 PEAK registers are the nearest free clk_core spare flops
  (islands i26, i27, i28, i31), so the chains stay revision D's; only their D
  pins and functional fan-out are rewired.
- Gates. 119 new cells named ``revd1_*``, each put on the fill run nearest its
  aim (1.1 um on average), with 440 fillers under them removed and every other
  cell locked; legalization moved nothing.
- Repair of the patch's 190 nets and its new cells alone: no buffer, 89
  threshold swaps and 2 upsizes. One upsize pushed two of revision D's cells
  aside although cell moves were off; the script puts them back and legalizes
  the new cell again in room cleared of 60 fillers.
- Routing as the kit-update ECO routes (eco/route.tcl): the 190 changed nets
  lose their wires and are routed again, 0 router and 0 antenna violations,
  134 fillers put back. The whole stage takes about two minutes.

Figures
-------

.. list-table:: Timing on sign-off's extraction (revd1/timing.tcl)
   :header-rows: 1

   * - Figure
     - Revision D
     - D1, metal-only (run 31)
     - D1, fallback
   * - Setup / hold, func SS
     - +53.8 / +14.5 ps
     - -747.5 / +14.5 ps
     - +52.7 / +14.3 ps
   * - Setup / hold, func FF
     - +242.7 / +9.9 ps
     - +179.1 / +9.9 ps
     - +242.8 / +9.9 ps
   * - Slew misses at SS
     - 0
     - 96
     - 0

The patch's own ends (the 16 PEAK registers and 8 read-data bits) have +135.0
ps of setup and +74.0 ps of hold at SS. All of revision D's 65,046 placed
cells keep their place and master (eco/moved.tcl), the two neighbours named
above included, once put back. The new cells are 104 RVT, 12 LVT and 3 SLVT
(SLVT 19.0% of all cells), none barred.

``scripts/compare_masks.py`` finds 22 of 43 GDS layers changed against
revision D: the front-end layers under the new cells and the moved fill (Gate,
GCut, Active, LIG, LISD, V0, SDT, LVT, SLVT) and M1 to M7 with V1 to V6; V7 and
above are unchanged. 204 nets differ from revision D (the 190 rerouted and
14 neighbours that the router moved), none a clock net. The chains are the
same as revision D's link by link.

A sign-off of this layout with ``--only frozen,equiv,timing,layout,decks``
(77 minutes) passed every check it ran: frozen (ports, pins, pin order,
outline), equivalence with D1's resynthesized RTL, slack, clocks, electrical,
constraint audit, placement, grid, routing, power, IR, DRC and LVS.

What stays open
---------------

- The metal-only target: base layers change, as any new cell makes them.
- The fallback is sized from revision D's timing (fallback_patch.sdc); its
  figures must be measured again if revision D is rebuilt differently.
- The fallback reuses the kit-update ECO's routing and final scripts
  (eco/route.tcl, eco/final.tcl, eco/frozen.tcl); the stage's stamps hash them.
