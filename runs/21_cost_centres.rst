Run 21: cost centres of release 1.0, and the budget of revision B
=================================================================

Revision B re-implements the block on the updated kit and must give back
standard-cell area and power (95% of 9,328 um2, 90% of the 19.4 mW outside the
register files). Before any change we measured where both go, on release
1.0's hand-off database (the kit-update ECO, build/eco/6_final.odb) and on
sign-off's power per instance from run 20 (TT, the sustained workload). The
measurement is ``make cost-centres`` (scripts/cost_centres.tcl classes every
placed cell, scripts/power_groups.py sums sign-off's power by class); both
are seen to fail on damaged inputs (``make cost-centres-case``). The sums
equal sign-off's figures: 62,687 cells, 9,328.24 um2, 67.2219 mW, of which
47.7867 mW in the register files. ``make ingress-hold`` times the ingress data
path at SS and FF in one session each.

Area
----

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Share
   * - Scan flops (SDFHx1 to x4)
     - 11,709
     - 4,305.5
     - 46.2%
   * - Unit logic
     - 37,716
     - 3,992.8
     - 42.8%
   * - Repair buffers
     - 4,681
     - 354.4
     - 3.8%
   * - Hold cells
     - 4,822
     - 338.6
     - 3.6%
   * - Port buffers (2,376 of them delay cells)
     - 2,454
     - 144.4
     - 1.5%
   * - Clock tree, with the 20 register-file clock buffers
     - 910
     - 104.4
     - 1.1%
   * - Clock gates
     - 304
     - 84.2
     - 0.9%
   * - Tie cells
     - 91
     - 4.0
     - 0.0%

The hold cells by the end that their chain repairs: port input registers
3,071 (2,581 of them on the 1,024 ingress data registers, 198.5 um2), scan
inputs 1,717, register-file inputs 11, others 23. The 687 scan flops above x1
cost 37.5 um2 over SDFHx1. The VOQ tables hold 51% of the cell area.

Power outside the register files
--------------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
   * - Scan flops on the free clock
     - 5,923
     - 7.61
   * - Clock tree, free branches
     - 482
     - 3.98
   * - Scan flops behind clock gates
     - 5,786
     - 2.62
   * - Unit logic
     - 37,716
     - 2.50
   * - Port buffers
     - 2,454
     - 0.97
   * - Repair buffers
     - 4,681
     - 0.60
   * - Clock tree behind gates, and the gates
     - 732
     - 0.68
   * - Hold cells
     - 4,822
     - 0.47

Leakage is 0.055 mW in all (SLVT cells 69% of it), 0.3% of the power outside
the register files, so threshold voltage is worth nothing for power at the
sign-off corner.

The free clock carries 11.6 of the 19.4 mW. Of its 5,923 flops only 484 have
an enable in synthesis. The largest group without one is the VOQ entries'
counts: per entry ``len``, ``used`` and ``flight`` (20 bits, 2,560 flops in
all) load their next values every cycle, at 1.09 uW each (2.8 mW), while at
most a few of the 64 entries of a port change a count in a cycle. The head and
tail fields of the same entries sit behind gates at 0.13 to 0.2 uW a flop.

Ingress data path
-----------------

The 1,024 ingress data registers are clocked 0 to 15 ps after the registers'
mean at FF (mean +7.4 ps). Their D pins keep 16.4 to 48.4 ps of hold slack at
FF (mean 31.8 ps) behind 1 to 3 delay cells each, which is more than the
flow's 5 ps margin: the chains were sized at the clock tree and global routing,
and the repair also pads ends that already meet the margin. The same
registers drive the register files' write data, which keep at least 19.0 ps
of hold at FF because the register files are clocked 22 to 59 ps before the
mean. Clocking the ingress registers X ps earlier moves X from the write-data
pins to the D pins, so about 14 ps at FF is free before a write-data pin falls
under a 5 ps margin.

Budget
------

.. list-table::
   :header-rows: 1

   * - Cost centre
     - What it can give
     - Why
   * - Hold cells on the ingress data
     - 50 to 100 um2, 0.1 to 0.2 mW
     - pad only missed ends; clock the ingress registers up to 14 ps earlier
       (the write-data margin)
   * - Other hold cells, mostly scan inputs
     - some of 140 um2
     - pad only missed ends
   * - Repair buffers and upsized flops
     - some of 390 um2
     - synthesis at higher effort, setup margin spent down to +10 ps
   * - Count registers of the VOQ entries
     - about 2.2 to 2.5 mW, costs about 35 um2 of clock gates
     - a clock gate per entry on the count update (RTL patch)
   * - Scan flops, unit logic, port buffers
     - none
     - full scan, the function, and a buffer at every switching port
   * - Leakage (threshold voltage)
     - none
     - 0.055 mW in all at TT

The power goal (1.94 mW) has one lever that reaches it alone, the count
gates, and their area counts against the area goal. The area goal (466 um2)
has no single lever: the hold cells, the repair buffers and the upsized flops
together hold about 880 um2, of which only part can go without losing timing.
We decided to take the count gates by patch (design review B5), to pad only
missed hold ends, to clock the port input registers earlier, and to
synthesize at higher effort, each judged at placement or global route and
then on the routed layout. Estimates of removable hold cells come from the
per-register tables and need a timing run on a changed database to stand.
