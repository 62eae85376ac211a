Run 18: kit-update ECO on the frozen block
==========================================

The requirements' kit update bars every three-group AOI and OAI cell and the
weakest XOR2 and XNOR2 in every Vt, and raises wire capacitance on M1 to M7 by
10%. We took it by ECO on the frozen routed database of runs 15 and 16 (the
layout that the committed flow builds; the rebuild of this session gave a
byte-identical database). The stages are in eco/ and run with ``make eco``;
the ECO's sign-off configuration is signoff/seriema_voq_eco.toml.

The updated kit
---------------

``make kit`` derives it into build/kit from the installed platform
(eco/derive_kit.py) and checks it (eco/check_kit.py, 69 checks).

- Barred, 22 cells in each of LVT, RVT and SLVT (66 names): AOI211x1,
  AOI211xp5, AOI221x1, AOI221xp5, AOI222xp33, AOI311xp33, AOI321xp33,
  AOI322xp5, AOI331xp33, AOI332xp33, AOI333xp33, OAI211xp5, OAI221xp5,
  OAI222xp33, OAI311xp33, OAI321xp33, OAI322xp33, OAI331xp33, OAI332xp33,
  OAI333xp33, XOR2xp5 and XNOR2xp5. Each is found by name and confirmed by
  its Liberty function (three disjoint AND or OR groups, inverted). The
  nested A2O1A1I and O2A1O1I and the two-group cells stay allowed. Of the
  XOR2 and XNOR2 drives, xp5 is the weakest by output capacitance limit
  (23 fF against 46 and 92) and load slope; area alone does not order them.
  The barred cells get ``dont_use`` in the derived Liberty of SS, TT and FF
  and join the ECO's don't-use list. They stay in the libraries, since the
  frozen netlist holds some.
- Capacitance: every ``set_layer_rc`` capacitance of M1 to M7 and the
  ``set_wire_rc`` averages are 1.10 times the installed ones. In the
  extraction rules, the coupling and fringe columns of every table whose
  first metal is M1 to M7 are scaled (4,010 values); resistance, M8, M9 and
  the pad layer are unchanged. Extracted with both rule files, the frozen
  layout's total wire capacitance went from 67.19 to 73.91 pF (x1.1000).
- The QA is seen to fail on eleven damaged copies (``make kit-tests``):
  unscaled rules, a scaled resistance, a scaled M8 value, unscaled layer RC,
  a missing or an extra ``dont_use``, a changed allowed cell, a short barred
  list, a missing Liberty file, and a platform whose AOI211 computes an AOI21
  (both the derivation and the QA refuse it).

The frozen layout under the updated kit
---------------------------------------

``make eco-frozen-timing`` times the frozen database with each kit, one
session per corner, on parasitics extracted with that kit's rules. These are
the flow's own timer figures, which lie some 14 ps under sign-off's for setup
(run 15: +43.5 ps).

.. list-table::
   :header-rows: 1

   * - Frozen layout
     - Installed kit
     - Updated kit
   * - Setup, func SS
     - +29.4 ps
     - +21.0 ps
   * - Hold, SS and FF
     - +21.6 ps, +6.2 ps
     - +19.9 ps, +6.3 ps
   * - Setup, shift SS
     - +3.45 ns
     - +3.44 ns
   * - Slew, capacitance, fanout faults
     - 0
     - 0
   * - Port registers from the clk_core mean, SS and FF
     - 24.8 ps, 16.6 ps
     - 25.2 ps, 16.8 ps
   * - Barred instances
     - none barred
     - 227

The worst setup path stays the arbiter tree into ``round_robin`` and loses
8 ps to the wires; hold at FF is the column-code input, as at freeze
(build/eco/reports/frozen_timing.rpt)::

    derived  func  SS  setup       21.0 ps  u_port0.u_arbiter.round_robin[14]$_SDFFE_PP1P_/D <- u_port0.u_table.gen_entry[47].u_entry.weight[0]$_DFF_P_/QN
    derived  func  SS  setup       24.3 ps  u_port0.u_arbiter.round_robin[45]$_SDFFE_PP1P_/D <- u_port0.u_table.gen_entry[18].u_entry.weight[0]$_DFF_P_/QN
    derived  func  FF  hold         6.3 ps  u_col.col_level[88]$_SDFF_PP0_/D <- col_code[88]

The 227 barred instances are all AOI211x1 (194: 170 RVT,
12 LVT, 12 SLVT) and AOI221x1 (33: 23 SLVT, 7 LVT, 3 RVT); the flow already
barred the xp cells, so no other barred cell is used. That is 0.36% of the
62,458 cells, so the 90% share was never at risk; the margin to watch was
setup, since each replacement puts two cells where one was.

The ECO stages
--------------

.. list-table::
   :header-rows: 1

   * - Stage (database)
     - What it does
     - Result
   * - 1_replace
     - each AOI211 becomes AO21x1 + NOR2x1 and each AOI221 AO22x1 + NOR2x1, of
       the original's Vt, named ``eco_<original>_a`` and ``_b``
     - 227 replaced; 63 fillers removed; 15 second cells placed beside, up
       to 3 um away
   * - 2_legalize
     - detailed placement with every unchanged cell locked
     - no cell moved
   * - 3_repair
     - setup, hold, slew and capacitance at SS and FF on the routed wires
       extracted with the updated rules; sizing and buffering only, clock
       tree, registers and unchanged cells kept
     - setup -4.7 ps to +25.2 ps (the repair's own view); 40 cells resized
       (30 of them Vt swaps), 2 hold buffers
   * - 4_route
     - incremental global and detailed routing of the 1,394 touched nets,
       antenna check, fill
     - 0 routing violations, 0 antenna violations
   * - 6_final
     - final database, DEF, netlist, merged GDS
     - timed again with the updated kit

The first repairs ran with the stock options of the layout tool's repair.
They met setup, but padded hold ends that already met the 8 ps margin.
Repeated on the same database for this record, with only the extraction
option below (build/scratch, not part of the flow)::

    repair before: setup -4.7 ps (3 failing), hold 7.3 ps (0 failing), slew 0, capacitance 0, fanout 0
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1535 hold buffers.
    [WARNING GRT-1347] This repair removed the detailed wires of 1519 net(s) that it changed.

That database had 1,989 new cells and 43 resized against 456 and 33 with the
options, at the same unmoved share (99.63%), since unchanged cells are locked
either way. The repair now leaves logic as it is, keeps cells in place and
repairs only hold ends that miss (tools/tools.mk, ``ECO_REPAIR_TOOL_ARGS``).
Extraction of the replaced database also stopped, on nets whose old wires no
longer reach their new pins::

    [WARNING RCX-0572] Net _006909_ touches metal of another net.
    [ERROR RCX-0577] 1725 faults of the layout; no parasitics are kept.

The repair extracts with the tool's option that keeps such nets
(ECO_EXTRACT_TOOL_ARGS); the routed result is extracted clean.

.. list-table:: ECO against the frozen layout, updated kit, the flow's timer
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - Setup, func SS
     - +21.0 ps
     - +18.2 ps
   * - Hold, SS and FF
     - +19.9 ps, +6.3 ps
     - +20.4 ps, +8.2 ps
   * - Port registers from the clk_core mean, SS and FF
     - 25.2 ps, 16.8 ps
     - 25.1 ps, 16.8 ps
   * - Barred instances
     - 227
     - 0
   * - Frozen cells at their place (with their master)
     - 
     - 62,231 of 62,458, 99.63% (62,197, 99.58%)
   * - New, resized, moved, removed cells
     - 
     - 456, 33, 1, 227

The one moved cell is ``rebuffer13491``, resized from INVx1 (LVT) to INVx4
(SLVT) and shifted one site. The unmoved-share report had counted it as
resized in place, because it read every place as empty; it was fixed and is
now seen to fail on a cell moved by one site (``make eco-moved-case``).

Sign-off under the updated kit
------------------------------

``make signoff SIGNOFF_ARGS=--record`` at commit ``83f887e`` ran the ECO's
sign-off (signoff/seriema_voq_eco.toml: the updated kit's Liberty at SS, TT
and FF with the derived extraction rules, ``[frozen]`` from the frozen final
DEF keeping ports, pins, pin order, outline and clock tree, and the frozen
final netlist as ``files.synth``) beside the frozen block's. It took 55
minutes and printed, in full in ``18_eco_signoff_report.txt``::

    PASS  frozen       5 of 5 items passed, 252 s
    PASS  equiv        6 of 6 items passed, 585 s
    PASS  slack        36 of 36 items passed, 780 s
    PASS  clocks       16 of 16 items passed, 3294 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS seriema_voq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, frozen block (run 19) and ECO
   :header-rows: 1

   * - Figure
     - Frozen, installed kit
     - ECO, updated kit
   * - Setup, func SS
     - +43.5 ps
     - +34.7 ps
   * - Hold, FF (SS)
     - +5.3 ps (+20.3 ps)
     - +7.0 ps (+19.1 ps)
   * - Setup, shift SS
     - +3.51 ns
     - +3.50 ns
   * - Port registers from the mean clock arrival
     - 25.7 ps
     - 25.7 ps
   * - Mean clock arrival, clk_core, SS and FF
     - 369 ps, 210 ps
     - 382 ps, 217 ps
   * - Clock slew at register pins, TT
     - 38.0 ps
     - 38.8 ps
   * - Wire capacitance
     - 67.2 pF
     - 74.0 pF
   * - Static IR drop
     - 1.34%
     - 1.35%
   * - Power, TT workload
     - 67.0 mW
     - 67.2 mW
   * - Cells added, removed, resized, moved (sign-off's frozen check)
     -
     - 456, 227, 34, 1
   * - Unmoved share (goal, at least 90%)
     -
     - 99.63%

The clock tree is unchanged, so its arrivals grew with the wire capacitance
(13 ps at SS) and the port-register window held at 25.7 ps. Sign-off counts
the one moved cell also as resized (34 against the report's 33).

The project's own ECO checks passed in the same ``make signoff``
(``make eco-checks``): the kit's QA and its eleven faults, no barred instance
(and the check failing on the frozen DEF with 227), the unmoved share
(99.63%, and the check failing on a cell moved by one site), the ECO netlist
proved equal to the frozen one register by register (``EQUIVALENT (mode
strict)``, 12,013 stores, 20 boxes), scan shift through all eight chains of
the ECO netlist and SLVT 5.6% of 62,687 cells. The hand-off views were built
from the ECO database and checked against its DEF (``make handoff``).

Not run: the kit's DRC deck on the ECO beyond sign-off's (which drew 56 of
280 windows), and a TT timing report in the ECO's own stages (sign-off times
TT).
