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
arrival, as a drop-in replacement for release 1.0's views. Release 1.2 adds
revision C, the 1 GHz speed grade: revision B closed at a 1.000 ns clk_core
period with the same function, die, pins and clock arrival. Chip integration
takes revision B for the 900 MHz part and revision C for the 1 GHz part.
Release 1.3 adds revision D, revision C with 1,110 spare cells and 185 ties
in 37 islands as the 1 GHz part's tape-out base, and D1, its first function
change (`PEAKp_CELLS` and a new `VERSION`), which closed at 1 GHz only as an
all-layer ECO on revision D.

![Revision D's routed layout, cells coloured by unit: port 0 west, port 1 east, registers and AHB slave at the east end; its 37 spare islands marked](runs/seriema_voq_revd_spares_small.png)

## Targets and results

The figures are from run 35, the release run of release 1.3 (`make signoff
SIGNOFF_ARGS=--release` at commit `67f4c9e`, from an empty build folder): all
six configurations printed SIGNOFF PASS under the release bars, each with the
figures recorded in runs/signoff.csv by sign-off's `--record` (runs 18, 19,
23, 26, 33 and 34), which the release run compared and found equal. Runs 36
and 37 (the same command at commits `58a96d9` and `4a545e0`, on the same
layouts) gave every figure again.

| Target | Specification | Frozen block | ECO, updated kit | Revision B, updated kit | Revision C, 1 GHz | Revision D, 1 GHz | D1, 1 GHz |
|---|---|---|---|---|---|---|---|
| clk_core period | 1.111 ns (revision C 1.000 ns) | 1.111 ns | 1.111 ns | 1.111 ns | 1.000 ns | 1.000 ns | 1.000 ns |
| Setup, SS, 35 ps uncertainty, 5% OCV | slack >= 0 | +43.5 ps | +34.7 ps | +45.5 ps | +45.2 ps | +53.4 ps | +52.5 ps |
| Hold, 8 ps uncertainty, every corner and mode | slack >= 0 | +5.3 ps (FF) | +7.0 ps (FF) | +7.7 ps (FF) | +6.0 ps (FF, both modes) | +9.9 ps (FF, both modes) | +9.9 ps (FF, both modes) |
| Scan shift at 10 ns | slack >= 0 | +3.51 ns | +3.50 ns | +2.77 ns | +3.27 ns | +3.16 ns | +3.16 ns |
| Port budgets (500, 555 ps; revision C 450, 500 ps; AHB 1.8 ns) | as locked | pass; port registers 25.7 ps from the mean (55 allowed) | pass; 25.7 ps | pass; 26.0 ps (shift), 20.0 ps (functional) | pass; 22.7 ps | pass; 39.3 ps | pass; 44.0 ps |
| Timing exceptions | each with a written reason | 18; 476 excepted endpoints | the same | the same | the same | the same | the same |
| Throughput, idle latency | one cell per port per cycle, at most 8 cycles | 100%, 5 cycles | 100%, 5 cycles | 100%, 5 cycles | 100%, 5 cycles at 1.000 ns | 100%, 5 cycles at 1.000 ns | 100%, 5 cycles at 1.000 ns |
| Size | about 48,000 cells as placed | 62,458 placed without taps; 49,619 synthesized | 62,687 | 62,421; 49,345 synthesized | 63,820; 50,536 synthesized | 65,046 with 1,295 spare cells and ties; 50,536 synthesized | 65,165, 119 cells added to revision D; 50,472 synthesized |
| Outline | about 4.5:1 at 52% starting utilization; die at most 26,900 um2 | core 340.4 x 73.4 um (4.64:1), 52.0%; die 26,807 um2 | unchanged | release 1.0's die and pins | release 1.0's die and pins | release 1.0's die and pins | release 1.0's die and pins |
| SLVT share | at most 35% of cells | 5.5% | 5.6% | 13.3% | 19.7% | 19.0% | 19.0% |
| Static IR drop (2.5 / 1.2 mW per macro; revision C 2.78 / 1.34) | at most 3% per rail | 1.34% | 1.35% | 1.28% | 1.42% | 1.44% | 1.44% |
| DRC, LVS | no class beyond a stock block's | clean | clean | clean | clean | clean | clean |
| Barred cells | none (ECO, revisions B and C) | 227 | 0 | 0 | 0 | 0 | 0 |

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

Revision C's own targets:

| Target | Goal | Revision B | Revision C |
|---|---|---|---|
| Power outside the register files, TT, workload | at most 19.4 mW (release 1.0's at 900 MHz) | 16.48 mW at 900 MHz | 18.44 mW at 1 GHz |
| Hold at FF | at least +5 ps | +7.7 ps | +6.0 ps |
| Standard-cell area | reported against revision B's | 9,328.2 um2 | 9,467.1 um2 (101.5%) |
| Placed cells | reported against revision B's | 62,421 | 63,820 (102.2%; 133% of the 48,000 estimate) |
| Mean clock arrival (clk_core, hclk), SS / FF | within 10 ps of release 1.0's | 373.1 / 212.6 ps, 133.4 / 74.5 ps | 379.8 / 214.3 ps, 135.2 / 78.0 ps |

Revision D's and D1's own targets:

| Target | Goal | Revision C | Revision D | D1 |
|---|---|---|---|---|
| Power outside the register files, TT, workload | at most 19.4 mW | 18.44 mW | 18.67 mW | 18.56 mW |
| Hold at FF, functional and shift mode | at least +5 ps | +6.0 ps | +9.9 ps | +9.9 ps |
| Standard-cell area | reported against the base's (C for D, D for D1) | 9,467.1 um2 | 9,672.1 um2 (102.2%) | 9,683.5 um2 (100.1%) |
| Placed cells | reported against the base's | 63,820 | 65,046 (101.9%) | 65,165 (100.2%) |
| Mean clock arrival (clk_core, hclk), SS / FF, sign-off's extraction | within 10 ps of release 1.0's (382.0 / 217.4 ps, 134.2 / 74.0 ps) | 383.7 / 219.1 ps, 134.3 / 77.6 ps | 384.0 / 221.7 ps, 133.2 / 76.7 ps | 384.7 / 222.0 ps, 133.2 / 76.7 ps |
| Spare pool | about 2% of placed cells, every cell within about 20 um of a full island | none | 1,295 cells (1.99%), 37 islands, 15.7 um | 16 spare flops used |
| Base layers unchanged (metal-only change) | D1 | | | not met: the metal-only layout misses setup by 0.75 ns (run 31); D1 is an all-layer ECO, 22 of 43 layers changed |
| Only the changed nets rerouted, M6, M7 and their vias kept | D1 | | | metal-only layout: exactly its 271 changed nets, M7 and V6 kept, M6 and V5 changed by three nets; the fallback reroutes 190 nets and moves 14 more |
| Revision D's cells unmoved | at least 90% (fallback) | | | 100% (65,046), 119 cells added |

On sign-off's extraction (`make check-clock-arrival ARRIVAL_EXTRACTION=signoff`,
the check that revisions D and D1 use), revision B's mean arrival is 378.4 /
217.5 ps for clk_core and 130.4 / 73.1 ps for hclk at SS / FF, and revision
C's 383.7 / 219.1 and 134.3 / 77.6 ps, all within 4 ps of release 1.0's on
the same extraction. The own-target tables of revisions B and C keep their
figures as released, on the router's extraction.

Power rests on the register files' typical-only model and is an estimate.
Revision B's register files take 47.7 mW of its 64.2 mW; revision C's take
53.1 mW of 71.5 mW. The arrival figures are the project's own check (`make
check-clock-arrival`), which times release 1.0's hand-off database and each
revision alike.

The count gates take revision B's power outside the register files from 19.4
to 16.5 mW: each VOQ entry's counts (2,560 flops that loaded every cycle) now
sit behind one clock gate that opens on the entry's events (runs 21 and 22).
Hold repair pads only the ends that miss, and a trim on the routed layout holds
each clock's mean arrival to release 1.0's (runs 22 and 23). Revision B's hold
cells beside release 1.0's (`make hold-picture`): the port inputs need fewer,
the scan inputs more, since the count registers behind their new gates sit in
the chains beside free registers.

![Hold cells of release 1.0's hand-off and of revision B, by the end they repair](runs/seriema_voq_revb_hold_cells.png)

Revision B's layout at 1.000 ns failed setup by 66.7 ps in the two arbiters
alone, on paths of about 30 cells with under 15 ps of wire delay (run 25).
Revision C closes them by the flow's own sizing and threshold-voltage repair
at the new period, with no RTL change and no useful skew (run 26). Its final
stage times the routed layout on OpenROAD's extraction, as sign-off does,
because the router's own extraction reads about 10% more wire capacitance from
the same rules; the flow's worst setup and hold then lie within 1.2 ps of
sign-off's (`make correlate-timing`). The critical cones, drawn on sign-off's
parasitics (`make critical-picture`):

![Revision C's worst setup paths at SS over its units: two clusters in the arbiters of port 0 and port 1](runs/seriema_voq_revc_critical_small.png)

## Status

Release 1.3 is the latest release (run 35, commit `67f4c9e`, tag v1.3): the
frozen block, the ECO, revisions B, C and D and D1, each `SIGNOFF PASS` under
the release bars with every own check passing, in one `make signoff
SIGNOFF_ARGS=--release` from an empty build folder that rebuilt every layout
(3 h 48 min: 21 min of builds, then three waves of two sign-offs of 83, 57
and 67 min with the own checks beside the first, at most 31.5 GB in use).
Releases 1.0 to 1.2 rebuilt bit for bit in the same run. Release 1.2 was run
27 (commit `c086b86`, tag v1.2).

After release 1.3 the interface specification and the hand-off views
changed, and the layouts did not. Run 36, one `make signoff
SIGNOFF_ARGS=--release` at commit `58a96d9`, signed off all six
configurations again: each `SIGNOFF PASS` under the release bars with every
figure equal to run 35's, every own check passing, and every layout equal to
its released hashes (2 h 22 min with the layouts already built, at most
29.1 GB in use). The hand-off views are run 36's: each configuration hands off
timing models of functional operation and of scan shift at SS and FF, built
from release 1.3's routed databases (runs/36_handoff_models.rst).

The interface specification then gained one sentence in Ingress: the
`FREEp_SLOTS` count takes an accepted cell's slot from the edge after the
accepting edge, as the RTL has always done. Run 37, one `make signoff
SIGNOFF_ARGS=--release` at commit `4a545e0` on layouts rebuilt from an empty
build folder, signed off all six configurations again with every figure
equal to run 35's, every own check passing and every layout equal to its
released hashes (2 h 48 min after a 16 min rebuild, at most 30.9 GB in use;
runs/37_freeslots_spec.rst). These figures and verdicts are from the tree of
commit `4a545e0`; the commits after it change only the run records, the
README and the testbench's notes.

Signed off:

- Releases 1.0 to 1.2 as released. `make check-releases` rebuilds the frozen
  block and its ECO, revision B and revision C from this checkout and
  compares their final DEFs and GDS streams with the released ones
  (runs/release10_hashes.txt to release12_hashes.txt, the GDS with its write
  dates zeroed); it passed after every change to a shared flow file and in
  run 35. Release 1.3's revision D and D1 have their hashes in
  runs/release13_hashes.txt (`make check-release13`, passed on run 35's
  build, whose layouts equal those of a second build from an empty folder).
- Revision D (signoff/seriema_voq_revd.toml): `SIGNOFF PASS`, 29 checks, run
  33, figures recorded in runs/signoff.csv; under the release bars 30 checks,
  run 35. Its own checks pass (`make
  VARIANT=revd own-checks revd-checks`): four-state reset simulation, scan
  shift through all eight chains, SLVT share, bump model, floorplan, no barred
  cell, die and pins, clock arrival on sign-off's extraction (each with its
  failing case where it has one), LEF abstract against release 1.0's, the
  spare report (`make check-spares` and its nine failing cases), the release
  rebuilds. Sign-off's DRC with four further draws (seeds 31 to 34) passes;
  together the draws read 155 of the die's 280 windows (55%).
- D1 (signoff/seriema_voq_revd1.toml), the all-layer fallback on revision D:
  `SIGNOFF PASS`, 29 checks, run 34, figures recorded in runs/signoff.csv,
  and 30 checks under the release bars in run 35:
  its final netlist proved equal to D1's RTL as resynthesized, its testbench
  runs with D1's checks passing on the RTL and the netlists, every timing,
  layout and deck check passing at 1.000 ns, its ports, pins, pin order and
  outline frozen to revision D's and all 65,046 of revision D's cells
  unmoved. Its own checks (`make VARIANT=revd1 own-checks revd1-checks`):
  four-state reset simulation with the new `VERSION`, scan shift through all
  eight chains of its netlist, SLVT share, bump model, floorplan (on revision
  D's placement, which D1 keeps), no barred cell, die and pins, clock arrival
  on sign-off's extraction, LEF abstract, the RTL proof and its case, the
  release rebuilds, its timing on sign-off's extraction, the unmoved share
  (with its case), the chains link by link against revision D's (with their
  cases), and its changed layers listed (changed_masks.txt, 22 of 43).
  Sign-off's DRC with four further draws (seeds 41 to 44) passes; together the
  draws read 150 of the 280 windows (54%).
- D1's RTL (run 28): one patch on revision D's register block, proved equal
  to release 1.0's RTL register by register with only the PEAK registers
  unpaired and the read data under the held-address assumption (`make
  revd1-rtl-proof`, the equivalence checker outside the register block and
  Yosys inside it), and seen to fail on a copy that decodes PEAK0 at 0x04C.
- The testbench and model (run 29): D1's checks inside the twelve existing
  runs under the bench define, every run passing on all six configurations,
  coverage 364 of 364 lines and 139 of 139 branches on D1, mutants 30 of 30
  and 19 of 20 (survivor: the head clock-gate's reset term, which no test at
  the ports can show), `make bench-seeds` 72 of 72 on D1's RTL at 1.000 ns.
  Release 1.2's open items on the bench are closed there: the race where the
  two clocks' edges coincide is mended, so that no result depends on the
  simulator's order of events, the class masks' reset bits and the hand-made
  arbiter mutant are covered under the define, and the 64-grant fairness
  bound is shown to hold in any order of the queue thresholds and checked at
  the egress with the thresholds out of order (interface specification,
  Arbitration).
- The hand-off views: revision B's by default (`make handoff`), revisions C,
  D and D1 with `HANDOFF_FROM=revc`, `revd`, `revd1` (D1's with its list of
  changed GDS layers), release 1.0's with `HANDOFF_FROM=eco`, the frozen
  block's with `HANDOFF_FROM=frozen`; each LEF abstract equal to release
  1.0's pin for pin. Each has four timing models, functional and scan shift
  at SS and FF, and `make handoff` fails unless every port that is active in
  a model's mode (not a clock, reaching a cell, not held by the mode's case
  analysis) has that mode's timing arcs in it; the check is seen to fail on a
  functional model named for shift mode (`make VARIANT=revd1
  handoff-models-case`).

Open:

- D1's metal-only target. The metal-only layout through revision D's spares
  (run 31) keeps the base layers, reroutes exactly its 271 changed nets and
  proves equal to D1's RTL, but misses setup at SS by 0.75 ns after three
  attempts: the patch's 160 x1 RVT spares lie in islands up to 80 um apart,
  only three islands are within 12 um of the register block, an island holds
  one NAND2 and one NOR2, and the PEAK update is twelve gates deep. D1 is
  therefore the plan's all-layer fallback (run 32), which changes 22 of the
  43 GDS layers and so needs new base masks. Of the metal-only layout's own
  aims, M7 and V6 are kept, M6 and V5 changed by three nets. The pool was not
  enlarged; the finding for a later base is a pool of the fastest threshold
  and denser at the register block (run 31).
- Revision B's area goal: 9,328 um2 against 8,862 um2 (95% of release 1.0's).
  The best layout without the count gates was 9,074 um2 (run 22, trial 5); the
  gates cost about 150 um2 and the 12 ps hold margin another 89 um2.
- Revision B's port-register window: 26.0 ps in shift mode against release
  1.0's 25.7 ps; 20.0 ps in functional mode. Both lie inside sign-off's 55 ps.
  Both missed goals are recorded in signoff/seriema_voq_revb.toml as shares of
  release 1.0's figures instead of bounds (runs 23 and 24).
- Revision D's port window (39.3 ps against revision C's 22.7 ps) and its
  clock-tree aim: the tree still aims with offsets measured against the
  router's extraction, so the latency trim takes out about 60 ps at SS after
  routing (run 30). Both lie within their limits.
- Timer correlation before routing: the repairs before routing work on
  layer-RC estimates that read setup about 14 ps worse than sign-off (run 25).
  Revision D's latency trim and arrival check now read sign-off's extraction;
  revisions B and C keep the router's, as released.
- Sign-off's mutant draws: the release draw leaves the head clock-gate's reset
  term, and another draw (seed 2) leaves five more (three reset terms and two
  single-VOQ weight bits that random traffic does not reach); one of D1's
  PEAK mutants (a write that restarts the peak from 0) cannot be told apart at
  the ports (tb/README, run 29).
- The testbench's random draws are now each in a statement of their own, so
  that the project's simulator and sign-off's give the same stimulus; sign-off's
  stimulus in three runs (registers, extremes, tie_classes) therefore differs
  from release 1.2's, while the project simulator's is unchanged (run 29).
- The testbench's write sweep in `core_reset` holds two core resets of 2F
  edges after a `CREDIT_DEPTH` write of 32 or 34 answered OKAY, where the
  integration rule asks for F + D (tb/README, Known gaps).
- Size. The block is 30 to 36% over the specification's estimate of 48,000
  cells, every release and revision alike.
- The register files are empty cells in the GDS and the hand-off GDS, because
  the kit has no layout for them, and every figure that rests on their
  typical-only model (their paths, power, IR drop) is an estimate.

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
| `make VARIANT=revc final` | revision C to GDS at 1.000 ns |
| `make VARIANT=revd final` | revision D to GDS: revision C with its spare islands (revd/spares.tcl) |
| `make revd1-rtl`, `make VARIANT=revd1 synth` | D1's RTL copy (release RTL, revision B's patch, revd1/core_regs_peak.patch) and its synthesis for sign-off's equivalence |
| `make revd1-fallback` | D1's layout: the all-layer ECO on revision D's routed database, into build/revd1_fallback |
| `make revd1-timing` | D1's metal-only layout through the spares (run 31), into build/revd1, timed on sign-off's extraction |
| `make signoff` | rebuilds every configuration to GDS where its inputs changed, then signs off the six in three waves of two (`SIGNOFF_WAVES`; two sign-offs peak at about 31 GB of the machine's 47) with the own checks of all six beside the first wave, and prints every verdict (`SIGNOFF_ARGS=--release` for the release bars, `--record` to renew runs/signoff.csv); about 3 h 50 min from an empty build folder (run 35), 2 h 22 to 2 h 48 min with every layout built (runs 36 and 37) |
| `make handoff` | revision B's hand-off views in build/handoff, with timing models of both modes at SS and FF, checked against the DEF's ports and each model against its mode (`HANDOFF_FROM=revc`, `revd`, `revd1`: those revisions', in build/handoff_revc and so on, D1's with its changed-layer list; `HANDOFF_FROM=eco`: release 1.0's; `HANDOFF_FROM=frozen`: the frozen block's) |
| `make own-checks`, `make eco-checks` | the project's own checks of the frozen block and of the ECO |
| `make VARIANT=revb own-checks revb-checks` | revision B's own checks, its RTL against release 1.0's, its LEF abstract against release 1.0's, and release 1.0 rebuilt as released |
| `make VARIANT=revc own-checks revc-checks` | the same for revision C, with releases 1.0 to 1.2 rebuilt as released (`make check-releases`; `make check-release13` for release 1.3's revision D and D1) |
| `make VARIANT=revd own-checks revd-checks` | revision D's: revision C's checks on sign-off's extraction, and the spare report |
| `make VARIANT=revd1 own-checks revd1-checks` | D1's: its RTL proof, the fallback's timing, unmoved cells, layers and chains, and the metal-only layout's wiring, layers and chains |
| `make bench-seeds`, `make measure-revc`, `make correlate-timing` | the locked testbench over seeds at any period, revision B's layout timed at 1.000 ns, the flow's timer against sign-off's |
| `make cost-centres`, `make ingress-hold` | area and power by cost centre of a routed database, and the ingress data path's hold |
| `make final-picture`, `make eco-picture`, `make hold-picture`, `make critical-picture`, `make revd-picture`, `make revd1-picture`, `make revd1-fallback-picture` | the layout pictures in runs/ |
| `bash .ci/run` | what runs on a landing: sign-off's function group, the lock and design checks of the ECO and revisions B, C, D and D1, the flow to placement with its gates, equivalence, the early check |

`build/` holds every result. A stage reruns when the content of its inputs
changes. A sign-off takes 60 to 80 minutes, most of it the constraint audit;
each flow to GDS takes about 3 to 6 minutes, the ECO and D1's stages about 2.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| revb/ | revision B's RTL patch, its make rules and its flow hooks (revision C's too) |
| revc/ | revision C's own flow hooks (extraction as sign-off's) |
| revd/ | revision D's spare-cell hook |
| revd1/ | D1's RTL patch and proof, its metal-only stages and its all-layer fallback |
| macros/ | simulation models of the register-file macros |
| model/, tb/ | reference model and self-checking testbench, D1's checks under the bench define |
| constraints/ | SDC for the functional mode (release and 1 GHz) and the scan shift mode |
| flow/ | flow settings and hook scripts, pin-order files |
| eco/ | the kit derivation and its QA, the ECO stages and their checks |
| scripts/ | generators, pictures, measurements and the project's own checks |
| tests/cases/ | bad inputs on which the project's own checks are seen to fail |
| tools/ | tool-specific commands and notes |
| signoff/ | sign-off configurations of the block, the ECO and revisions B, C, D and D1, locked limits, bump models, release 1.0's die, pins and clock arrival (on both extractions) |
| doc/ | plan, interface specification, design review |
| runs/ | run table, run records, report excerpts and pictures |
