Run 20: release sign-off of the frozen block and the ECO
========================================================

``make signoff SIGNOFF_ARGS=--release`` at commit ``9807e1d`` (build left from
runs 18 and 19; no stage's inputs had changed, so nothing was rebuilt) ran
both configurations side by side under the release bars, which allow nothing
open, and compared their figures with runs/signoff.csv. It took 71 minutes.
Full check lines are in ``20_release_report.txt``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS seriema_voq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS seriema_voq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals runs 18 and 19: setup +43.5 ps and +34.7 ps, hold
+5.3 ps and +7.0 ps, port registers 25.7 ps from the mean clock arrival in
both, IR drop 1.34% and 1.35%, die 26,807 um2, unmoved share 99.63%. Mutants
score 100% in the whole group and 95% in the control group in both (survivor
102, tb/README).

Both sets of the project's own checks passed in the same run: reset
simulation, scan shift through all eight chains of both netlists, SLVT 5.5%
and 5.6%, the bump model, the floorplan check, the kit's QA and its eleven
faults, no barred instance (and 227 on the frozen DEF, where the check must
fail), the unmoved share (and its failing case), and the ECO netlist proved
equal to the frozen one (``EQUIVALENT (mode strict)``). ``make`` exited 0.

This run makes Release 1.0.
