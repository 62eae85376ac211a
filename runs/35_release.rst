Run 35: release 1.3
===================

Release 1.3 signs off revisions D and D1 beside release 1.0's two configurations (the frozen block and its
kit-update ECO) and revisions B and C, all six under the release bars, in one ``make signoff
SIGNOFF_ARGS=--release`` at commit ``67f4c9e``. The run began with an empty build folder, so it rebuilt
every layout from the committed flow before signing off: release 1.0's frozen block to GDS and its ECO,
revisions B, C and D to GDS, D1's synthesis and its all-layer fallback on revision D's routed database. It
then ran the six sign-offs with four jobs each in three waves of two (``SIGNOFF_WAVES``), and the project's
own checks of all six beside the first wave.

Time and memory
---------------

.. list-table:: Run 35, started 13:01:00 and ended 16:49:03 (3 h 48 min), make exited 0
   :header-rows: 1

   * - Part
     - Time
     - Peak memory in use (machine, sampled every 10 s)
   * - Builds from an empty folder (six layouts, eight threads each, one after another)
     - 21 min
     - under 4 GB
   * - Wave 1: frozen block and revision C, with the own checks of all six beside them (45 min)
     - 83 min (frozen block 59 min)
     - 27.7 GB
   * - Wave 2: ECO and revision B
     - 57 min
     - 31.5 GB
   * - Wave 3: revision D and D1
     - 67 min
     - 29.3 GB

Three sign-offs side by side would need about 45 GB at the second wave's rate of some 15 GB each, against
the machine's 47 GB, so the waves stay at two. The constraint audits and the mutant draws are the longest
parts of each sign-off, as in run 27.

Verdicts
--------

Every configuration printed ``SIGNOFF PASS`` under the release bars with its records compared (excerpts in
runs/35_release_report.txt)::

    SIGNOFF PASS seriema_voq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS seriema_voq_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS seriema_voq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS seriema_voq_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS seriema_voq_revd: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS seriema_voq_revd1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each figure equals the one recorded in runs/signoff.csv (frozen block run 19, ECO run 18, revision B run
23, revision C run 26, revision D run 33, D1 run 34), since every layout rebuilt to the recorded one. The
released layouts were rebuilt bit for bit (final DEF SHA-256 and GDS content hash)::

    same as release 1.0: def build/flow/results/asap7/seriema_voq/base/6_final.def
    same as release 1.0: def build/eco/6_final.def
    same as release 1.1: def build/flow/results/asap7/seriema_voq/revb/6_final.def
    same as release 1.2: def build/flow/results/asap7/seriema_voq/revc/6_final.def

Revision D's and D1's final DEFs and GDS streams from this run were equal to those of a second build from
an empty folder made earlier the same day; their hashes are now runs/release13_hashes.txt, and ``make
check-release13`` compares a rebuild with them (it passed on run 35's build).

.. list-table:: Sign-off's figures, run 35
   :header-rows: 1

   * - Figure
     - Frozen block
     - ECO
     - Revision B
     - Revision C
     - Revision D
     - D1
   * - Period (ns)
     - 1.111
     - 1.111
     - 1.111
     - 1.000
     - 1.000
     - 1.000
   * - Setup, SS (ps)
     - +43.5
     - +34.7
     - +45.5
     - +45.2
     - +53.4
     - +52.5
   * - Hold, FF (ps)
     - +5.3
     - +7.0
     - +7.7
     - +6.0
     - +9.9
     - +9.9
   * - Standard-cell area (um2)
     - 9,327.7
     - 9,328.2
     - 9,328.2
     - 9,467.1
     - 9,672.1
     - 9,683.5
   * - Power at TT (mW)
     - 66.97
     - 67.22
     - 64.23
     - 71.54
     - 71.79
     - 71.68
   * - Power outside the register files (mW)
     -
     -
     - 16.48
     - 18.44
     - 18.67
     - 18.56
   * - Revision D's cells unmoved
     -
     -
     -
     -
     -
     - 100%

Own checks
----------

Every own check passed, each with its failing case where it has one (summary lines in the report):
release 1.0's and the ECO's as in run 27; revisions B and C's as in run 27; revision D's, on sign-off's
extraction, with the spare report (1,295 spares and ties in 37 islands, 1.99% of 65,046 cells, largest
distance 15.67 um, and its nine failing cases); D1's, with the RTL proof and its case, the four-state reset
simulation with the new ``VERSION``, scan shift through all eight chains of its netlist, the fallback's
unmoved share (100%) and layers (22 of 43 changed), its chains link by link against revision D's, and the
metal-only layout's wiring, layers and chains. Clock arrival on sign-off's extraction, against release
1.0's 382.0 / 217.4 ps (clk_core) and 134.2 / 74.0 ps (hclk) at SS / FF: revision D 384.0 / 221.7 and
133.2 / 76.7 ps, D1 384.7 / 222.0 and 133.2 / 76.7 ps.

Not rerun here: the DRC draws of further seeds (runs 24, 26 and 33), which read other windows of the same
layouts, and D1's metal-only layout's timing (run 31), which the release does not sign off.
