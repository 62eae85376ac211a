Run 36: hand-off timing models of scan shift, and sign-off again
================================================================

The block has two modes, functional operation and scan shift at 100 MHz on both clocks, and its hand-off
must give Liberty timing models at SS and FF. Up to release 1.3 each configuration's two models were written
from the functional constraints alone. Their case analysis holds ``scan_en`` and ``scan_in*`` at 0, which
also holds the gated ``scan_out*``, so those 17 ports had no timing in any model: a chip that times the
slices by their models could not time the chain hops between slices or the scan-enable tree in shift mode.
This run adds the check that finds this, shows it failing on release 1.3's models, mends the hand-off, and
signs off all six configurations again, since the interface specification, which sign-off reads as the
design's specification, changed too (its core-reset length rule and five sentences, and the hand-off table).

Everything ran on a machine whose build folder was empty at the start of the session: the six layouts were
first rebuilt from the committed flow at commit ``e1e6f79`` (13.6 min, one after another, eight threads
each).

The check
---------

``scripts/check_handoff_arcs.tcl`` (``make check-handoff-models``, run by every ``make handoff``) loads the
routed database with the SS Liberty and one mode's hand-off constraints, and takes as active every signal
port that carries no clock, reaches a cell, and is not held constant by the mode's case analysis. An active
input needs a setup or recovery check where the constraints time a late path from it and a hold or removal
check where they time an early one; an active output needs a clock-to-output arc; an active port that the
constraints leave untimed fails. Each model gives its mode and corner in its library name; a model that
names only a corner claims every mode. Each mode needs a model at SS and at FF.

On release 1.3's views, built with release 1.3's hand-off scripts and checked by the check as committed in
``79d3280``, the check failed
in shift mode for all six configurations (frozen block, ECO, revisions B, C, D and D1), each with the same
17 ports, at SS and at FF. Revision D's, as printed::

    mode func (seriema_voq_func.sdc): 2437 active ports, 17 held constant, 21 reaching no cell, 2 clocks (clk_core hclk)
    pass  seriema_voq_ss.lib (seriema_voq_ss, every mode): arcs on all 2437 ports active in mode func
    pass  seriema_voq_ff.lib (seriema_voq_ff, every mode): arcs on all 2437 ports active in mode func
    hand-off models, mode func: all checks pass
    mode shift (seriema_voq_shift.sdc): 2454 active ports, 0 held constant, 21 reaching no cell, 2 clocks (clk_core hclk)
    FAIL  seriema_voq_ss.lib (seriema_voq_ss, every mode): arcs on all 2454 ports active in mode shift
          17 ports lack them, such as:
          scan_en: no setup or recovery check, no hold or removal check
          scan_in[0]: no setup or recovery check, no hold or removal check
          ...
          scan_in[7]: no setup or recovery check, no hold or removal check
          scan_out[0]: no clock-to-output arc
          ...
          scan_out[7]: no clock-to-output arc
    FAIL  seriema_voq_ff.lib (seriema_voq_ff, every mode): arcs on all 2454 ports active in mode shift
    hand-off models, mode shift: 2 checks failed

The 21 ports that reach no cell are the AHB inputs that the slave ignores (``hburst``, ``hprot``,
``hmastlock``, ``htrans[0]``) and the write-data bits that no register holds (``hwdata[15:14]`` and
``hwdata[31:22]``); they have no timing in either mode. The first version of the check counted them as
active and untimed; it now lists them apart.

The mend
--------

``make handoff`` writes four models for each configuration: ``seriema_voq_func_ss.lib`` and ``_func_ff.lib``
from the functional constraints, as before, and ``seriema_voq_shift_ss.lib`` and ``_shift_ff.lib`` from
constraints/shift.sdc, each in a session of its own with only its corner's Liberty and without
``set_driving_cell``. The shift session reads the SPEF that the corner's functional session extracted. The
library names give mode and corner (``seriema_voq_func_ss`` to ``seriema_voq_shift_ff``); the cell is
``seriema_voq`` in all four. The routed databases are untouched.

All six hand-offs were rebuilt at commit ``58a96d9`` from their databases, and every view check and both
modes' model checks passed at SS and FF. The timer's worst slack in each model's session (hand-off
extraction, each corner alone, no driving cell; not sign-off's figures):

.. list-table:: Worst slack in the model sessions (ps), setup / hold
   :header-rows: 1

   * - Configuration
     - Functional, SS
     - Functional, FF
     - Shift, SS
     - Shift, FF
   * - Frozen block
     - 29.4 / 13.1
     - 317.2 / 1.4
     - 3,458.6 / 13.1
     - 3,719.4 / 1.4
   * - ECO (release 1.0)
     - 18.2 / 14.9
     - 310.0 / 1.3
     - 3,456.2 / 14.9
     - 3,715.9 / 1.3
   * - Revision B
     - 34.7 / 17.9
     - 316.9 / 1.4
     - 2,759.7 / 17.9
     - 3,366.8 / 1.4
   * - Revision C
     - 61.6 / 11.1
     - 258.1 / 0.5
     - 3,231.5 / 11.1
     - 3,606.5 / 0.5
   * - Revision D
     - 59.3 / 14.5
     - 256.4 / 9.8
     - 3,110.1 / 14.5
     - 3,557.0 / 9.8
   * - D1
     - 59.4 / 14.3
     - 256.6 / 9.9
     - 3,109.2 / 14.3
     - 3,557.7 / 9.9

In every configuration the shift models' worst hold equals the functional ones' at the same corner: the
same register-to-register path binds, and the scan ports' own hold slack lies at or above it.

``make check-handoff-models-case`` gives the check a bad input that it must fail on: D1's functional SS
model under the library name ``seriema_voq_shift_ss``. The check failed, on ``scan_en`` and the chains, as it
must (in ``make VARIANT=revd1 revd1-checks``).

The frozen block's hand-off (``HANDOFF_FROM=frozen``) is not among the own checks; it was built and checked
by hand in this run as above.

Each functional model is five bytes longer than release 1.3's of the same configuration and corner, the
``_func`` in its library name; its session runs the same commands as before.

Sign-off again
--------------

Sign-off reads the interface specification as the design's specification (``spec`` in each design file),
and the specification changed after run 35: the hand-off table above, and the core-reset length rule with
five sentences given exact words (interface specification, Ports, Ingress, VOQ state and the weight,
Arbitration, Resets). Nothing else that sign-off reads changed: the configurations, limits, design files,
constraints, RTL, bench, flow and layouts are release 1.3's. All six configurations were therefore signed off
again under the release bars, in one ``make signoff SIGNOFF_ARGS=--release`` at commit ``58a96d9``, with the
own checks of all six beside the first wave.

.. list-table:: Run 36, started 22:47:22 and ended 01:09:19 (2 h 22 min), make exited 0
   :header-rows: 1

   * - Part
     - Time
     - Peak memory in use (machine, sampled every 10 s)
   * - Builds: every layout already built in this build folder, nothing rebuilt but the ECO's reports,
       which rerun on file dates
     - about 1 min
     - under 1 GB
   * - Wave 1: frozen block and revision C, with the own checks of all six beside them (25 min)
     - 49 min (frozen block 41 min)
     - 26.8 GB
   * - Wave 2: ECO and revision B
     - 37 min
     - 28.0 GB
   * - Wave 3: revision D and D1
     - 56 min
     - 29.1 GB

The waves took less time than in run 35 (83, 57 and 67 min) on this session's machine.

Every configuration printed ``SIGNOFF PASS`` under the release bars with its records compared (excerpts in
runs/36_release_report.txt)::

    SIGNOFF PASS seriema_voq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS seriema_voq_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS seriema_voq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS seriema_voq_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS seriema_voq_revd: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS seriema_voq_revd1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals run 35's: setup at SS +43.5, +34.7, +45.5, +45.2, +53.4 and +52.5 ps, hold at FF
+5.3, +7.0, +7.7, +6.0, +9.9 and +9.9 ps, standard-cell area 9,327.7, 9,328.2, 9,328.2, 9,467.1, 9,672.1 and
9,683.5 um2, placed cells 62,458, 62,687, 62,421, 63,820, 65,046 and 65,165 (frozen block, ECO, revisions
B, C, D and D1), power outside the register files 16.48, 18.44, 18.67 and 18.56 mW (revisions B, C, D, D1).

Own checks
----------

Every own check of the six passed, each with its failing case where it has one, as in run 35, and now with
both modes' model checks on the five hand-offs that the own checks build (ECO, revisions B, C, D and D1) and
the model check's case. The released layouts were rebuilt bit for bit: ``make check-releases`` (in the own
checks) for releases 1.0 to 1.2, and ``make check-release13``, run after the sign-off, for revision D and D1
(final DEF SHA-256 and GDS content hash equal to runs/release13_hashes.txt).

Not rerun here: the DRC draws of further seeds (runs 24, 26 and 33) and D1's metal-only layout's timing
(run 31), whose layouts and inputs are unchanged.
