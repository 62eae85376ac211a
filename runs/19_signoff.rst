Run 19: whole sign-off of the frozen block with the die-area goal
=================================================================

The lock now holds a goal on ``die_area_um2`` (at most 26,900 um2), and the
shift constraints changed (run 17). ``make signoff SIGNOFF_ARGS=--record`` at
commit ``83f887e`` started both sign-offs. The frozen block's half was
stopped: while it ran, a report target called with another thread count
rebuilt the frozen layout (the thread count is part of every stage's
settings), and its DRC found no GDS in that window::

    ERROR drc          2 of 3 items passed, 242 s
            error run: files.gds: there is no file build/flow/results/asap7/seriema_voq/base/6_final.gds

The rebuild gave a byte-identical database (the ECO's stamp of it did not
change), and ``make final`` at the default thread count restored the flow's
stamps. The frozen sign-off then ran alone,
``signoff run signoff/seriema_voq.toml -j 4 -D variant=base --record``, on the
same layout, beside the ECO's, in 50 minutes (``19_signoff_report.txt``)::

    PASS  goals        3 of 3 items passed, 0 s
    figures: ... die_area_um2=26807 ... setup_slack_ns=0.043522 hold_slack_ns=0.005336 timed_endpoints=64617 exceptions=18 excepted_endpoints=476 ...
    SIGNOFF PASS seriema_voq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of run 15 held but the excepted endpoints (24,518 to 476, run
17). The die-area goal passes at 26,807 um2. The project's own checks passed
in the ``make signoff`` above: four-state reset simulation, scan shift
through all eight chains, SLVT 5.5% of 62,458 cells, the bump model and the
floorplan check. signoff/pending is gone: its only row, on the locked planned
size, had nothing failing under it.
