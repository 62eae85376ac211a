Run 27: release 1.2
===================

Release 1.2 signs off revision C beside release 1.0's two configurations and revision B, all four under the
release bars, in one ``make signoff SIGNOFF_ARGS=--release`` from the committed flow (commit ``c086b86``).
The make run found every stage current, ran the four sign-offs with four jobs each, and the project's own
checks of all four beside them: release 1.0's (four-state reset simulation, scan shift, SLVT share, bump
model, floorplan check), the ECO's (kit QA and its damaged copies, barred instances, unmoved share,
equivalence with the frozen netlist, scan shift, SLVT share), and revisions B's and C's (the same as release
1.0's plus no barred instance, die and pins, clock arrival, RTL equivalence with release 1.0's, the LEF
abstract against release 1.0's, and the releases rebuilt as released), each with its case that must fail.

A first release run at commit ``88f25e9`` started the four sign-offs side by side. Four minutes in, while
the project's CI ran on a clean clone beside them, the machine ran out of its 47 GB and the kernel killed
the ECO's and revision B's sign-off processes (7.2 and 6.6 GB each)::

    Out of memory: Killed process 10014 (python3) total-vm:10806876kB, anon-rss:7187196kB
    Out of memory: Killed process 10015 (python3) total-vm:10162352kB, anon-rss:6577512kB

We stopped that run. The release run now takes two waves of two (the frozen block with revision C, then
the ECO with revision B), with the own checks beside the first wave; two sign-offs and the own checks
peaked at 26 GB (sampled every 5 s from the machine's used memory).

The run printed ``SIGNOFF PASS`` for all four under the release bars, records compared, every own check
passed, and make exited 0 (excerpts in runs/27_release_report.txt)::

    SIGNOFF PASS seriema_voq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS seriema_voq_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS seriema_voq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS seriema_voq_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal those of the records (frozen block run 19, ECO run 18, revision B run 23, revision C run
26), since every layout is the one recorded; release 1.0's and release 1.1's final DEFs and GDS streams were
rebuilt as released::

    same as release 1.0: def build/flow/results/asap7/seriema_voq/base/6_final.def
    same as release 1.0: def build/eco/6_final.def
    same as release 1.1: def build/flow/results/asap7/seriema_voq/revb/6_final.def

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen block
     - ECO
     - Revision B
     - Revision C
   * - Period (ns)
     - 1.111
     - 1.111
     - 1.111
     - 1.000
   * - Setup, SS (ps)
     - +43.5
     - +34.7
     - +45.5
     - +45.2
   * - Hold, FF, functional / shift (ps)
     - +5.3 / +5.3
     - +7.0 / +7.0
     - +7.7 / +7.7
     - +6.0 / +6.0
   * - Scan shift setup, SS (ns)
     - +3.51
     - +3.50
     - +2.77
     - +3.27
   * - Port registers from the mean (ps)
     - 25.7
     - 25.7
     - 26.0
     - 22.7
   * - IR drop, worst rail
     - 1.34%
     - 1.35%
     - 1.28%
     - 1.42%
   * - Placed cells
     - 62,458
     - 62,687
     - 62,421
     - 63,820
   * - Standard-cell area (um2)
     - 9,327.7
     - 9,328.2
     - 9,328.2
     - 9,467.1
   * - Power at TT (mW)
     - 66.97
     - 67.22
     - 64.23
     - 71.54

The first wave took 66 minutes and the second 58, the constraint audits the longest; with the builds found
current and the own checks (about 15 minutes) beside the first wave, the make run took 2 hours 4 minutes. Not
rerun here: the DRC draws of further seeds (runs 24 and 26), which read other windows of the same layouts.
