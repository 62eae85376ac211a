# Seriema-VOQ

Seriema-VOQ is the two-port VOQ buffer and input scheduler of one slice of a
64-port buffered-crossbar switch. Each port takes one 64-byte cell per cycle
from the link layer, links it into one of 64 virtual output queues in a
128-cell SRAM buffer, and sends one cell per cycle to the crossbar, picked by a
64-way max-weight arbiter over an interleaved queue-length and column-occupancy
code. An AHB-Lite port sets thresholds and the credit depth and reads counters.
The block is built in ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with 20 register-file
macros, one flat level, `NUM_THRESH` 3.

Release 1.0 is the frozen block, taken through a kit update by ECO (three-group
AOI and OAI cells and the weakest XOR2 and XNOR2 barred, 10% more wire
capacitance on M1 to M7). Release 1.1 adds revision B: the block rebuilt
natively on the updated kit from the released RTL with one clock-gate patch
proved equal to it, inside release 1.0's die and pins and with its clock
arrival, as a drop-in replacement for release 1.0's views. Chip integration
takes revision B.

![Revision B's routed layout, cells coloured by unit: port 0 west, port 1 east, registers and AHB slave at the east end; pins by interface on the edges](runs/seriema_voq_revb_layout_small.png)

## Targets and results

All figures are from run 24, the release run (`make signoff
SIGNOFF_ARGS=--release` at commit `47f878d`), which signed off the three
configurations side by side and compared their figures with
runs/signoff.csv (frozen block: run 19; ECO: run 18; revision B: run 23).

| Target | Specification | Frozen block | ECO, updated kit | Revision B, updated kit |
|---|---|---|---|---|
| Setup at 1.111 ns, SS, 35 ps uncertainty, 5% OCV | slack >= 0 | +43.5 ps | +34.7 ps | +45.5 ps |
| Hold, 8 ps uncertainty, every corner and mode | slack >= 0 | +5.3 ps (FF) | +7.0 ps (FF) | +7.7 ps (FF) |
| Scan shift at 10 ns | slack >= 0 | +3.51 ns | +3.50 ns | +2.77 ns |
| Port budgets (500, 555 ps; AHB 1.8 ns) | as locked | pass; port registers 25.7 ps from the mean (55 allowed) | pass; 25.7 ps | pass; 26.0 ps (shift), 20.0 ps (functional) |
| Timing exceptions | each with a written reason | 18; 476 excepted endpoints | the same | the same |
| Throughput, idle latency | one cell per port per cycle, at most 8 cycles | 100%, 5 cycles | 100%, 5 cycles | 100%, 5 cycles |
| Size | about 48,000 cells as placed | 62,458 placed without taps; 49,619 synthesized | 62,687 | 62,421; 49,345 synthesized |
| Outline | about 4.5:1 at 52% starting utilization; die at most 26,900 um2 | core 340.4 x 73.4 um (4.64:1), 52.0%; die 26,807 um2 | unchanged | release 1.0's die and pins |
| SLVT share | at most 35% of cells | 5.5% | 5.6% | 13.3% |
| Static IR drop, 2.5 / 1.2 mW per macro | at most 3% per rail | 1.34% | 1.35% | 1.28% |
| DRC, LVS | no class beyond a stock block's | clean | clean | clean |
| Barred cells | none (ECO, revision B) | 227 | 0 | 0 |

Revision B's own targets, against release 1.0's hand-off database:

| Target | Goal | Release 1.0 (ECO) | Revision B |
|---|---|---|---|
| Power outside the register files, TT, workload | at most 17.5 mW (90%) | 19.44 mW | 16.48 mW (84.8%) |
| Standard-cell area | at most 8,862 um2 (95%) | 9,328.2 um2 | 9,328.2 um2 (100%), not met |
| Port registers from the mean arrival | at most 25.7 ps | 25.7 ps | 26.0 ps in shift mode, not met by 0.3 ps; 20.0 ps in functional mode |
| Hold at FF | at least +5 ps | +7.0 ps | +7.7 ps |
| Setup at SS | at least +10 ps | +34.7 ps | +45.5 ps |
| Mean clock arrival (clk_core, hclk), SS / FF | within 10 ps of release 1.0's | 378.2 / 213.5 ps, 135.7 / 74.7 ps | 373.1 / 212.6 ps, 133.4 / 74.5 ps |
| Placed cells | reported | 62,687 | 62,421 (130% of the 48,000 estimate, 99.6% of release 1.0) |

Power rests on the register files' typical-only model (their stated 2.5 and
1.2 mW) and is an estimate; the register files take 47.7 mW (total 64.2 mW for
revision B, 67.2 mW for release 1.0). The arrival figures are the project's
own check (`make check-clock-arrival`), which times release 1.0's hand-off
database and revision B alike.

The count gates take the power outside the register files from 19.4 to
16.5 mW: each VOQ entry's counts (2,560 flops that loaded every cycle) now sit
behind one clock gate that opens on the entry's events (runs 21 and 22). Hold
repair pads only the ends that miss, and a trim on the routed layout holds each
clock's mean arrival to release 1.0's (runs 22 and 23). Revision B's hold cells
beside release 1.0's (`make hold-picture`): the port inputs need fewer, the
scan inputs more, since the count registers behind their new gates sit in the
chains beside free registers.

![Hold cells of release 1.0's hand-off and of revision B, by the end they repair](runs/seriema_voq_revb_hold_cells.png)

## Status

Release 1.1. Run 24, one `make signoff SIGNOFF_ARGS=--release` at commit
`47f878d`, printed `SIGNOFF PASS` under the release bars for all three
configurations: the frozen block (signoff/seriema_voq.toml, 29 checks), the
kit-update ECO under the updated kit (signoff/seriema_voq_eco.toml, 30
checks) and revision B (signoff/seriema_voq_revb.toml, 30 checks), records
compared, nothing open, and every set of the project's own checks passed in
the same run (runs/24_release.rst). Revision B meets every requirement's
target and its goals for power, hold, setup and clock arrival; its area and
port-window goals are missed and listed below. Later commits add documents and
pictures only.

Signed off:

- Release 1.0: the frozen block (RTL frozen at `1457e21`) and its kit-update
  ECO, both with their own checks, rebuilt from this checkout with the final
  DEFs and GDS streams of the release (`make check-release10`,
  runs/release10_hashes.txt; the GDS compared with its write dates zeroed).
- Revision B (signoff/seriema_voq_revb.toml): the RTL with its count-gate patch
  proved equal to release 1.0's register by register (`make
  revb-rtl-equivalence`), the updated kit from synthesis on, release 1.0's die,
  pins and pin order (sign-off's frozen check and `make check-pins`), the mean
  clock arrival within 10 ps of release 1.0's at SS and FF, and every own
  check: four-state reset simulation, scan shift through all eight chains,
  SLVT share, no barred instance, floorplan check, bump model.
- The hand-off views from revision B (`make handoff`; release 1.0's with
  `HANDOFF_FROM=eco`), with revision B's LEF abstract equal to release 1.0's pin
  for pin (`make check-handoff-lef`).
- Sign-off's DRC on revision B with four further draws of windows (seeds 11
  to 14), each passing; with the release run's draw they read at least 147 of
  the die's 280 windows (52%, run 24).

Open:

- Revision B's area goal: 9,328 um2 against 8,862 um2 (95% of release 1.0's).
  The best layout without the count gates was 9,074 um2 (run 22, trial 5); the
  gates cost about 150 um2 (gates, their tree, scan hold cells, repair of their
  enables) and the 12 ps hold margin that keeps sign-off's hold above +5 ps
  another 89 um2. Scan flops and unit logic are 89% of the area, and the
  flow's repair works to its own timer, which reads setup 17 ps worse and hold
  4.5 ps better than sign-off (runs 21 and 22).
- Revision B's port-register window: 26.0 ps in shift mode, where the scan
  chains make every register a port register, against release 1.0's 25.7 ps
  (the latest is a count register behind its new gate); 20.0 ps in functional
  mode against release 1.0's 25.5 ps. Both lie inside sign-off's 55 ps.
- Both missed goals are recorded in signoff/seriema_voq_revb.toml as shares of
  release 1.0's figures instead of bounds, so that the release run judges the
  goals that stand; runs 23 and 24 give the failing items.
- Size. The block is about 30% over the specification's estimate of 48,000
  cells, release 1.0 as revision B.
- The register files are empty cells in the GDS and the hand-off GDS, because
  the kit has no layout for them, and every figure that rests on their
  typical-only model (their paths, power, IR drop) is an estimate.
- The testbench's known gaps are listed in tb/README (half of the class
  masks' reset bits, one hand-made arbiter mutant, sign-off's surviving
  mutant of a head clock-gate's reset term). The four-state reset simulation
  does not notice a count gate without its reset term; the equivalence case
  does.
- The specification's 64-grant fairness bound holds only with the queue
  thresholds in increasing order.
- Our own extraction gives about 9% more wire capacitance than sign-off's
  from the same rules, so the flow's and the project's timing reports are
  pessimistic against sign-off's.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, simulation and
equivalence tools, their versions and the step each runs are listed in
tools/README.rst.

## Use

| Command | What it does |
|---|---|
| `make final` | release 1.0's frozen block to GDS (variant base) |
| `make eco` | the kit-update ECO on the frozen routed database, into build/eco |
| `make VARIANT=revb final` | revision B to GDS on the updated kit (`make kit`), from the patched RTL copy (`make revb-rtl`) |
| `make signoff` | rebuilds all three to GDS, runs the three sign-offs side by side and every own check (`SIGNOFF_ARGS=--release` for the release bars) |
| `make handoff` | revision B's hand-off views in build/handoff (`HANDOFF_FROM=eco`: release 1.0's; `HANDOFF_FROM=frozen`: the frozen block's) |
| `make own-checks`, `make eco-checks` | the project's own checks of the frozen block and of the ECO |
| `make VARIANT=revb own-checks revb-checks` | revision B's own checks, its RTL against release 1.0's, its LEF abstract against release 1.0's, and release 1.0 rebuilt as released |
| `make cost-centres`, `make ingress-hold` | area and power by cost centre of a routed database, and the ingress data path's hold |
| `make final-picture`, `make eco-picture`, `make hold-picture` | the layout pictures in runs/ |
| `bash .ci/run` | what runs on a landing: sign-off's function group, the ECO's and revision B's lock and design checks, the flow to placement with its gates, equivalence, the early check |

`build/` holds every result. A stage reruns when the content of its inputs
changes. The three sign-offs run side by side and take about 90 minutes; each
flow to GDS takes about 3 to 6 minutes, the ECO about 2.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| revb/ | revision B's RTL patch, its make rules and its flow hooks |
| macros/ | simulation models of the register-file macros |
| model/, tb/ | reference model and self-checking testbench (locked as released) |
| constraints/ | SDC for the functional and scan shift modes |
| flow/ | flow settings and hook scripts, pin-order files |
| eco/ | the kit derivation and its QA, the ECO stages and their checks |
| scripts/ | generators, pictures, measurements and the project's own checks |
| tests/cases/ | bad inputs on which the project's own checks are seen to fail |
| tools/ | tool-specific commands and notes |
| signoff/ | sign-off configurations of the block, the ECO and revision B, locked limits, bump models, release 1.0's die and pins and clock arrival |
| doc/ | plan, interface specification, design review |
| runs/ | run table, run records, report excerpts and pictures |
