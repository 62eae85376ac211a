Run 26: revision C closed at 1.000 ns
=====================================

Revision C is the flow variant ``revc``: revision B's settings, RTL and outline with the functional
constraints at 1.000 ns (constraints/func_revc.sdc). Run 25 chose the flow's own repair at the new period
as the first attempt. It closed on the first layout, so the other candidates were not tried.

First layout: the flow at 1.000 ns
----------------------------------

Synthesis at 1.000 ns gave 50,556 cells (revision B's at 1.111 ns: 49,365) with the worst slack at
-240.8 ps before layout. After the clock tree, repair and routing the flow read setup +42.3 ps and hold
+5.3 ps. Sign-off's timing of that layout (``--only slack,clocks,electrical``) passed every slack item with
setup +48.2 ps at SS and hold +5.8 ps at FF. The repair had spent threshold voltage on the arbiter cones:
19.5% of the cells are SLVT against revision B's 13.3%.

That layout's hclk arrived 205 ps late at SS. On this placement the tree put hclk's mean 0.9 ps under its
target, so the latency trim after the tree put one HB1 delay cell after the port. That weak cell drives
hclk's four root buffers, 32 to 49 um away, and its slow edge carries down the tree::

    hclk     before   SS   +0.9 ps  FF   +0.1 ps
    hclk     + HB1xp67_ASAP7_75t_R    SS +235.6 ps  FF  +88.1 ps

The trim (revb/cts_post.tcl) now takes out a cell that lands more than 6 ps past its aim and tries the next,
stronger one (HB1, BUFx2, BUFx4, BUFx12f). On revision C it kept one BUFx12f and stopped when the next cell
overshot::

    hclk     + BUFx12f_ASAP7_75t_R    SS   +1.2 ps  FF   +4.7 ps
    hclk     + HB1xp67_ASAP7_75t_R    SS  +52.0 ps  FF  +28.1 ps
    hclk     - HB1xp67_ASAP7_75t_R    past the aim, taken out

Revision B never reached that branch (its clocks arrived late after the tree), and release 1.0 and revision
B rebuilt to their released DEF and GDS after the change (``make check-releases``).

Second layout and the final timer
---------------------------------

With the trim mended, the routed trim left both clocks within 4 ps of release 1.0's arrival, and the flow
read setup +39.9 ps and hold +6.1 ps on the router's extraction. The final stage then took the correction
of run 25 (revc/final_report.tcl). Its first form re-extracted only, and read setup 37.1 ps on the reset
input's path, 8 ps under sign-off's 45.2 ps. That path counts from the reference register of the port
delays, which the constraints had taken from the tree before routing and the trim: the flow's reference
register arrived at 422.2 ps, sign-off's at 411.7 ps. Reading the constraints again on the routed tree
brought the flow's figure to 46.3 ps. The layout did not change (the same final DEF, SHA-256 17c2ecf5).

.. list-table:: The flow's timer against sign-off on revision C's layout
   :header-rows: 1

   * - Figure
     - Router's extraction
     - OpenROAD's extraction
     - and constraints read again
     - Sign-off
   * - Setup SS (ps)
     - 39.9
     - 37.1
     - 46.3
     - 45.2
   * - Hold FF (ps)
     - 6.1
     - 6.0
     - 6.0
     - 6.0

Sign-off
--------

``signoff run signoff/seriema_voq_revc.toml --record`` on that layout:

    SIGNOFF PASS seriema_voq_revc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote revision C's 19 figures to runs/signoff.csv. The goals of the revision all pass: power outside the
register files 18.44 mW at TT on the workload (at most 19.4), hold +6.0 ps at FF (at least +5), cell area
101.5% and placed cells 102.2% of revision B's. The locked testbench ran at 1.000 ns inside sign-off with
throughput 100% and idle latency 5 cycles, on the RTL and on the final netlist. The project's own checks on
revision C (``make VARIANT=revc own-checks revc-checks``) passed: reset simulation, scan shift through all
eight chains, SLVT share, bump model, floorplan, no barred instance, pins against release 1.0's, clock
arrival (clk_core +1.6 / +0.8 ps and hclk -0.5 / +3.3 ps from release 1.0's at SS / FF), the RTL proof, the
LEF abstract against release 1.0's and both releases rebuilt as released.

Sign-off's DRC with four further draws of windows (``--only drc --seed N``, each with its own ``--out``),
and the windows read together (scripts/drc_windows.py)::

    seed   result                         windows read
    (run)  PASS  drc  3 of 3 items passed  55 of 280
    21     PASS  drc  3 of 3 items passed  56 of 280
    22     PASS  drc  3 of 3 items passed  55 of 280
    23     PASS  drc  3 of 3 items passed  54 of 280
    24     PASS  drc  3 of 3 items passed  55 of 280
    drc windows: together 145 of 280 (52%)

As for revision B, 145 is a lower bound, since the script places two clips of some draws in one window. The
other 135 windows were not checked by sign-off's DRC.

.. list-table:: Revision C against revision B (sign-off, runs 24 and 26)
   :header-rows: 1

   * - Figure
     - Revision B, 1.111 ns
     - Revision C, 1.000 ns
   * - Period (ns)
     - 1.111
     - 1.000
   * - Setup at SS (ps)
     - +45.5
     - +45.2
   * - Hold at FF, functional / shift (ps)
     - +7.7 / +7.7
     - +6.0 / +6.0
   * - Scan shift setup at SS (ns)
     - +2.77
     - +3.27
   * - Port registers from the mean (ps)
     - 26.0
     - 22.7
   * - Standard-cell area (um2)
     - 9,328.2
     - 9,467.1
   * - Placed cells / synthesized
     - 62,421 / 49,345
     - 63,820 / 50,536
   * - SLVT share
     - 13.3%
     - 19.7%
   * - Power at TT, total / outside the register files (mW)
     - 64.23 / 16.48
     - 71.54 / 18.44
   * - IR drop, worst rail
     - 1.28%
     - 1.42% (register files at 2.78 and 1.34 mW)
   * - Mean clock arrival clk_core, SS / FF (ps)
     - 373.1 / 212.6
     - 379.8 / 214.3

The critical cones (``make critical-picture``, on sign-off's SS parasitics) sit in the two arbiters; the
worst clk_core path is the reset input's under its one-period bound, and one endpoint has under 50 ps.

.. image:: seriema_voq_revc_critical.png

What was not tried
------------------

Placement of the arbiter tree and the weight registers, useful skew and an RTL restructuring were not
tried, because the first attempt met every target with margin. No register takes useful skew, so the scan
chains stay as stitched at placement (design review C1); shift-mode hold at FF is in the run table. The
pre-route repairs still work on the layer-RC estimates, which read setup about 14 ps worse than sign-off
on revision B's layout.
