Run 29: the testbench for metal revision D1
===========================================

Metal revision D1 adds ``PEAK0_CELLS`` and ``PEAK1_CELLS`` and a new
``VERSION`` (interface specification, Registers, Metal revision D1). The bench
and model select D1's function under the define ``SERIEMA_VOQ_D1``, which only
D1's design file sets. Sign-off allows twelve runs and every configuration
lists twelve, so D1's checks sit inside the existing runs, which keep their
names and plusargs (design review, fifth review, S1). Without the define every
run's stimulus and checks are as released. The same work mends the race at
coincident clock edges, closes the bench gaps that a test can close and
settles the 64-grant fairness bound.

D1's checks
-----------

The model predicts ``PEAKp_CELLS`` in every state it holds. The specification
fixes the occupancy of an edge only as closely as it fixes ``FREEp_SLOTS``, so
the model carries the peak as a range, folded two edges late, and a write
loads the range of its own edge. Every PEAK read is judged against it. The
range is one value wherever the buffer has been still around its peak, and
there the tests also expect an exact value: 0 after reset and after a core
reset, 128 with the buffer full, the occupancy after a write of any data (all
ones, 0x55, 0, 128, random), 45 after cells taken during a bus reset, and a
write whose data phase falls while a cell arrives at every edge. tb/README
lists them by run. In the twelve runs with sign-off's seeds the model judged
66 PEAK reads, 49 of them against a range of one value and the rest against
ranges a few cells wide, read under traffic.

D1's runs take 58,500 core edges in all against release 1.2's 46,000, most of
the difference in ``tie_resets`` (17,000 edges, with a watchdog of 24,000
there). Sign-off timed the twelve runs at 9.9 s of simulation against
revision D's 6.7 s.

Race at coincident edges
------------------------

At 1.000 ns ``hclk`` and ``clk_core`` edges coincide with seeds 4 to 6, and
the simulator noted a race on the falling-edge block (release 1.2's open item,
run 25)::

    known fault 855: tb/seriema_voq_tb.sv:492: a clocked block stores by = what logic hands on to a block on the same edge

The core cycle and the bus cycle ran in two processes, so where both clocks
fell in one time step the simulator chose which ran first, and test threads
woken by one could act before the other cycle ran. One process now serves
both falling edges. Each clock's generator records when it will fall, and
whichever edge the simulator takes first runs both cycles, the core's first,
before the test threads wake. The inputs go by nonblocking assignment,
because a clock gate's latch opens on the same falling edge. The build no
longer notes the fault.

The stimulus did not change. Against release 1.2's bench, built from the same
commit beside it:

.. list-table::
   :header-rows: 1

   * - Comparison
     - Runs
     - Logs the same line for line
   * - release 1.2's bench, revision B's RTL, 1.111 ns, seeds 1 to 12
     - 144
     - 144
   * - release 1.2's bench, revision B's RTL, 1.000 ns, seeds 1 to 8
     - 96
     - 96
   * - run 25's ``make bench-seeds`` logs, both RTL sets, 1.000 ns, seeds 1 to 6
     - 144
     - 144

Two more ways a run depended on the simulator
---------------------------------------------

Sign-off's logs of ``registers``, ``extremes`` and ``tie_classes`` differed
from the project's simulator's, release 1.0's own sign-off logs too. Minimal
cases showed two causes:

- A call with two random draws among its arguments. The project's simulator
  evaluates them left to right and Verilator right to left (the counter reads
  of ``workload`` and ``registers``, and the cell loops of ``sparse_feed`` and
  ``registers``).
- A draw inside a replication (the idle data of the core cycle). Verilator
  evaluates it in the branch not taken as well, so its core generator ran
  ahead and the column codes of ``workload``, ``extremes`` and ``tie_classes``
  differed.

Each draw is now a statement of its own, in the order that the project's
simulator took, so its stimulus is unchanged (the logs above) and sign-off's
now equals it. After the change every run of all six configurations printed
the same lines in sign-off as in the project's simulator (72 of 72).

Verilator also lost the first of two compare-and-update statements in one
loop body in the model's new occupancy range, so every PEAK read failed in
D1's first sign-off run::

    PEAK0_CELLS read 48, expected 48 to 0 over core edges 16938 to 16959

A 60-line case shows the same, and passes with the simulator's lifetime
optimisation or all optimisation turned off. Each bound now has a loop of its
own. The released model's counter check has the same shape and works in the
full build, so we left it.

Bench gaps
----------

Hand-made mutants ran on copies of the RTL in the scratch folder, with the
bench without the define on revision B's RTL ("released") and with it on D1's:

.. list-table::
   :header-rows: 1

   * - Gap
     - Released bench
     - D1's bench
   * - Reset bits 0 to 62 of the 16 class masks of both ports that decided a
       first tie
     - 960 of 2016
     - 2016 of 2016 (42 planned rounds)
   * - Reset bit of a class mask at 0, seven drawn (six of them among the bits
       the released rounds miss, three of VOQs 60 to 62)
     - 1 of 7 caught
     - 7 of 7 caught, by ``tie_resets``
   * - Leaf 0's same-class term with one level bit of the last grant's class
       inverted, 2 ports by 4 bits
     - 4 of 8 caught (levels 0 and 1 survive on both ports)
     - 8 of 8 caught, by ``tie_resets``
   * - Sign-off's mutant of a head clock-gate's reset term
     - survives
     - survives, cannot show at the ports

Bit j of a class mask decides a first tie only where VOQ j is the lower of a
tied pair, so one core reset shows one bit of each class of each port. The
planned rounds take the layout of column levels that opens most bits, and
while one of VOQs 60 to 62 is open the columns 60 to 63 share one level, the
only way those VOQs get a partner above them. Bit 0 of the round-robin
register is 0 after every grant, so the surviving arbiter mutants show only
where VOQ 0 meets a class mask still at its reset value: at the first grant in
the class after a reset and at the one right after it. D1's last core reset
steps VOQ 0 and one other VOQ of each port through the four column levels.

The head clock-gate's reset term (102 in release 1.0's sign-off, 107 in
revisions B and C) cannot show at the ports. The count gate keeps its reset
term, so a core reset empties every VOQ. A head word is read only for a
grant, a grant needs a cell, and an enqueue into an empty VOQ writes the head
fields first.

Eleven of twelve hand-made mutants of D1's PEAK logic (data loaded on a
write, write ignored, no reset, the other port's occupancy, read bit 7 lost,
minimum in place of maximum, no maximum, a write to PEAK0 restarting both,
PEAK0 decoded at 0x054, release 1.2's VERSION, any write restarting) were
caught, each by one to eleven runs. The twelfth survives: a restart from 0 in
place of the occupancy. It differs from the specification only at the write's own edge,
which the bench knows only to lie in the data phase, and its value is the
specification's for the next edge of that phase, so no test at the ports
tells them apart.

The fairness bound
------------------

The thresholds are shared by all VOQs, and a VOQ's queue code only gains bits
as its length grows, whatever their order. At one setting the codes in use
form a chain with one code for each count of bits set, so VOQs of one class
have one weight. While a VOQ stays valid at the largest weight every grant is
made at that weight, in its class, and the class's mask moves only with
those grants, whose winners climb above the last, wrap once and climb to it.
The bound of 64 grants therefore holds in any order of the thresholds, and
across threshold writes when grants in the class are counted. No case breaks
it. The specification (Arbitration) now says so, and the model's tie check,
which runs in every run, already counted this way.

D1's ``tie_classes`` checks it at the egress with the thresholds out of order
(200, 1, 100): two cells in each of the 64 VOQs of both ports, one class,
and halfway, with grants held, thresholds 1, 200, 100, another weight of the
same class. The second cell of every VOQ left exactly 64 cells after its
first, the bound itself, in all six seeds.

Sign-off and seeds
------------------

``signoff run signoff/CFG.toml --only design,bench -j 4 --out
build/tb_work/final_CFG`` on the final files, every run with throughput 100%
and idle latency 5 cycles:

.. list-table::
   :header-rows: 1

   * - Configuration
     - design
     - bench runs passing
     - Simulation (s)
   * - seriema_voq
     - pass
     - 12 of 12
     - 4.7
   * - seriema_voq_eco
     - pass
     - 12 of 12
     - 5.2
   * - seriema_voq_revb
     - pass
     - 12 of 12
     - 6.2
   * - seriema_voq_revc
     - pass
     - 12 of 12
     - 5.6
   * - seriema_voq_revd
     - pass
     - 12 of 12
     - 6.7
   * - seriema_voq_revd1
     - pass
     - 12 of 12
     - 9.9

``make bench-seeds BENCH_SET=revd1`` (D1's RTL copy, bench with D1's define,
1.000 ns, seeds 1 to 6) printed ``72 passed, 0 failed``, throughput 100% and
idle latency 5 cycles at every seed. ``make bench-seeds`` (release 1.0's and
revision B's RTL) printed ``144 passed, 0 failed``. ``make bench-seeds-case
BENCH_SET=revd1`` judges D1's bench on release 1.0's RTL as failing::

    release  registers        1   1.000 FAIL  ...  read of 0x000 gave 00010000, expected 00010001;
    release  sparse_feed      1   1.000 FAIL  ...  0x050 reads 00000000, 00000080 expected
    bench-seeds-case PASS: D1's bench failed on release 1.0's RTL and passed on D1's

Coverage and mutants on D1's RTL, ``signoff run signoff/seriema_voq_revd1.toml
--only coverage,mutants -j 4 --out build/tb_work/final_revd1_cm``, 555 s::

    PASS  coverage     3 of 3 items passed, 336 s
       lines pass 100 % (at least 90), 364 of 364 covered
       branches pass 100 % (at least 90), 139 of 139 covered
    PASS  mutants      2 of 2 items passed, 551 s
       all pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
       control pass 95 % (at least 70), 19 of 20 caught (5 others proved equivalent)

No line or branch is uncovered, the PEAK registers' included. The one
survivor is 107, the head clock-gate's reset term, as in revisions B and C.
The five proved equivalent are the AHB slave's held-phase test and the count
gates' enables, as in revision C. The draw put no mutant in the PEAK logic,
which the hand-made mutants above cover.

A second draw (``--only mutants --seed 2``, 430 s) also passed, 26 of 30
(86.7%) and 19 of 20 (95%), and put one mutant in the PEAK logic (the PEAK1
decode inverted in the write strobe), caught by ``back_to_back``. Its five
survivors:

- 96, the tail clock-gate's reset term of one VOQ entry. Like the head's, it
  cannot show at the ports, since the first enqueue into an empty VOQ writes
  the tail pointer before any use.
- 16, the reset value of one bit of the column-code register, and 27, the
  reset term of the AHB slave's address capture. Both hold only until the
  first edge after the reset, before any cell or access can use them, so we
  expect neither to show at the ports, though neither was proved.
- 8 and 29, one entry's weight bits: bit a0 of VOQ 30 of port 1 forced to 0,
  as if its column were full, and length bit 4 lost in a queue compare of VOQ
  62 of port 1. Each needs that one VOQ in a tie or near-tie decided by that
  bit, which the random traffic does not reach. A test for every weight bit of
  every entry would take a sweep of its own, so they stay open.

Not run or left open
--------------------

- Sign-off refuses ``--release`` with ``--only`` ("a release runs every
  check: drop --only"), so coverage and mutants ran without it, against the
  same bars (90% of lines and branches, 85% of 30 mutants, 70% of 20 more in
  control logic). The release run of every check judges the release bars.
- The gate-level runs were not run.
- The hand-made mutants are copies in the scratch folder and are not
  committed. Sign-off draws its own.
