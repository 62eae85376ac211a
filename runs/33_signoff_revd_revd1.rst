Runs 33 and 34: revisions D and D1 signed off
=============================================

Both configurations were signed off with ``--record`` after the testbench of
run 29 landed, each on its own without the release bars: revision D at commit
``61ae537`` (run 33, 70 minutes) and D1's fallback layout at commit
``ae08e5c`` (run 34, 74 minutes), side by side. Each printed ``SIGNOFF PASS``
with 29 checks passed and wrote its figures to runs/signoff.csv::

    SIGNOFF PASS seriema_voq_revd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS seriema_voq_revd1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision D (run 33)
     - D1 (run 34)
   * - Setup, worst at SS
     - +53.4 ps
     - +52.5 ps
   * - Hold at FF, func / shift
     - +9.9 / +9.9 ps
     - +9.9 / +9.9 ps
   * - Shift-mode setup at SS
     - +3.16 ns
     - +3.16 ns
   * - Port window, clk_core
     - 44.1 ps (shift), 39.3 ps (func)
     - 44.0 ps (shift)
   * - Power outside the register files, TT
     - 18.67 mW
     - 18.56 mW
   * - IR drop
     - 1.44%
     - 1.44%
   * - Cell area
     - 9,672.1 um2
     - 9,683.5 um2 (100.1% of revision D)
   * - Placed cells
     - 65,046
     - 65,165 (100.2%)
   * - Synthesized cells
     - 50,536
     - 50,472
   * - Frozen against
     - release 1.0's die and pins
     - revision D's ports, pins, pin order and outline; 119 cells added, none
       moved or removed

D1's power outside the register files reads 0.11 mW under revision D's
although it adds 119 cells. Sign-off simulates each configuration's own
workload run for its activity, and D1's bench differs under its define; the
difference was not traced further. Both lie under the 19.4 mW goal.

Sign-off's DRC with four further draws of windows on each layout, each with
its own ``--out`` (``--only drc --seed N``):

::

    configuration  seed   result                          windows read
    revision D     (run)  PASS  drc  3 of 3 items passed  56 of 280
    revision D     31     PASS  drc  3 of 3 items passed  56 of 280
    revision D     32     PASS  drc  3 of 3 items passed  55 of 280
    revision D     33     PASS  drc  3 of 3 items passed  56 of 280
    revision D     34     PASS  drc  3 of 3 items passed  56 of 280
    drc windows: together 155 of 280 (55%)
    D1             (run)  PASS  drc  3 of 3 items passed  56 of 280
    D1             41     PASS  drc  3 of 3 items passed  55 of 280
    D1             42     PASS  drc  3 of 3 items passed  56 of 280
    D1             43     PASS  drc  3 of 3 items passed  56 of 280
    D1             44     PASS  drc  3 of 3 items passed  55 of 280
    drc windows: together 150 of 280 (54%)

As before, the counts are lower bounds (scripts/drc_windows.py), and the
other windows were not checked by sign-off's DRC.

Own checks
----------

``make VARIANT=revd own-checks revd-checks`` and ``make VARIANT=revd1
own-checks revd1-checks`` passed, every failing case failing as it must. D1's
took 12 minutes 44 seconds; its clock arrival on sign-off's extraction is
384.7 / 222.0 ps (clk_core) and 133.2 / 76.7 ps (hclk) at SS / FF, within 4.6
ps of release 1.0's. The first D1 run of them showed ``FILL_CELLS`` empty under
``VARIANT=revd1``, which changed the stamp of the kit-update ECO's routing and
made it route again without fill (DPL-0050); ``FILL_CELLS`` is now set for
every variant, and release 1.0 rebuilt the same as released. D1's fallback
layout, rebuilt after the fix, has the same DEF and netlist (SHA-256) and the
same GDS content as the layout signed off in run 34.
