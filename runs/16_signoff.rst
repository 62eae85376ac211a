Run 16: whole sign-off with the extended testbench
===================================================

Run 15 read a testbench that was being extended during the run. This run
signs off the same layout again through ``make signoff`` at commit
``dd6cba7``, with the testbench of ``0688a3a`` (twelve bench runs, among them
``tie_classes`` with ties in every weight class and the new ``tie_resets``)
and without ``--record``, so that the record check compares the figures with
run 15's. The flow did not rerun, since no stage's inputs had changed. Nothing
else ran on the machine. It took 85 minutes.

Result
------

::

    PASS  mutants      2 of 2 items passed, 2413 s
            note: survivor 102 (control): rtl/voq_entry.sv:83: ... u_head_gate.en
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS seriema_voq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of run 15 held: setup +43.5 ps (func, SS), hold +5.3 ps (FF),
IR drop 1.34%, power 67.0 mW, port registers 25.7 ps from the mean clock
arrival. The mutants now score 100% in the whole group (run 15: 96.7%, with
survivors 18, 19 and 24 in the arbiter's class logic), and 95% in the control
group, where the known survivor 102 remains (tb/README, Known gaps). Line and
branch coverage are 100%.

The project's own checks passed on the same build: the four-state reset
simulation, scan shift through all eight chains, SLVT 5.5% of 62,458 cells,
the bump model and the floorplan check. The check lines are in
``16_signoff_report.txt``.
