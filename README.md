# Seriema-VOQ

Seriema-VOQ is the two-port VOQ buffer and input scheduler of one slice of a
64-port buffered-crossbar switch. Each port takes one 64-byte cell per cycle
from the link layer, links it into one of 64 virtual output queues in a
128-cell SRAM buffer, and sends one cell per cycle to the crossbar, picked by a
64-way max-weight arbiter over an interleaved queue-length and column-occupancy
code. An AHB-Lite port sets thresholds and the credit depth and reads counters.
The block is built in ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with 20 register-file
macros, one flat level, `NUM_THRESH` 3. The frozen routed block was then taken
through a kit update by ECO (three-group AOI and OAI cells and the weakest
XOR2 and XNOR2 barred, 10% more wire capacitance on M1 to M7), and chip
integration takes the ECO's database.

![Routed layout, cells coloured by unit: port 0 west, port 1 east, registers and AHB slave at the east end; pins by interface on the edges](runs/seriema_voq_layout_small.png)

## Targets and results

The frozen block's figures come from run 19, the whole sign-off of the layout
that the committed flow builds (the RTL of `1457e21`); the ECO's from run 18,
the sign-off of the kit-update ECO on that layout under the updated kit. Both
ran at commit `83f887e`. Later commits change neither the layouts nor the
sign-off configurations (they add pictures, the hand-off from the ECO, CI's
ECO step and a fix to the unmoved-share report), and run 20 repeated both
sign-offs at commit `9807e1d` with the same figures.

| Target | Specification | Frozen block | ECO, updated kit |
|---|---|---|---|
| Setup at 1.111 ns, SS, 35 ps uncertainty, 5% OCV | slack >= 0 | +43.5 ps (func, SS; the arbiter tree) | +34.7 ps |
| Hold, 8 ps uncertainty, every corner and mode | slack >= 0 | +5.3 ps (FF) | +7.0 ps (FF) |
| Scan shift at 10 ns | slack >= 0 | +3.51 ns setup, hold as above | +3.50 ns |
| Port budgets (500, 555 ps; AHB 1.8 ns) | as locked | sign-off's sdc, clocks and constrained items pass; port registers 25.7 ps from the mean arrival (30 allowed) | pass; 25.7 ps |
| Timing exceptions | each with a written reason | 18; 476 excepted endpoints (setup and hold counted apart) of 64,617 timed | the same |
| Throughput | one cell per port per cycle | 100% | 100% |
| Idle latency | at most 8 cycles | 5 cycles | 5 cycles |
| Size | about 48,000 cells as placed | 62,458 placed cells without taps, 64,214 with them; 49,619 synthesized; see Status | 62,687 without taps |
| Outline | about 4.5:1 at 52% starting utilization; die at most 26,900 um2 | core 340.4 x 73.4 um (4.64:1), 52.0%; die 344.7 x 77.8 um, 26,807 um2 | unchanged |
| SLVT share | at most 35% of cells | 5.5% | 5.6% |
| Static IR drop, 2.5 / 1.2 mW per macro | at most 3% per rail | 1.34% (9.4 mV), bumps on a 40 um pitch | 1.35% |
| DRC, LVS | no class beyond a stock block's | clean | clean |
| Barred cells (ECO) | none | 227 (AOI211, AOI221) | 0 |
| Frozen cells at their place (ECO) | at least 90% | | 99.63% (227 replaced, 1 moved) |
| Equivalence with the frozen netlist (ECO) | proved | | proved (sign-off's equiv; eqcheck, register by register) |

Power at the typical corner on the sustained workload is 67.0 mW (ECO:
67.2 mW), of which the macros take 47.8 mW. It rests on the typical-only
macro view and is an estimate.

The synthesized count is sign-off's `synth_cells`, the standard cells of the
synthesized netlist. The synthesis log counts the 20 register files too
(49,639). Run 15's record gave 50,603, a figure that no counter reproduces on
that netlist. The size is over the specification's estimate because
`NUM_THRESH` is at its lowest accepted value (3) and the round-robin masks
per weight class added about 9,300 routed cells; the plan corrects the
planned size rather than cut the design (doc/plan.rst, Size and NUM_THRESH).
The locked `cells = 96000` is sign-off's ceiling on the synthesized count.

The ECO's cells, on its layout (new 456, resized 33, moved 1; changed wires in
grey), from `make eco-picture`:

![ECO changes on the layout](runs/seriema_voq_eco_cells.png)

## Status

Release 1.0. Run 20, one `make signoff SIGNOFF_ARGS=--release` at commit
`9807e1d`, printed `SIGNOFF PASS` under the release bars for both
configurations, the frozen block (signoff/seriema_voq.toml) and the kit-update
ECO under the updated kit (signoff/seriema_voq_eco.toml), with nothing open,
and both sets of the project's own checks passed in the same run
(runs/20_release.rst). The figures above are those of runs 18 and 19 on the
same layouts; run 20 compared them with runs/signoff.csv.

Signed off:

- The frozen block: RTL frozen at `1457e21`, testbench, floorplan, power
  grid, scan, clock tree, routing and GDS, with the die-area goal, and the
  project's own checks (four-state reset simulation, scan shift through all
  eight chains, SLVT share, floorplan and scan targets, bump model).
- The kit-update ECO (eco/, runs/18_eco.rst): the updated kit derived by
  script with its QA, the 227 barred cells replaced, timing repaired under
  the new RC with the clock tree as frozen, 99.63% of cells in place, no
  barred instance, and the ECO netlist proved equal to the frozen one.
- The hand-off views, built from the ECO database (`make handoff`; doc/interface.rst,
  Integration notes).
- The timing exceptions: 18, each with its reason, now covering the bridge
  and the reset pins alone (476 excepted endpoints, 24,518 before; run 17).

Open, none of them a sign-off item:

- Size. The block is about 30% over the specification's estimate of 48,000
  cells (see above).
- The register files are empty cells in the GDS and the hand-off GDS, because
  the kit has no layout for them, and every figure that rests on their
  typical-only model (their paths, power, IR drop) is an estimate.
- The port registers lie 25.7 ps from the mean clock arrival against
  sign-off's 30 ps window, in the frozen block and in the ECO.
- Sign-off's DRC reads 56 of the die's 280 windows in each run; the other
  windows were not checked by it.
- The testbench's known gaps are listed in tb/README (half of the class
  masks' reset bits, one hand-made arbiter mutant, sign-off's mutant 102).
- The specification's 64-grant fairness bound holds only with the queue
  thresholds in increasing order; with unordered thresholds two weights can
  share a class.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, simulation and
equivalence tools, their versions and the step each runs are listed in
tools/README.rst.

## Use

| Command | What it does |
|---|---|
| `make synth` | synthesis of the RTL at its default `NUM_THRESH` |
| `make place` | floorplan, power grid, scan swap and stitch, placement |
| `make final` | clock tree, routing, fill, final DEF and GDS of the frozen block |
| `make kit` | the updated kit in build/kit, derived from the installed one, and its QA |
| `make eco` | the kit-update ECO on the frozen routed database, into build/eco, with its timing reports |
| `make signoff` | rebuilds both to GDS, runs both sign-offs (frozen block and ECO) and both sets of own checks |
| `make handoff` | hand-off views of the ECO database in build/handoff (`HANDOFF_FROM=frozen`: the frozen block's) |
| `make own-checks`, `make eco-checks` | the project's own checks of the frozen block and of the ECO |
| `make final-picture`, `make eco-picture` | the layout pictures in runs/ |
| `make exception-endpoints` | endpoints under each timing exception, by mode |
| `bash .ci/run` | what runs on a landing: sign-off's function group, the ECO configuration's lock, the flow to placement with its gates, equivalence, the early check |

`build/` holds every result. A stage reruns when the content of its inputs
changes. The two sign-offs run side by side and take about 90 minutes; the
flow to GDS takes about 3, the ECO about 2.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| macros/ | simulation models of the register-file macros |
| model/, tb/ | reference model and self-checking testbench |
| constraints/ | SDC for the functional and scan shift modes |
| flow/ | flow settings and hook scripts, pin-order files |
| eco/ | the kit derivation and its QA, the ECO stages and their checks |
| scripts/ | generators, pictures and the project's own checks |
| tests/cases/ | bad inputs on which the project's own checks are seen to fail |
| tools/ | tool-specific commands and notes |
| signoff/ | sign-off configurations of the block and the ECO, locked limits, bump model |
| doc/ | plan, interface specification, design review |
| runs/ | run table, run records, report excerpts and pictures |
