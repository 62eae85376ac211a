Run 25: revision C measured before any change
=============================================

Revision C is revision B closed at a 1.000 ns clk_core period. Before anything was changed we ran the
locked testbench at the new period, traced the gap between the flow's timer and sign-off's, and timed
revision B's routed layout (release 1.1, run 24) at 1.000 ns with sign-off's parasitics. The budget and
the decision close this record.

Testbench at 1.000 ns (design review C2)
----------------------------------------

``make bench-seeds`` builds the locked testbench and model with the simulator in two-state mode, as
sign-off builds them, once for release 1.0's RTL and once for revision B's copy, and runs all twelve tests
at ``BENCH_PERIOD_NS`` (1.0) with seeds 1 to 6. All 144 runs passed::

    144 passed, 0 failed

Every workload run printed a throughput of 100% ("2000 and 2000 cells out in 2000 cycles") and every
idle_latency run 5 cycles ("worst 5 cycles over 96 cells"). The logs of the two RTL sets are equal line for
line. As a control the same target passed 48 of 48 runs at 1.111 ns (seeds 1 and 2), and
``make bench-seeds-case`` reports RTL with the egress last flag inverted as failing, a cut-off run as
timed out and an unknown test as failing.

At 1.000 ns hclk (4.444 ns) walks through every phase of clk_core in 4 ps steps, which the 1.111 ns runs
never did. A probe built beside the bench (not committed) counted the edges. With seeds 1 to 3 they never
coincide, with seeds 4 and 5 hclk's falling edge lands on a clk_core edge 5 to 14 times a run, and with
seed 6 the rising edges coincide 2 to 7 times. The testbench states that hclk edges stay clear of clk_core
edges, which holds at 1.111 ns only, and the simulator flags a race on its falling-edge block
(tb/seriema_voq_tb.sv, line 492). The runs pass in both the project's simulator and Verilator, but at those
seeds the result depends on the order in which the simulator runs the two blocks. The testbench is locked,
so this is listed as a question for the function lock, not changed.

Timer correlation
-----------------

On revision B's routed layout the flow's final report read setup 10.7 ps worse and hold 2.1 ps worse than
sign-off. Timing the flow's SPEF and sign-off's SPEF in one timer separates the causes:

.. list-table:: Worst slack moved by each contributor (ps), revision B, func.sdc
   :header-rows: 1

   * - Contributor
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - Extraction (router against sign-off's SPEF)
     - -9.53
     - -1.10
     - +5.43
     - -2.08
   * - Timer (router against sign-off's timer, same SPEF)
     - -1.21
     - -0.02
     - -0.67
     - 0.00
   * - Constraints after the clock tree
     - 0
     - 0
     - -0.33
     - 0

The extraction is the cause. Both extractors read the same rules file, but the router's own engine gives
82.57 pF of wire capacitance over 66,801 nets where sign-off's (OpenROAD's OpenRCX) gives 75.15 pF
(+9.9%), with the excess on short nets low in the stack: 24% on M2, 11% on M3, 8% on M4 and M5, 1% on M6
and -2% on M7. The installed kit's rules show the same gap, so the updated kit is not the cause, and none
of the router's extraction options (context depth, coupling reach and threshold, engine version) closed
it. Rules scaled by layer to fit it left FF setup 4 ps off, so we did not keep that.

The correction is revision C's own. The final stage extracts the routed layout again with OpenROAD, as
sign-off does (revc/extract.tcl, called by revc/final_report.tcl after the stage's report), times it, and
writes the hand-off SPEF from it. ``make correlate-timing`` times a routed layout's worst setup and hold at
SS and FF, each corner in a session of its own, beside the same timer on sign-off's SPEF and beside
sign-off's figures, and fails beyond 5 ps. On revision B's layout:

.. list-table:: Flow against sign-off, revision B's layout (ps)
   :header-rows: 1

   * - Figure
     - Flow before
     - Flow after
     - Sign-off
   * - Setup SS
     - 34.73
     - 44.26
     - 45.47
   * - Hold SS
     - 17.93
     - 19.03
     - 19.04
   * - Setup FF
     - 304.78
     - 299.35
     - 300.01
   * - Hold FF
     - 5.60
     - 7.69
     - 7.69

``make correlate-timing-case`` runs the same check on the router's own extraction, and it fails as it
must::

    correlation: FAIL, the flow's worst slack is more than 5 ps from sign-off's

The repairs before routing still time placement and global-route estimates from the layer RC table. On the
routed layout that estimate read SS setup 31.6 ps against sign-off's 45.5, so those repairs err on the safe
side. The clock-latency trim (revb/latency.tcl) and the drop-in check still read the router's extraction,
which puts clk_core's mean arrival about 5 ps earlier than sign-off reads it. That stays inside the 10 ps
rule, and is listed open.

Revision B's layout at 1.000 ns
-------------------------------

``make measure-revc`` times the layout with sign-off's SPEF and revision C's constraints, one corner and mode
a session. The same sessions at 1.111 ns read setup 1.2 ps under sign-off's figure and hold equal to it, the
timer difference above::

    setup  worst    -66.7 ps  tns    -9427.8 ps  failing endpoints 272
    hold   worst     19.0 ps  tns        0.0 ps  failing endpoints 0

Only the two arbiters fail. Every failing end is in u_port0.u_arbiter or u_port1.u_arbiter (136 each). By
start and end group the weight registers of the VOQ entries into the round-robin mask make up most of them
(59 and 54 ends, worst -66.7 and -62.9 ps), then weight into grant (64 and 52, -44.1 and -49.6 ps), the
winner-class registers into the round-robin mask (9, -48.6 ps), and the class masks (5, -42.7 ps).

.. list-table:: Worst paths at 1.000 ns (SS, sign-off's SPEF)
   :header-rows: 1

   * - Rank
     - Slack (ps)
     - Cells
     - Cell delay (ps)
     - Wire delay (ps)
     - Start to end (um)
   * - 1
     - -66.7
     - 30
     - 878.6
     - 13.3
     - 38.4
   * - 3
     - -62.9
     - 30
     - 905.8
     - 8.7
     - 30.2
   * - 8
     - -57.2
     - 30
     - 892.6
     - 5.1
     - 7.6
   * - 10
     - -56.8
     - 32
     - 888.2
     - 9.5
     - 40.0

The worst 20 paths are 28 to 32 cells deep, with 855 to 914 ps of cell delay and 5 to 14 ps of wire delay.
The arbiter tree's leaves (each entry's weight, eligible and last-unit registers) lie 4 to 57 um from the
grant register's centre in port 0 and 7 to 72 um in port 1, and the far half of the leaves has no worse
slack than the near half (port 0: -45.0 against -46.2 ps mean). Logic depth limits these paths, not the
distance across the strip. Only 13.5 to 24.9 ps of clock pessimism is given back on them, against about
55 ps on a path that starts and ends at one register, because the branches split high in the tree.

Port groups pass the new budgets with room: ingress inputs +141.0 ps, ing*_ready +119.1 ps, egress outputs
+134.7 ps, credit returns +201.6 ps, column codes +198.5 ps and the reset input +50.1 ps. Hold at FF is
+7.69 ps in both modes, with no failing end; the worst is a scan link into a class mask.

The register loops (design review C3)
-------------------------------------

.. list-table:: One-register loops of the arbiters, setup at SS, 1.000 ns (ps)
   :header-rows: 1

   * - Loop
     - Port 0
     - Port 1
   * - grant to grant
     - +18.9
     - +17.8
   * - grant[j] back to itself
     - +56.0
     - +57.6
   * - round_robin to round_robin
     - +3.7
     - +20.3
   * - winner class to winner class
     - -25.1
     - -22.1
   * - one winner-class bit back to itself
     - +5.5
     - -9.2

The grant register's own loop has 18 ps to spare, but the winner-class registers (win_level, win_count)
form a loop through the round-robin mask and the tree that fails by itself: win_level[3] of port 1 back to
itself reads -9.2 ps. No skew or retiming can mend a path that starts and ends at one register, so useful
skew on the capture side can give the mask and grant ends at most the grant loop's +18 ps, and the winner
class needs faster cells.

SLVT headroom and IR drop
-------------------------

Revision B has 8,328 SLVT cells of 62,421 (13.3%). At 35% 21,847 are allowed, 13,519 cells of headroom. On
the worst paths of the 272 failing ends the cells are already SLVT 575, LVT 235 and RVT 69.

Sign-off's IR check (``--only ir``) on revision B's layout with the register files' stated power scaled to
1 GHz (2.78 and 1.34 mW) read 1.33% on VDD and 1.41% on VSS, against the 3% limit (revision B's release
run: 1.24% and 1.28%). That run still took revision B's design file, so the cells' power was at 1.111 ns
(16.48 mW); at 1.000 ns about 1.8 mW more is expected, which is not measured here.

Budget and decision
-------------------

.. list-table:: Candidates against the -66.7 ps at SS
   :header-rows: 1

   * - Candidate
     - What it can give, and why
     - Decision
   * - Timer correlation
     - Nothing on the layout itself, but repair now works against sign-off's view instead of one 10 ps
       worse at SS setup and 2 ps worse at FF hold.
     - Done first (revc/extract.tcl).
   * - Vt and sizing on the critical cones
     - The paths are cell-bound (96% cell delay), so each 1% of cell delay is about 9 ps. Three quarters
       of their cells are already SLVT, but the cones hold about 2,000 cells that the flow's repair sizes
       and swaps freely, with 13,519 cells of SLVT headroom.
     - First attempt: the flow's own repair at 1.000 ns.
   * - Placement of the tree and the weight registers
     - Wire delay is 5 to 14 ps on the worst paths and the far leaves are no worse than the near ones, so
       a few ps at most.
     - Not tried unless sizing falls short.
   * - Useful skew on internal registers
     - At most the grant loop's +18 ps on the mask and grant ends, and nothing on the winner-class loop,
       with hold moved onto the scan chains (C1).
     - Not tried unless sizing falls short.
   * - RTL restructuring with the same cycles
     - The most (a shallower compare of the weights), at the cost of an RTL patch and its proof.
     - Last resort.

The flow's repair at 1.000 ns is the first attempt (run 26).

Commands
--------

``make revb-rtl bench-seeds bench-seeds-case``; ``make correlate-timing correlate-timing-case`` (revision B's
layout and sign-off's release run of it); ``make measure-revc``; sign-off's IR check on a copy of revision
B's configuration with revision C's limits (``signoff run ... --only ir``). Not run: sign-off's gate-level,
coverage and mutant runs at 1.000 ns, and the IR check with the cells' power at 1.000 ns.
