Run 31: D1 as a metal-only revision
===================================

D1 was made on revision D's final routed database (run 30) through the spare
cells and the routing layers alone (``make revd1-timing``, stages in
revd1/revd1.mk). The base layers, the chains and every unchanged net came
out as planned, and the function change is proved. Setup at SS is missed by
0.75 ns at best, so this layout is not D1's release; the all-layer fallback
of run 32 is.

What held
---------

- Base layers. Sign-off's frozen check with ``base_layers``, ports, pins, pin
  order and outline passed on the first metal layout (run 31's first
  sign-off, ``--only frozen,equiv,timing``): the same cells of the same
  masters in the same places, fill, taps and ties included.
- Function. Sign-off's equivalence proved the final netlist equal to D1's RTL
  as resynthesized (``build/flow/synth_revd1``), register by register, with
  the PEAK registers on spare flops named ``spare_iNN_SDFH_k``.
- Wiring. The 271 changed nets (new nets, tie nets that lost inputs and
  revision D's nets that gained loads) were routed in a scratch session with
  every other net held as special wiring and spliced in; the router's check
  of the whole layout gave 0 violations before and after. ``make
  compare-wiring`` finds exactly those 271 nets changed and no clock net.
- Chains. All 11,857 scan links are the same as revision D's
  (scripts/compare_chains.py); the used spare flops kept their chain nets and
  gained only their D and functional loads.
- Masks. With the new wires held to M5 and below, M7, V6 and every layer
  under M2 are unchanged. M6 and V5 changed by 1.38 and 0.005 um2: three of
  the changed nets (two nets of revision D that gained loads and one used
  flop's chain net) had M6 wire in revision D and lost it when routed again.

Timing
------

.. list-table:: Setup at SS in the functional mode, sign-off's extraction
   :header-rows: 1

   * - Attempt
     - Patch
     - Mapping
     - Cells
     - Aim to spare
     - Worst, failing ends
   * - 1
     - area, AO21 and OA21 barred
     - nearest pair first over the whole patch
     - 141
     - 22.7 um
     - -1,339 ps, 24 (121 slew misses)
   * - 2
     - timed at 500 ps
     - one cell at a time, aims refined with the spares taken
     - 159
     - 25.9 um
     - -747.5 ps, 24 (96 slew misses)
   * - 3
     - timed at 500 ps
     - as 2, with substitutes (AND2 on an AO22 with two inputs tied, and so
       on) and a spare buffer on nets of over four loads
     - 171
     - 24.4 um
     - -884.2 ps, 24 (67 slew misses)

Attempt 2 is kept. At 1000 ps synthesis built the patch 17 gates deep,
since its estimate of the wires assumes the cells side by side; at 500 ps it
is 12 deep. The worst path runs from the bridge acknowledge register through
the request and the write decode to the PEAK registers' select, whose eight
loads an x1 NAND2 drives through 34 fF (230 ps); the gates average about
100 ps each at SS on 8 to 18 fF. Hold passes at every corner (+14.5 ps at SS,
+9.9 ps at FF) and FF setup has +179 ps.

What limits it
--------------

- Reach. The patch aims at the register block, where three islands lie
  within 12 um and two more within 26 um; the next ones are 48 um away across
  port 1's register files. About 160 cells need five or six islands.
- Mix. An island holds one NAND2, one NOR2 and one of each AOI and OAI, the
  block's own mix, and the patch uses 16 NAND2 and 11 NOR2, so those come
  from 17 islands as far as 80 um away. Substitutes (attempt 3) put simple
  functions on AO22 and OA22 gates, which are slower, and the buffers added a
  level.
- Cells. The spares are x1 RVT. At SS one level with an island-to-island net
  takes about 100 ps, so the PEAK update's twelve levels need about 1.3 ns
  against 0.91 ns from the launch clock edge, with the spare flops' clock
  arriving 60 ps before the register block's.

No spare was added and the pool was not changed to fit the patch. For a later
base, the run suggests a pool of the fastest threshold and denser islands at
the register block, sized from the block's control logic rather than from its
whole mix.
