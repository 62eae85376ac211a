Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in writing it and who were given only the
requirements and the plan. Each finding below was shown with a concrete failing
case. The plan was changed as the table says, and no requirement was eased.
The last column names the bench run (``+test=`` plusarg of
``seriema_voq_tb``) or the flow run that covers the finding.

R1 to R11 came from the first review. R12 to R16 came from a second review of
the plan against the requirements, made after the RTL existed, by reading
alone. Each of its cases was then run on the design as it stood. Two of them
(R13, R16) were already handled by the RTL and are kept with the test that
shows it. B1 to B5 came from a third review, of the plan for revision B (the
block re-implemented on the updated kit after release 1.0), against the
requirements, the released project and the sign-off's rules. C1 to C3 came
from a fourth review, of the plan for revision C (revision B closed at a
1.000 ns clk_core period), which recomputed its port, path, SLVT, power, IR and
cycle budgets. S1 to S5 came from a fifth review, of the plan for revision D
(revision C with a pool of spare cells) and its metal revision D1, against the
requirements, the released project and the sign-off's rules on benches, scan
and ECOs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 28 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Cell A enters empty VOQ j and is granted, which empties j. Cell B for j
       arrives one cycle later and its enqueue lands in the same cycle as A's
       descriptor load into the head fields. If the load wins, the head holds
       A's unwritten successor entry, a foreign slot is sent and freed twice,
       and B's slot leaks. A stream of one cell every third cycle to one column
       hits it.
     - high
     - The descriptor output loads the head fields only if the VOQ still holds a
       cell after the grant. An enqueue into an empty VOQ always owns the head.
     - ``sparse_feed``: one VOQ fed every second and every third cycle, and bursts
       with one-cycle gaps, checked by the scoreboard and ``FREEp_SLOTS``.
   * - R2
     - The tree key {weight, round-robin} of an eligible weight-0 VOQ equals
       that of an empty or credit-exhausted VOQ. Ties go to the lowest index, so
       an empty VOQ is granted (length underflow, garbage cell) or a VOQ with no
       credit is dispatched beyond its credit.
     - high
     - The key is {valid, weight, round-robin bit}. A leaf that is not valid
       never wins, and no grant is made without a valid leaf.
     - ``weight_zero``: one hot VOQ at weight 0, and a credit-exhausted low-index
       VOQ beside an eligible weight-0 VOQ. Every run asserts that each grant
       goes to an eligible VOQ.
   * - R3
     - With grants of one VOQ in consecutive cycles, the second read address
       comes from the descriptor output, but the egress length and last flag
       come from head fields that are not loaded yet. Every cell then leaves
       with its predecessor's length and last flag.
     - medium
     - The whole descriptor word (pointer, length, last flag) is forwarded, for
       the read address and for the egress fields.
     - ``back_to_back``: one hot VOQ at full rate with varied lengths and last
       flags, checked field by field against the model.
   * - R4
     - A core reset alone clears the credit counts while the crossbar still
       holds cells of the old traffic. Cells granted after the reset overfill
       the crosspoint, and the late returns then cancel the new cells' credits,
       so the column stays over-committed.
     - high
     - Integration rule in the interface specification (Resets): ``rst_core_n`` is
       asserted together with the crossbar's flush of this slice's crosspoints,
       and credit counts restart at zero. Returns during reset are ignored, and
       a return with no credit used is counted as an error.
     - ``core_reset``: mid-traffic core reset with the bench's crossbar model
       flushed with it, asserting that cells outstanding per column never
       exceed the depth; ``credits``: a stray return counted in
       ``CRDp_ERRORS``.
   * - R5
     - Clock-gated VOQ table fields and egress slices are clocked only on an
       update, and none happens during reset. From a random or all-ones start
       the entries leave reset with random lengths and pointers, and the tree
       grants phantom VOQs.
     - high
     - Every clock gate's enable is ORed with the synchronized reset, and the
       clocks run during reset.
     - Sign-off gate-level runs from random and all-ones starts, and the
       project's four-state reset simulation (no control output unknown after
       reset).
   * - R6
     - With an asynchronously asserted reset, the ready flop can still show 1
       in the cycle in which the logic behind it is cleared, so the link layer
       retires a cell that is lost: a transfer accepted while the logic is in
       reset.
     - medium
     - Reset synchronizers assert and release on clock edges (two stages and a
       distribution flop, no asynchronous clear). ``ingp_ready`` falls from the
       synchronizer output, one cycle before the logic takes reset.
     - ``core_reset``: core reset asserted between edges with ``ingp_valid`` high,
       asserting no transfer at or after edge t + 2, and a cell in the first
       cycle after the reset ends; ``bus_reset``: ``hresetn`` in the middle of
       an AHB access, and an access in the first cycle after it ends.
   * - R7
     - The credit depth is lowered from 8 to 4 while a VOQ has 4 credits in use
       and flags computed against 8, and it is granted once more. When the depth
       is raised, queued VOQs stay ineligible until their next event and never
       drain.
     - medium
     - Weight, eligibility and last-unit flags are encoded every cycle from the
       state, the column code and the configuration, and a depth write holds
       the grant for one cycle.
     - ``credits``: depth lowered and raised in mid-traffic, asserting that
       credits in use never exceed the depth in force and that every queued VOQ
       drains.
   * - R8
     - Sign-off adds the specified macro power to the macro Liberty's own. The
       kit's fakeregfile views charge a placeholder 1.345 pJ on every clock
       edge (about 4.8 mW each at 900 MHz), so the 20 macros count about
       147 mW instead of 47.4 mW, and the drop estimate is about 7%.
     - high
     - Sign-off reads a run-time copy of the macro Liberty with that internal
       power removed and timing unchanged, still as the typical view only. The
       bumps are modelled as points under their 16 um pads, and M8 and M9 are
       widened over the macro rows. Power figures that rest on it are
       estimates.
     - Sign-off power and IR of the routed block, with the per-macro power
       read back from the power report (runs 12 and 13): each macro shows no
       internal power or leakage, and the drop is 1.35% per rail.
   * - R9
     - The one-stage tree path (grant register, leaf mask, round-robin bit,
       three levels of 4-way nodes, decode, pointer update) estimates at about
       1,069 ps at NUM_THRESH 4 against about 1,076 ps available, and 1,148 ps
       at 8.
     - medium
     - The round-robin compare is a registered 64-bit mask. One tree stage is
       used up to NUM_THRESH 4 and measured at the first placement. A second
       stage, with each group's runner-up and re-qualification, is the planned
       fallback at 6 of 8 cycles latency.
     - Placed slow-corner timing of the tree path at NUM_THRESH 3, +41.2 ps
       (run 8), and the tree as the worst setup path at sign-off, +56 ps
       (run 12); ``back_to_back`` and ``weight_zero`` on the one-stage tree.
   * - R10
     - Port buffers, write-mask ties, macro-input hold buffers, scan hold
       buffers and the clock tree add 11,000 to 15,000 cells after synthesis,
       while one threshold step moves about 3,000. NUM_THRESH chosen on the
       synthesis count lands far over 48,000 placed cells.
     - medium
     - NUM_THRESH is set from the synthesis count times the growth measured at
       the first placement with hold repair. The macros' clock pins are taken
       early from the register tree to cut hold buffers, and write-mask ties
       are shared.
     - The cell-count tables with the NUM_THRESH decision (run 6) and from
       synthesis to routing (run 12).
   * - R11
     - With 5 um channels each datapath is about 109 um long, leaving the
       control sections near 61% density before scan, hold and repair growth
       (93% with the stock 10 um macro halo), with no headroom for the
       kit-update ECO.
     - medium
     - Route-only pin channels of at most 5 um, macro backs abutted and no stock
       halo. The VOQ table may spill over the bands of the two nearest macro
       pairs, and the floorplan check reports the control regions' density.
     - The floorplan check's section densities and the placement picture
       (run 8): 61.4% and 61.2% in the control sections.
   * - R12
     - A credit of column j is in the crossbar's return path when
       ``rst_core_n`` is asserted for 8 cycles with the flush. After the reset
       four new cells use column j's four credits, and the old credit then
       arrives. Credits are in use, so it is not a stray return: it is taken,
       and a fifth cell goes to the full crosspoint and is lost. The flush
       frees cells but does not empty the return path.
     - high
     - Integration rule: ``rst_core_n`` and the flush last at least F +
       max(F, D) cycles (F and D as defined in the interface specification,
       Resets), the cell's way to its crosspoint plus the credits' way back,
       so every old credit arrives while the core still ignores returns.
     - ``core_reset``: the crossbar model frees its cells at the flush and
       still returns their credits, as late as the rule allows, with resets
       of 2F, 2F + 3 and 100 cycles. The testbench fails a reset shorter
       than 2F and an old credit after edge r + 2. ``short_core_reset``
       (outside CI) breaks the rule with 8 cycles and fails the crosspoint
       depth check with 17 to 19 credits in use at depth 16 (run 15).
   * - R13
     - If ``ingp_ready`` were driven from the first reset synchronizer stage, a
       metastable stage would reach the link layer with less than a cycle to
       settle, and the two sides could disagree on a transfer.
     - medium
     - Already so in the RTL: ``ingp_ready`` is gated by the second stage, and
       the first stage feeds only the second. The plan now says so.
     - CI flow checks: every synchronizer first stage feeds only its second
       stage (seen to fail on a netlist with ``ing0_ready`` moved to the
       first stage, run 15); ``core_reset`` checks ``ingp_ready`` low from
       edge t + 1.
   * - R14
     - A master that leaves reset with the same ``hresetn`` starts a write in
       the first cycle. The slave's synchronized reset still holds its
       address-phase flops, the slave cannot refuse the address phase, and the
       write ends with OKAY and is lost.
     - high
     - The slave holds an address phase sampled during its reset with
       ``hreadyout`` low and performs it when the reset ends. The capture has
       no reset of its own and is cleared by two edges of the synchronized
       reset, during which masters drive IDLE.
     - ``bus_reset``: a write and a read with address phases at edge r + 1, a
       write at r + 2 and a halfword write at r + 1, each held with
       ``hreadyout`` low through edge r + 3 and ended with its response; the
       writes are read back. The same run failed on the RTL before the fix.
   * - R15
     - Columns 6 and 7 at level 3 and VOQs 6 and 7 at weight 0, column 5 at
       level 1. Ingress alternates between 5 and 6 and VOQ 7 holds one cell.
       Each grant to VOQ 5 moves the single round-robin pointer back to 6, so
       6 wins every tie and VOQ 7 waits for as long as the pattern lasts.
     - high
     - One round-robin mask per weight class, moved only by grants at that
       class, about 3,850 cells a port.
     - ``tie_classes``: the case above (VOQ 7 must leave within 6 cycles) and
       two tie groups at two weights (each VOQ sends at least once every 8
       cycles), judged at the egress by the testbench itself. Every run also
       fails a VOQ left valid and tied at the largest weight for 64 grants at
       that weight. The run failed on the RTL before the fix.
   * - R16
     - The core takes reset just before the bus side raises a write request,
       and leaves it before the bus side, which saw the reset late, withdraws
       the request. The core performs the write, while the master gets ERROR.
     - medium
     - Already so in the RTL: the bus side withdraws its request when it sees
       the core reset, and after the reset the core takes a request only once
       it has seen the request low. The specification now says so.
     - ``core_reset``: 12 resets falling from two ``hclk`` cycles before to
       three after the address phase of a write to ``CREDIT_DEPTH`` or
       ``COL_THRESH``, each register read back after the reset. Writes were
       answered ERROR up to 1.2 cycles after the address phase and OKAY
       from 1.6 on, and none answered ERROR took effect.
   * - B1
     - The floorplan sizes the core from the synthesized area. A native
       synthesis on the updated kit gives another core, pins spread over the
       new edges, and the frozen pins and outline and the bump model no longer
       match release 1.0's. The die-area goal does not see it.
     - high
     - Revision B is given release 1.0's die and core from a committed DEF of
       its die and pins (signoff/seriema_voq_release10_pins.def, written by
       scripts/release_pins_def.tcl); utilization floats.
     - ``make VARIANT=revb check-pins`` compares the placed and the final DEF
       with it (``check-pins-case`` fails on a pin moved by a site);
       sign-off's frozen check (ports, pins, pin order, outline) in
       signoff/seriema_voq_revb.toml.
   * - B2
     - The port registers' mean clock arrival, which the integration notes
       give, is not frozen. A leaner tree lands earlier, the port budgets
       follow its own mean and pass, but the egress outputs switch earlier at
       the crossbar.
     - high
     - Each clock's mean arrival at SS and FF stays within 10 ps of release
       1.0's. A chain of delay cells after the clock port brings an early tree
       near its target, and the routed layout sets the threshold voltage of
       the chain and of each tree level (revb/cts_post.tcl, revb/latency.tcl).
       The integration notes give both revisions' figures.
     - ``make VARIANT=revb check-clock-arrival`` on the routed database, one
       session per corner, against signoff/clock_arrival_release10.txt
       (``check-clock-arrival-case`` fails on a reference 11 ps off); runs 22
       and 23.
   * - B3
     - Kit, don't-use list, hooks, design file and synthesis folder are shared
       by the variants. With the updated kit set there, the frozen block loses
       its barred cells and the ECO's checks stop failing on it, and an ECO run
       under another variant overwrites the database that revision B's freeze
       compares with.
     - high
     - The updated kit, its don't-use list, revision B's hooks (revb/), its
       design file (design_revb.json) and its synthesis folder are set under
       the revb variant alone. Release 1.0's frozen block, ECO and hand-off are
       pinned to the base variant whatever VARIANT says.
     - ``make check-release10``: release 1.0 rebuilt from this checkout gives
       the released final DEFs and GDS streams (runs/release10_hashes.txt);
       both of release 1.0's sign-offs and own checks pass in the release run.
   * - B4
     - 466 um2 must go from 9,328 um2. Scan flops and port buffers are fixed,
       and clocking the ingress registers earlier to save their input hold
       moves the hold need onto the register files' write data.
     - medium
     - The recovery is measured and budgeted by cost centre before any change,
       the ingress data path counted with both its ends. A target that the
       budget shows out of reach stays listed with its best figure.
     - Run 21 (cost centres and budget); runs 22 to 24 (the attempts and their
       figures).
   * - B5
     - The locked testbench checks 32 of 63 class-mask reset bits and leaves
       one arbiter mutant alive, so an RTL change for power could pass it and
       sign-off and still change the function.
     - medium
     - The RTL stays as released. Revision B's one change (a clock gate on
       each VOQ entry's counts) is a patch applied to a copy
       (revb/voq_entry_count_gate.patch) with revision B's own design file,
       and is proved equal to release 1.0's RTL register by register.
     - ``make revb-rtl-equivalence``; ``revb-rtl-equivalence-case`` fails on
       two broken gates (a missing credit term, a missing reset term).
   * - C1
     - Useful skew on the grant register moves hold onto its scan neighbours.
       A chain link from an unskewed flop into one clocked 44 ps later has no
       hold slack left at FF in shift mode, and functional hold repair never
       times that link.
     - medium
     - Where internal registers take useful skew, the chains are re-stitched
       after the clock tree and hold is repaired with the shift constraints
       loaded too; the port window binds port registers only. Revision C
       closed by sizing and threshold voltage alone (run 26), so no register
       takes skew and the chains stay as stitched at placement.
     - Sign-off's hold in both modes at every corner; shift-mode hold at FF
       in the run table (runs.csv, run 26 and the release run).
   * - C2
     - The testbench has only run at a 4:1 clock ratio. At 1.000 ns hclk
       edges fall at every offset of clk_core, and a model or bench that
       assumed the fixed ratio would predict a grant after a register write
       in the wrong cycle.
     - medium
     - The locked testbench and model are run on the RTL at 1.000 ns over
       several seeds as the revision's first measurement; a failure is listed
       for the function lock, not worked round in timing.
     - ``make bench-seeds`` (run 25): 144 of 144 runs pass on release 1.0's
       and revision B's RTL, seeds 1 to 6; the coincident edges at seeds 4 to
       6 and the bench's race on its falling-edge block are listed open.
   * - C3
     - The grant register feeds every leaf through the round-robin and
       last-unit masks, so grant register, tree and grant register form a
       one-register loop whose slack bounds what skew or retiming can give.
     - medium
     - The measurement times the loops first and the budget uses them.
     - ``make measure-revc`` (run 25): grant to grant +18.9 and +17.8 ps on
       revision B's layout at 1.000 ns, and the winner-class loop -25.1 and
       -22.1 ps, one bit back to itself -9.2 ps, which only faster cells
       mend.
   * - S1
     - Revision C's design file lists twelve runs, sign-off's cap, and an
       extra bench does not count at a release. A thirteenth run fails the
       design check, and tests in an extra bench leave the new registers out
       of release coverage and mutants.
     - high
     - D1's checks and the gap tests go inside the existing runs under the
       bench define ``SERIEMA_VOQ_D1`` (design_revd1.json). Every run keeps
       its name and plusargs, and its stimulus without the define stays as
       released.
     - ``signoff run --only design,bench`` on all six configurations, twelve
       runs each (run 29); coverage and mutants on seriema_voq_revd1 in its
       sign-off (run 34: 364 of 364 lines, mutants 30 of 30 and 19 of 20);
       all six under the release bars in release 1.3's run (run 35: bench,
       coverage and mutants passing on each; D1 again 364 of 364 lines, 30
       of 30 and 19 of 20 mutants).
   * - S2
     - A spare flop used for PEAK and linked into the nearest chain can follow
       an hclk flop that arrives about 136 ps earlier at FF, a -110 ps
       shift-mode hold, and 16 insertions make 32 links that revision D never
       timed.
     - high
     - Revision D creates its spare flops before the stitch, D tied low, SE on
       scan_en and the clock of their island, so they join chains of their
       own clock and the flow repairs their links in shift mode. D1 rewires a
       used flop's D and functional fan-out only.
     - Revision D's shift-mode hold at FF (run 30); D1's chains equal to
       revision D's link by link (scripts/compare_chains.py); the chain flush
       on D1's netlist (make VARIANT=revd1 scan-sim).
   * - S3
     - A spare flop with a tied clock is an unclocked register that sign-off
       and the flow's gate fail, and all-clk_core spares leave the AHB slave
       without a spare of its clock.
     - medium
     - Every spare flop is a sink of its island's clock: hclk in the AHB
       slave's island, clk_core elsewhere.
     - Sign-off's timing checks on revision D (run 30); spare flops by island
       and clock in ``make check-spares`` (144 on clk_core, 4 on hclk).
   * - S4
     - The detailed router moves neighbours and clock trunks whatever their
       wire type, so a metal revision routed like release 1.0's ECO changes
       nets it did not touch, and a trunk moved by 2 ps at FF takes port
       inputs under the hold goal.
     - medium
     - The changed nets are routed in a scratch session where every other net
       is held as special wiring, and their wires are spliced into the patched
       DEF (revd1/route_changed.tcl, revd1/splice_routes.py).
     - ``make compare-wiring``: exactly the changed nets differ between
       revision D's and D1's final DEFs, and no clock net (run 31).
   * - S5
     - Every read loads the one read-data register, so a register-by-register
       proof either fails on the bits that PEAK and VERSION change or leaves
       them out whole, and then a patch that decodes PEAK0 at 0x04C passes.
     - medium
     - The read-data register is proved equal to release 1.0's under the
       assumption that the held address is none of 0x000, 0x050 and 0x070,
       by an open prover since the equivalence checker holds inputs only at
       constants; the rest register by register with only the PEAK registers
       unpaired.
     - ``make revd1-rtl-proof`` passes and ``make revd1-rtl-proof-case``
       fails the proof on the 0x04C copy (run 28).
