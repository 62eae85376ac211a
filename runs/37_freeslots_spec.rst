Run 37: the free-slot count's timing in the interface specification, and sign-off again
=========================================================================================

Simulation at the ports of D1's RTL (``NUM_THRESH`` 3 with ``FLIGHT_CYCLES`` 16, and ``NUM_THRESH`` 8
with ``FLIGHT_CYCLES`` 63), with one cell accepted and one sent at every edge and the crossbar sampling
each cell five or more edges after its accept, read ``FREEp_SLOTS`` 125 and ``PEAKp_CELLS`` 3 on both
ports. The interface specification's Ingress rule ("a slot is taken when a cell is accepted"), read with
the Registers section's sampling rule, gave at most 124 and at least 4. The free list
(rtl/voq_free_list.sv) counts an accept from the accept flag registered at the accepting edge, so that no
adder follows the ingress valid port (run 8); the count therefore moves one edge after the accepting edge.
The slot bitmap, ``ingp_ready`` and the release count are as the section says, and ``PEAKp_CELLS`` follows
``FREEp_SLOTS`` by its definition.

Commit ``4a545e0`` adds one sentence to the interface specification, Ingress: "``FREEp_SLOTS`` counts a
slot as taken from the edge after the accepting edge." No RTL, bench, model, constraint, flow or layout
changed. The bench's model already takes each counter read as a range over the edges around its sampling
edge (``COUNTER_LAG``), so its checks were not tightened to the sentence.

Sign-off again
--------------

Sign-off reads the interface specification as the design's specification (``spec`` in each design file),
so all six configurations were signed off again under the release bars, as in run 36. The build folder was
empty at the start of the session: the six layouts were first rebuilt from the committed flow at commit
``4a545e0`` (16 min, one after another, eight threads each), then one ``make signoff
SIGNOFF_ARGS=--release`` ran at the same commit with the own checks of all six beside the first wave.

.. list-table:: Run 37, started 02:25:28 and ended 05:13:56 (2 h 48 min), make exited 0
   :header-rows: 1

   * - Part
     - Time
     - Peak memory in use (machine, sampled every 10 s)
   * - Builds: every layout already built in this build folder
     - under 1 min
     - under 1 GB
   * - Wave 1: frozen block and revision C, with the own checks of all six beside them (36 min)
     - 56 min (frozen block 41 min)
     - 28.3 GB
   * - Wave 2: ECO and revision B
     - 46 min
     - 28.3 GB
   * - Wave 3: revision D and D1
     - 65 min
     - 30.9 GB

Every configuration printed ``SIGNOFF PASS`` under the release bars with its records compared (excerpts in
runs/37_release_report.txt)::

    SIGNOFF PASS seriema_voq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS seriema_voq_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS seriema_voq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS seriema_voq_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS seriema_voq_revd: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS seriema_voq_revd1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals runs 35's and 36's: setup at SS +43.5, +34.7, +45.5, +45.2, +53.4 and +52.5 ps, hold at
FF +5.3, +7.0, +7.7, +6.0, +9.9 and +9.9 ps, standard-cell area 9,327.7, 9,328.2, 9,328.2, 9,467.1,
9,672.1 and 9,683.5 um2 (frozen block, ECO, revisions B, C, D and D1), power outside the register files
16.48, 18.44, 18.67 and 18.56 mW (revisions B, C, D and D1).

Own checks
----------

Every own check of the six passed, each with its failing case where it has one, as in run 36 (the lines
that read FAIL in the excerpt are those cases, each followed by the line that says it failed as it must).
``make check-releases``, in the own checks, rebuilt releases 1.0 to 1.2 bit for bit, and ``make
check-release13``, run after the sign-off, found revision D's and D1's final DEFs and GDS content equal to
runs/release13_hashes.txt. The hand-off views are run 36's: the specification's hand-off table did not
change and no database changed, so no view was rebuilt.

Not rerun here: the DRC draws of further seeds (runs 24, 26 and 33), D1's metal-only layout's timing
(run 31), and the frozen block's hand-off (built and checked by hand in run 36), whose layouts and inputs
are unchanged.
