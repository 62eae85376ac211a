# Seriema-VOQ

Seriema-VOQ is the two-port VOQ buffer and input scheduler of one slice of a
64-port buffered-crossbar switch. Each port takes one 64-byte cell per cycle
from the link layer, links it into one of 64 virtual output queues in a
128-cell SRAM buffer, and sends one cell per cycle to the crossbar, picked by a
64-way max-weight arbiter over an interleaved queue-length and column-occupancy
code. An AHB-Lite port sets thresholds and the credit depth and reads counters.
The block is built in ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with 20 register-file
macros, one flat level, `NUM_THRESH` 3.

![Routed layout: port 0 macros west, port 1 macros east, control between](runs/seriema_voq_layout_small.png)

## Targets and results

Figures come from the whole sign-off of run 15 (runs/15_second_review.rst) on
the layout that commit `3ed3b87` builds (the RTL of `1457e21`), unless the
last column names another run. Run 16, at commit `dd6cba7` on the same layout,
gave the same figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at 1.111 ns, SS, 35 ps uncertainty, 5% OCV | slack >= 0 | +43.5 ps (func, SS; the arbiter tree) | 15 |
| Hold, 8 ps uncertainty, every corner and mode | slack >= 0 | +5.3 ps (FF) | 15 |
| Scan shift at 10 ns | slack >= 0 | +3.4 ns setup, hold as above | 15 |
| Port budgets (500, 555 ps; AHB 1.8 ns) | as locked | sign-off's sdc, clocks and constrained items pass; port registers 25.7 ps from the mean arrival (30 allowed) | 15 |
| Throughput | one cell per port per cycle | 100% | 15 (bench `workload`) |
| Idle latency | at most 8 cycles | 5 cycles | 15 (bench `idle_latency`) |
| Size | about 48,000 cells as placed | 62,458 placed cells without taps, 64,214 with them (49,619 synthesized); see Status | 15 |
| Outline | about 4.5:1 at 52% starting utilization | core 340.4 x 73.4 um (4.64:1), 52.0%; die 344.7 x 77.8 um | 15 |
| SLVT share | at most 35% of cells | 5.5% | `make check-vt`, run 15 |
| Static IR drop, 2.5 / 1.2 mW per macro | at most 3% per rail | 1.34% (9.4 mV), bumps on a 40 um pitch | 15 |
| DRC, LVS | no class beyond a stock block's | clean | 15 |

Power at the typical corner on the sustained workload is 67.0 mW, of
which the macros take 47.8 mW. It rests on the typical-only macro view
and is an estimate.

## Status

The block is signed off: run 15, the whole sign-off of the layout that the
committed flow builds, printed `SIGNOFF PASS` (28 checks passed), and the
project's own checks passed on the same build. The single level has no
flat-timing step. Run 16 repeated the whole run at commit
`dd6cba7` with the extended testbench and printed `SIGNOFF PASS` again (29
checks passed, the record check among them), with every figure of run 15
(runs/16_signoff.rst).

Closed: the RTL and its testbench, the floorplan, power grid, scan, clock tree,
routing and GDS, the project's own checks (four-state reset simulation, scan
shift through all eight chains of the final netlist, SLVT share, floorplan and
scan targets, bump model), and the hand-off views (`make handoff`). The second
review of the plan (R12 to R16 in doc/design_review.rst) is closed: the
arbiter keeps one round-robin mask per weight class, the AHB slave holds an
address phase taken during its reset, and the core reset must last
F + max(F, D) cycles with the crossbar's flush. The RTL is frozen at commit
`1457e21`.

Open:

- Size. signoff/pending lists the locked limits' 96,000 planned cells, twice
  the specification's 48,000. The round-robin masks per weight class added
  about 9,300 routed cells, and `NUM_THRESH` is already at its lowest accepted
  value, so the block is about 30% over the specification's estimate. The
  planned size is corrected rather than the design cut (doc/plan.rst, Size and
  NUM_THRESH).
- The kit-update ECO is not started.
- The port registers lie 25.7 ps from the mean clock arrival against
  sign-off's 30 ps window, so the margin for the ECO is small.
- The register files are empty cells in the GDS and in the hand-off GDS,
  because the kit has no layout for them; chip integration merges the real
  ones. The hand-off Liberty models keep the constraints' 5% derates.
- The testbench's known gaps are listed in tb/README (half of the class
  masks' reset bits, one hand-made arbiter mutant, sign-off's mutant 102).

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
| `make final` | clock tree, routing, fill, final DEF and GDS |
| `make signoff` | rebuilds to GDS, runs the whole sign-off and the project's own checks |
| `make handoff` | hand-off views in build/handoff: GDS, LEF abstract, Liberty and SPEF at SS and FF, netlists, SDC by mode, pin orders |
| `make own-checks` | reset simulation, scan shift simulation, SLVT share, bump model, floorplan check |
| `bash .ci/run` | what runs on a landing: sign-off's function group, the flow to placement with its gates, equivalence, the early check |

`build/` holds every result. A stage reruns when the content of its inputs
changes. A whole sign-off takes about 80 minutes; the flow to GDS about 3.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| macros/ | simulation models of the register-file macros |
| model/, tb/ | reference model and self-checking testbench |
| constraints/ | SDC for the functional and scan shift modes |
| flow/ | flow settings and hook scripts, pin-order files |
| scripts/ | generators and the project's own checks |
| tools/ | tool-specific commands and notes |
| signoff/ | sign-off configuration, locked limits, bump model and open items |
| doc/ | plan, interface specification, design review |
| runs/ | run table, run records, report excerpts and pictures |
