Seriema-VOQ implementation plan
===============================

Seriema-VOQ is one slice of the input side of a 64-port buffered-crossbar
switch for AI scale-up. The slice holds two independent ports. Each port takes
one 64-byte cell per cycle from the link layer, links it into one of 64 virtual
output queues (one per crossbar column) and sends one cell per cycle to the
crossbar. The cell to send is picked by a 64-way max-weight arbiter over the
weight of the simplified interleaving coded multi-threshold scheduler (Yi,
Wang, Chen and Li, "Interleaving coded multi-threshold scheduling algorithm",
Journal of Software, 2009, section 2.3). The weight interleaves a queue-length
code with the occupancy code of the destination column, and the column-empty
bit is its top bit. The switch carries 32 such slices.

The block is built in ASAP7 at 900 MHz (1.111 ns) at the SS corner (0.63 V,
100 C). What is seen at the ports and registers is specified in
the interface specification. This document derives the sizes, budgets and the floorplan.

Targets
-------

The targets are the specification's and are locked in
signoff/seriema_voq.limits.toml.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - ``clk_core``
     - 1.111 ns (900 MHz) at SS, 0.63 V, 100 C
   * - ``hclk``
     - 4.444 ns (225 MHz), asynchronous to ``clk_core``
   * - Scan shift
     - 10 ns on both clocks
   * - Uncertainty
     - 35 ps setup, 8 ps hold
   * - Ingress input delay, ``ingp_ready`` output delay
     - 500 ps
   * - Egress output delay, credit and column-code input delay
     - 555 ps
   * - AHB input and output delay
     - 1.8 ns on ``hclk``
   * - Outline
     - about 4.5:1 at 52% starting utilization
   * - SLVT share
     - at most 35% of cells
   * - Static IR drop
     - at most 3% per rail, with 2.5 mW per 128x64 and 1.2 mW per 64x64 macro
   * - Idle latency
     - at most 8 cycles
   * - Throughput
     - one cell per port per cycle
   * - Size
     - about 48,000 cells as placed, 20 SRAM macros

Structure
---------

We implement one flat level, ``seriema_voq``. The RTL keeps its hierarchy
(``u_port0``, ``u_port1``, ``u_regs``, ``u_ahb``), but nothing is hardened
separately. At this size a flat run takes minutes, and one database keeps the
kit-update ECO simple.

Each port (``voq_port``) contains:

- the ingress writer, with the 527-bit input register and the slot pointer
  reserved for the next cell,
- the free list, a 128-bit bitmap with a registered next-free pointer,
- the cell buffer, eight ``sram_1r1w_128x64`` (macro k holds bits
  [64k+63:64k] of the cell),
- the descriptor RAM, one ``sram_1r1w_128x64`` whose entry for cell c holds the
  successor's pointer, length and last flag,
- the VOQ table, 64 entries of length, credits in use, cells in flight, head
  and tail fields, and the registered weight and flags,
- the arbiter, a tree of 4-way max nodes with a round-robin mask for each
  weight class (see Arbiter),
- dequeue and egress, with the descriptor pointer chase and the egress
  register behind clock gates,
- the grant log, one ``sram_1r1w_64x64`` written with the one-hot grant every
  cycle.

The configuration registers and counters, the column-code input register and
the core half of the register bridge run on ``clk_core``. The AHB-Lite slave and
its half of the bridge run on ``hclk``.

Pipeline and latency
--------------------

Edges are counted from the ingress transfer at E0.

#. E0: the input register takes the cell and its reserved slot pointer.
#. E1: the cell is written to the buffer, and the VOQ table enqueues it. The
   entry's weight and flags are encoded from the new state in the same cycle.
#. E2: the arbiter registers the grant.
#. E3: the buffer and descriptor macros sample the head pointer of the granted
   VOQ as their read address, and the grant is applied to the VOQ table.
#. E4: the read data loads the egress register. The descriptor output loads
   the VOQ's head fields if the VOQ still holds a cell.
#. E5: the crossbar samples ``egrp_valid`` and the cell.

A cell whose VOQ is empty and holds a credit reaches the crossbar five edges
after ingress, three under the specification's eight. Each extra register
(a second tree stage, a registered read address, a register on the read data)
costs one edge, so at most three can be spent on timing.

Back-to-back grants of one VOQ take the whole descriptor word from the
descriptor's output, for the next read address and for the egress length and
last flag. That loop, from the macro's read data through the forwarding and
bypass multiplexers to its own read address, is one cycle.

Arbiter
-------

The tree compares {valid, weight, round-robin bit} at each leaf. Ties must go
round-robin among the VOQs of equal weight, and a single pointer that every
grant moves does not do that. When a heavier VOQ is granted in every second
cycle, it keeps putting the pointer back in front of the same tied VOQ, and the
VOQ behind it waits for as long as the pattern lasts. We therefore keep one
64-bit mask per weight class (column level and number of queue bits set, 16
classes at ``NUM_THRESH`` 3), and only the winner's class moves.

Selecting the class mask at each leaf costs one 16-to-1 select after the weight
register, and it runs beside the weight compare of the first tree level, which
the round-robin bit joins last. The masks are not written from the tree's
output, which would add a class decode and a 16-way write enable after the top
node. The grant register keeps the winner's class, and the class's mask takes
the registered (j > k) mask one edge later, through a clock gate per class. In
the cycle between, leaves of that class take the registered mask itself. The
masks then load from registers only.

The cost is 1,024 flops, 16 clock gates and 64 leaf selects per port, about
7,700 cells at synthesis for both ports (run 15).

Timing budgets
--------------

The period is 1,111 ps, and 35 ps of setup uncertainty leaves 1,076 ps for a
register-to-register path before the 5% derate. Port budgets count from the
mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Path
     - Outside
     - Inside
     - Content of the inside part
   * - Ingress input to input register
     - 500 ps
     - 576 ps
     - port buffer, wire to the band above the macro row, register setup
   * - ``ingp_ready`` register to output
     - 500 ps
     - 576 ps
     - clock-to-output, AND with the synchronized reset, port buffer
   * - Egress register to output
     - 555 ps
     - 521 ps
     - clock-to-output, wire from the band below the macro row, port buffer
   * - Credit return and column code to input register
     - 555 ps
     - 521 ps
     - port buffer, wire, register setup
   * - AHB inputs and outputs
     - 1,800 ps
     - 2,609 ps
     - on ``hclk`` (4,444 ps)
   * - Arbiter tree (grant register to grant register)
     -
     - 1,076 ps
     - leaf mask, three levels of 4-way compare-and-select over an 8-bit key
       plus the index, decode
   * - Descriptor read data to its own read address
     -
     - 1,076 ps
     - macro clock-to-output (218 ps typical, 10% derate for the typical-only
       view), forward and bypass multiplexers, 50 ps setup

The macros' read data leaves 218 ps after the clock at the typical view, and
sign-off derates that view by 10%, so about 240 ps. Their inputs need 50 ps
of setup and 50 ps of hold at every corner.

Size and NUM_THRESH
-------------------

The size parameter is ``NUM_THRESH``, the number of queue-length thresholds.
It is planned at 4 (a 7-bit weight), and 3 to 8 are accepted. A threshold adds
one weight bit to each of 128 entries and one level of comparator width to
the tree, so one step moves the cell count by roughly 3,000. Synthesis is not
the placed count: port buffers, tie cells, macro and scan hold buffers and the
clock tree come later, so we set ``NUM_THRESH`` from the first synthesis count
times the growth measured at the first placement with hold repair.

Measured, one step moves about 1,600 cells at synthesis and 2,250 as placed,
less than planned. Synthesis gave 42,864 cells at 3 and 44,454 at 4, and
placement added 16% (taps, port buffers, the scan enable tree and repair).
With about 500 clock tree cells, 2,000 hold buffers and 1% repair after the
tree, 3 comes to about 52,600 cells and 4 to about 54,900. We set
``NUM_THRESH`` to 3, the value nearest 48,000. Even 3 lies about 10% over, so
the planned size was corrected to about 52,500 cells as placed (about 51,000
without taps), and the design is neither padded nor cut. The count table is in
the run record on size (runs/).

The round-robin masks per weight class (see Arbiter) later added about 7,700
cells at synthesis and 9,300 as routed. ``NUM_THRESH`` is already at the
lowest accepted value, so the planned size is corrected again, to about 62,500
cells as routed without taps (64,200 with them), 30% over the specification's
estimate (run 15).

Floorplan
---------

The slice sits in the chip's port column, between the link-layer row to the
north and the crossbar to the south. Ingress enters on the north long edge,
egress, credit returns and column codes leave and enter on the south long edge,
and the AHB port, clocks, resets and scan use the east short edge.

The macro area is 18 x 8.36 x 33.6 + 2 x 8.36 x 28.0 = 5,524 um2, and the cell
area was expected near 6,700 um2. At 52% starting utilization the core is
about 23,500 um2, which at 4.5:1 gives about 325 x 72 um. The floorplan script
sizes the core from the synthesized area, rounded to whole rows and sites: at
``NUM_THRESH`` 3, with the round-robin masks per weight class, the cells take
7,469 um2, the core is 340.4 x 73.4 um (68 rows, 4.64:1, 52.0%), and the die,
with a 2.16 um margin, is 344.7 x 77.8 um (26,807 um2). Two rows more would
give 4.35:1, which lies further from 4.5.

West to east the core holds the port 0 datapath, the port 0 control section,
the shared registers, the port 1 control section and the port 1 datapath. Port
1 mirrors port 0, and the AHB slave sits at the east end, beside its pins.

- Each datapath has its ten macros in one row across the middle of the core
  height, in R0 or MY only, because the macros' power pins are M4 stripes.
  All macro pins are on one long edge, so the macros stand in facing pairs that
  share one pin channel, and the backs of neighbouring pairs abut. The channel
  is 4.88 um, so that the pair pitch of 21.6 um is a whole number of M3 and M5
  track pitches and every pair sees the same track phase at its pins. Five
  pairs take 5 x 21.6 = 108.0 um.
- The input register sits in the band above the macro row, next to the
  ingress pins, and the egress register in the band below it, next to the
  egress pins. The descriptor and grant-log macros are the pair nearest the
  control section.
- The VOQ table and the tree of each port sit in its control section, so the
  64 leaves converge within about 60 um and the tree never spans the strip.
  The table may spill over the bands of the two nearest macro pairs.
- Column codes enter on the south edge between the two control sections,
  credit returns below each control section, and ingress valid, destination,
  length and last above it.
- Pin channels carry no rows (rows under 14 um get no taps), and the stock
  10 um macro halo is not used.
- The port registers sit within sign-off's port-register window of the mean
  clock arrival, the gated egress slices included.

Power
-----

Rails run on M1 and M2, straps on M5 (also over the macros, crossing their M4
power stripes) and M6, M7 reaches M8, and the grid runs on M8 and M9, widened
over the macro rows. Signals route on M1 to M7. The chip feeds the block from
its bump array on M9, one bump per net on a 40 um pitch, each modelled as
source points on the M9 straps under its 16 um pad.

The specification's macro power is 2.5 mW for each 128x64 and 1.2 mW for each
64x64 macro, 47.4 mW in all. The kit's fakeregfile views charge a placeholder
1.345 pJ on every clock edge, about 4.8 mW each at 900 MHz, which sign-off
would add to the specification's figure. Sign-off therefore reads a run-time
copy of the macro Liberty with that internal power removed and the timing
unchanged, still as the typical view only. Power and drop figures that rest on
it are estimates.

Clocks
------

The ``clk_core`` tree starts at the east edge. The macros' clock pins join the
register tree rather than a separate macro tree, and are taken early by about
their hold time, to cut the hold buffers on the macro inputs. Gated branches
(VOQ table field groups and egress slices) are balanced with free ones. The
``hclk`` tree serves the AHB slave and its bridge half at the east end.

Resets
------

Each reset is synchronized by two flops without an asynchronous clear and
distributed by a third, and every flop has a synchronous reset, because no
ASAP7 scan flop has an asynchronous one. ``ingp_ready`` is the AND of the free
list's slot flop and the second synchronizer stage, so it falls one cycle
before the logic takes reset. The first stage feeds nothing but the second,
which gives it a whole cycle to settle, and the CI flow checks hold every
first stage to that.

The AHB slave keeps an address phase that it samples while its reset is still
being released and serves it once the reset ends, because a master that
starts in the first cycle after ``hresetn`` rises cannot be refused. The
capture uses no reset of its own. Masters drive IDLE during reset, so two
edges of the synchronized reset clear it from any start state, while a real
capture sees at most one such edge.

``rst_core_n`` must last F + max(F, D) cycles together with the crossbar's
flush, so that every credit of the old traffic returns while the core still
ignores returns (interface specification, Resets, which defines F and D).
Every clock gate's enable is ORed with the synchronized reset, so gated flops take their
reset too.

Test
----

Every flop is a scan flop. Flops are swapped to ``SDFH`` cells after the
floorplan and stitched by location after the first global placement. There
are eight chains: seven on ``clk_core`` and one on ``hclk``. No chain mixes
clocks or ends on a synchronizer's first stage. Clock gates take ``scan_en`` as
their test enable.

Kit-update ECO
--------------

After the frozen block signs off, a script derives the updated kit from the
installed one: three-group AOI and OAI cells and the weakest XOR2 and XNOR2 are
barred in every Vt, and wire capacitance on M1 to M7 rises by 10% in the layer
RC and in the extraction rules. The ECO runs on the frozen routed database,
replaces every barred instance by equal logic, repairs timing under the new RC
and reroutes only what it touched. At least 90% of cells keep their frozen
locations, and the result is proved equal to the frozen netlist. We keep setup
margin and local density headroom at freeze for it.

The frozen netlist holds 194 AOI211 and 33 AOI221 cells and no other barred
cell, since the flow already bars the xp cells. Each becomes an AND-OR gate of
the same Vt into a NOR2 (AO21 and NOR2 for AOI211, AO22 and NOR2 for AOI221),
in the original's place and, for the wider AOI221 pair, the filler space beside
it. The clock tree, the registers and the ports stay as frozen. Repair only
sizes and buffers, with every unchanged cell locked in place. The stages, each
with its database, are in eco/ (``make eco``), and the ECO has a sign-off
configuration of its own (signoff/seriema_voq_eco.toml) with the same limits.

RTL freeze
----------

The RTL was frozen at commit ``4852650``, after the whole sign-off of the
routed block (run 12) called for no RTL change. From then on an RTL change
needs a reason from a report, a review or a failing test, written in its
commit. The second review of the plan (R12 to R16 in the design review) gave
two such changes: the round-robin masks per weight class and the AHB slave's
hold of an address phase taken during its reset. The freeze, and the outline
above with it, moved to commit ``1457e21``, which lands them.

Revision B
----------

Release 1.0 hands off the kit-update ECO's database. Revision B rebuilds the
block natively on the updated kit from the released RTL, gives back power, and
stays a drop-in replacement for release 1.0's views. It is the flow variant
``revb`` (``make VARIANT=revb final``) with its own sign-off configuration,
signoff/seriema_voq_revb.toml, which includes the locked
seriema_voq_revb.limits.toml (the block's limits).

- Kit. The updated kit from ``make kit`` is used from synthesis on: the
  derived Liberty at every corner with the barred cells don't-use, and every
  don't-use list of the flow extended by them. The flow runs on a copy of the
  platform folder (build/kit/platform) whose entries link to the installed
  platform, except for the derived layer RC and extraction rules, since the
  flow reads the layer RC from the platform folder.
- Outline and pins. The die and core are release 1.0's (die 344.7 x 77.8 um,
  core 340.4 x 73.4 um), read from a committed DEF of release 1.0's die and
  pins (signoff/seriema_voq_release10_pins.def, written once from the hand-off
  database by scripts/release_pins_def.tcl). The pin script places the same
  pins on the same layers. Utilization floats.
- RTL. The released RTL with one patch (revb/voq_entry_count_gate.patch),
  applied to a copy in build/revb/rtl. Each VOQ entry's counts (``len``,
  ``used``, ``flight``, 20 bits) move behind one clock gate, enabled by the
  entry's enqueue, grant, credit and expiry and by the reset. With those low
  every next count equals the held count, so the function is unchanged; the
  copy is proved equal to the released RTL register by register. Revision B's
  design file (design_revb.json) names the copy.
- Repair. Every repair pads only the hold ends that miss the margin.
- Clock latency. The chip balances its clock against release 1.0's mean
  arrival at the registers, so each clock's mean at SS and FF must stay
  within 10 ps of it. A tree built anew on another placement lands 60 ps early
  to 50 ps late. After the tree, a chain of delay cells after the clock port
  brings an early clock to a little past its target; on the routed layout the
  threshold voltage of the chain's cells and of whole levels of the trunk
  (the levels above the first clock gate or register, which every register's
  clock passes through) is chosen, one change at a time, until both corners
  lie within 4 ps or no change helps. A change of threshold voltage keeps the
  cell's outline and pins, so the wires stay, and a trunk level shifts every
  register alike, so the repaired hold stays.
- Scan (eight chains on the same ports), power grid and bump model are built
  as for release 1.0; the bump model is its own (signoff/bumps_revb.toml).

Release 1.0's frozen block, its ECO and its hand-off views stay pinned to the
base variant, whatever VARIANT is given, and rebuild bit for bit
(``make check-release10``).

Revision C
----------

The chip's faster part runs the switch core at 1 GHz. Revision C is revision
B closed at a 1.000 ns clk_core period with the same function cycle for cycle,
the same die, pins and port clock arrival, on the updated kit. It is the flow
variant ``revc`` with its own sign-off configuration,
signoff/seriema_voq_revc.toml, which includes the locked
seriema_voq_revc.limits.toml.

- Constraints. constraints/func_revc.sdc is the functional SDC at 1.000 ns:
  ingress inputs and ingp_ready 450 ps, egress outputs, credit returns, column
  codes and the core reset 500 ps, the bridge and reset bounds one clk_core
  period. hclk stays at 4.444 ns, so it is no longer a multiple of clk_core.
  Shift mode is unchanged.
- Everything else is revision B's: the RTL copy with its count-gate patch, the
  kit, the outline and pins from the committed DEF, the repair and the clock
  latency trim. The latency chain takes out a cell that lands past its aim and
  tries the next, stronger one, since on revision C's placement one HB1
  delay cell driving hclk's four root buffers put the clock 235 ps late.
- Extraction. The final stage extracts the routed layout again with
  OpenROAD's extractor, as sign-off does (revc/extract.tcl), and reads the
  constraints again on the routed tree, because the router's own extraction
  reads about 10% more wire capacitance from the same rules (run 25). The
  hand-off SPEF and timing models of revision C come from the same
  extraction.
- Closure. The measurement of revision B at 1.000 ns (run 25) showed only the
  arbiters failing, by up to 66.7 ps, on paths of 30 cells with under 15 ps of
  wire delay. The flow's own repair at the new period closes them by sizing
  and threshold voltage alone (run 26), so no register takes useful skew, the
  chains stay as stitched at placement, and the RTL stays revision B's.

Releases 1.0 and 1.1 stay pinned to their variants and rebuild bit for bit
(``make check-releases``, against runs/release10_hashes.txt and
runs/release11_hashes.txt).

Revision D and its metal revision D1
------------------------------------

A block that reaches silicon must take a late function change without a new
set of base masks, and revision C has no spare cells. Revision D is revision
C with a pool of spare cells, as the 1 GHz part's tape-out base; D1 is its
first metal revision, a real function change (``PEAKp_CELLS`` and a new
``VERSION``, interface specification, Registers) made through the spares and
the routing layers. They are the flow variant ``revd`` and the stages in
revd1/revd1.mk, with the sign-off configurations
signoff/seriema_voq_revd.toml and signoff/seriema_voq_revd1.toml, which
include the locked limits of revision C's figures.

- Pool. About 2% of revision C's 63,820 placed cells: 1,110 spares and 185
  ties in 37 islands of 30 spares and five ties each. The island's recipe is
  the block's own cell mix folded onto 18 spare types (inverter, buffer,
  BUFx12f, 2-input NAND, NOR, AND, OR, AOI21, OAI21, AOI22, OAI22, AO21, OA21,
  AO22, OA22, XOR2, XNOR2 and the scan flop), every type at least once, in the
  block's most common threshold voltage (RVT). XOR and XNOR are x1, since the
  updated kit bars the xp5 ones, and no three-group cell is used.
- Places. A grid of 13 by 3 points 26.2 by 24.5 um apart over the core, so
  that every cell is within about 20 um of an island, and one more island on
  the centre of each unit of control logic after the first placement
  (register block, AHB slave, each port's free list and egress control). The
  eight grid points of the middle row that fall on register files have no row
  within 12 um and are dropped. revd/spares.tcl places each island as a
  compact block round its largest cell, fixed, before the scan stitch.
- Wiring. Every input of a gate is tied low through a tie of its island, at
  most 16 inputs to a tie; outputs are open. Gates, ties and tie nets are
  don't-touch. Spare flops have D tied, SE on scan_en and the clock port of
  their island (hclk in the AHB slave's island), and stay free, so the tree
  takes them as sinks and the stitch puts them into chains of their own
  clock (review S2, S3).
- Clock arrival. The latency trim and the arrival check of revision D read
  OpenROAD's extraction, as sign-off does, against release 1.0's arrival on
  that extraction (signoff/clock_arrival_release10_rcx.txt: clk_core 382.0
  and 217.4 ps, hclk 134.2 and 74.0 ps at SS and FF).
- D1. The change is written as logic over revision D's nets (revd1/patch.sv:
  the free-slot registers, the bridge's request registers and held address,
  and the read-data register's next value), synthesized on the spare types
  only, and each cell is mapped onto a free spare near the mean place of what
  it connects to (revd1/map_spares.tcl). The PEAK registers are spare flops,
  already chained, so the chains keep their members and order. The changed
  nets are routed with every other net held as special wiring, on M5 and
  below, and spliced into the patched DEF (review S4). D1's RTL is revision
  D's with one patch on the register block (revd1/core_regs_peak.patch),
  proved against release 1.0's RTL (review S5), and the final netlist is
  proved against D1's RTL as resynthesized by sign-off's equivalence.
- Fallback. The metal-only layout misses setup at SS by 0.75 ns (run 31): the
  patch's 160 x1 RVT spares come from islands up to 80 um apart, twelve gates
  deep. D1 therefore takes the plan's all-layer fallback (revd1/fallback.mk,
  run 32): the same patch synthesized on the layout's library, its gates as
  new cells beside their aims with revision D's cells locked, its registers
  still on revision D's spare flops so that the chains stay as they are, the
  patch alone repaired and its nets routed again as the kit-update ECO routes.
  The metal-only target is listed as missed.
