Run 22: revision B's trial layouts
==================================

Each idea of the budget (run 21) was built to the routed layout as a trial
variant of revision B (``make final VARIANT=revb_tN``, four threads, same RTL
and settings but the one named), judged on the flow's own timing at the
finish, the standard-cell area of the final DEF (taps and fill aside), the
drop-in clock check (``make check-clock-arrival``) and, for the last ones,
sign-off's slack and power groups run alone on the trial
(``signoff run --only slack`` and ``--only power``, each with its own
``--out``). A whole trial takes four to six minutes, so ideas were judged on
the routed layout rather than at placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the row above it
     - Cells
     - Area (um2)
     - Hold cells
     - Flow setup (ps)
   * - release 1.0 (hand-off)
     - the kit-update ECO of the frozen block
     - 62,687
     - 9,328.2
     - 4,822
     - 21.0
   * - 1
     - native on the updated kit, release 1.0's settings
     - 61,178
     - 9,240.0
     - 5,088
     - 42.0
   * - 2
     - repair pads only missed hold ends
     - 59,085
     - 9,118.7
     - 2,995
     - 39.7
   * - 5
     - synthesis at high effort
     - 59,383
     - 9,074.3
     - 2,886
     - 33.6
   * - 9
     - synthesis at high effort with a free period (trade-off 0.3)
     - 59,376
     - 9,194.3
     - 2,569
     - 42.2
   * - 12
     - trial 5 with the count clock gates and the clock latency trim
     - 60,944
     - 9,228.1
     - 3,552
     - 19.3
   * - 13
     - port input registers clocked 12 ps before the mean
     - 61,565
     - 9,332.5
     - 3,309
     - 86.7
   * - 14
     - trial 12 with a setup margin of 0 instead of 10 ps
     - 60,748
     - 9,228.5
     - 3,570
     - 19.6
   * - 16
     - trial 12 with a hold margin of 9 ps
     - 61,728
     - 9,273.3
     - 4,236
     - 18.2
   * - 15
     - trial 12 with a hold margin of 12 ps (and setup margin 0)
     - 62,258
     - 9,317.5
     - 5,053
     - 32.0

Hold repair
-----------

Trial 1, the block rebuilt on the updated kit with release 1.0's settings,
already gave 88 um2 back, since the ECO's replacement cells and repair
(2,150 cells named by its remap) are gone. The default hold repair pads every
end below its margin and some that meet it. Trial 2 pads only the ends that
miss (``-hold_missed_only``): 2,093 fewer hold cells, 122 um2.

Synthesis
---------

High effort (trial 5) gave 44 um2 at the routed layout for the same
synthesized area. Synthesis for area (``-goal area``) built the same netlist
as the default, because it keeps the balanced build where that is smaller, and
a free period weighted to area (trial 9) gave a larger netlist (13,120 against
12,868 um2 with the register files) and 120 um2 more after layout.

Clock latency
-------------

The tree built anew on revision B's placement missed release 1.0's mean
arrival by up to +55 ps at SS on clk_core (trials 1, 2) and by -64 to +32 ps
on hclk, whose 78 registers take two or three tree levels depending on where
they land::

    arrival: FAIL clk_core SS mean 432.8 ps, reference 378.2 ps, off +54.6 ps (at most 10)
    arrival: FAIL hclk SS mean 161.2 ps, reference 135.7 ps, off +25.5 ps (at most 10)

Sharper slew or smaller clusters (trials 6 to 8: ``-max_slew 45``, or at
most 22 or 16 sinks a cluster) left clk_core at -11 to +17 ps at SS and hclk
7 to 32 ps late, and cost up to 100 um2 of tree buffers.
The placement estimate reads 26 to 35 ps later than extraction at SS, varying
with the tree, so the flow cannot aim the latency before routing. We therefore
keep the tree's options as release 1.0's and correct the latency on the routed
layout: revb/latency.tcl extracts with the updated kit's rules, times each
corner from its own SPEF (the same figures as the drop-in check to 0.1 ps),
and changes the threshold voltage of one cell of the delay chain or one whole
tree level at a time, keeping the change that brings the worse corner nearest
its target. (The first version could change any level; run 23 found the
skew that this made, and the tuner now keeps to the trunk.) Trial 12 before
and after::

    clk_core routed   SS  +10.2 ps  FF   +5.3 ps
    clk_core 1 cells to L   SS   -0.9 ps  FF   +1.5 ps
    hclk     routed   SS  +22.6 ps  FF  +15.6 ps
    hclk     1 cells to SL  SS   +0.5 ps  FF   +7.7 ps
    hclk     9 cells to L   SS   -5.7 ps  FF   +5.5 ps

Every later trial lands within 2.1 ps of release 1.0's figures at both
corners on both clocks. The delay chain after the port (revb/cts_post.tcl) is
put in only when the estimate shows a clock early by more than the offsets
allow; no trial after trial 10 needed one.

Count clock gates
-----------------

The patch puts the VOQ entries' counts behind 128 clock gates. On sign-off's
power run of trial 12 (TT, the workload) the power outside the register files
fell from 19.44 to 16.44 mW::

    figures: power_mw=64.184   (macro_power_mw 47.742, clock 4.321, sequential 7.576, combinational 4.545)

It costs area: 35 um2 of clock gates, 46 um2 of tree buffers under them, 40 um2
of scan hold cells between gated and free neighbours in the chains, and 65 um2
of repair buffers on the gates' enables (trial 12 against trial 5).

Port input registers
--------------------

Trial 13 fed the leaves that clock port input registers, or a new buffer for
those registers beside their leaf, from an earlier net, aimed 12 ps before the
mean: 26 leaves retapped and 45 split. It saved 243 hold cells (22 um2) but
repair added 257 buffers and 560 cells of logic, 104 um2 more in all. The
hook was taken out again.

Repair margins
--------------

A setup margin of 0 (trial 14) changed nothing, since repair works on ends
that miss by the flow's timer, which reads 17 ps under sign-off. With the
default hold margin of 5 ps, sign-off's hold on trial 12 missed by 0.5 ps at
SS (a scan path from a free flop to a gated count flop) and kept 0.5 ps at FF.
Sign-off reads hold about 4.5 ps below the flow's timer. A margin of 12 ps
(trial 15) gave sign-off's hold +12.2 ps at SS and +7.5 ps at FF, for 1,483
more hold cells (89 um2). Revision B keeps 12 ps.

Outcome
-------

The power goal is met by the count gates. The area goal (8,862 um2) is not:
the best layout without the gates (trial 5) is 9,074 um2 and with them and the
hold margin 9,318 um2, 0.1% under release 1.0. Scan flops (4,272 um2) and unit
logic (about 3,950 um2) are 89% of the area and neither can give more without
cutting function; what repair and hold add depends on the flow's timer, which
is pessimistic by 17 ps of setup against sign-off and optimistic by 4.5 ps of
hold. Not tried: a repair that trusts sign-off's parasitics, and re-mapping the
inverters that every scan flop needs on its QN output (about 10,900 cells,
520 um2), which synthesis keeps because registers keep their polarity.
