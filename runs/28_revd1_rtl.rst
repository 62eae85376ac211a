Run 28: D1's RTL and its proof against release 1.0
==================================================

D1 adds ``PEAK0_CELLS`` and ``PEAK1_CELLS`` and a new ``VERSION`` value, as
the interface specification gives them (Registers, Metal revision D1). The
change is one patch on the register block, ``revd1/core_regs_peak.patch``,
applied after revision B's patches to a copy of the release RTL
(``make revd1-rtl``, into ``build/revd1/rtl``). Every other file of the copy
equals revision D's RTL.

The patch
---------

Each port gets an 8-bit register that resets with the rest of the core
registers. At every ``clk_core`` edge it loads ``128 - stat_free_slots[p]``
when that exceeds its value, or when the edge takes a write to its own
offset, whatever the written data. The read mux returns the register as it
stood before the sampling edge, as for the counters. ``VERSION`` reads
0x0001_0001.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 and revisions B to D
     - D1
   * - ``VERSION`` (0x000)
     - 0x0001_0000
     - 0x0001_0001
   * - 0x050, 0x070
     - read as zero, writes ignored
     - ``PEAK0_CELLS``, ``PEAK1_CELLS``
   * - Register block alone, free synthesis (RVT SS, no timing, an estimate)
     - 1,164 cells, 280 registers, 147.2 um2
     - 1,284 cells, 296 registers, 159.6 um2
   * - Whole design synthesized for the proof
     - 11,709 registers (revision B)
     - 11,725 registers

The patch therefore costs 16 flops and about 104 gates in a free mapping,
within the patch of about 16 flops and 150 gates that the plan's review
sized the spare pool for. A mapping onto the spare
types alone will need more gates, and that count belongs to D1's own
synthesis.

The proof
---------

The equivalence checker holds an input only at a constant value, so it
cannot take the assumption that the held address is none of 0x000, 0x050
and 0x070. The proof is therefore split in three parts, each register by
register, which together give D1's RTL against release 1.0's RTL with only
the PEAK registers unpaired (``make revd1-rtl-proof``).

.. list-table::
   :header-rows: 1

   * - Part
     - Tool
     - Claim
     - Result
   * - outside
     - the equivalence checker, on the words and netlists that synthesis
       writes with the register block kept as a black box
     - every register outside the register block, with revision B's count
       gates standing for enables, and the block's input pins
     - equal: 21 boxes, 2,985 box pins and 1,096 outputs compared
   * - registers
     - Yosys 0.69 (``equiv_make``, ``equiv_simple``), ``revd1/regs_proof.tcl``
     - every register and output of the register block but the read-data
       register, with no assumption
     - equal: 15 registers paired by name, ``peak_cells`` unpaired, 270 of
       270 cells proved
   * - read_data
     - Yosys, with ``revd1/held_address.sv`` bound into both blocks as an
       assumption on ``bridge_addr``
     - the same and the read-data register ``bridge_rdata``, whenever the
       held address is none of 0x000, 0x050 and 0x070
     - equal: 344 of 344 cells proved

The held address at the register block's port is the AHB slave's
``bridge_addr`` register, so the assumption is on that register. Outside
the register block all paths into it end at its pins, and every output of
the block is a register, so the three parts cover every register of the
design. Each Yosys part first checks that every release register has a
partner by name, and that the candidate's only registers without one are
those named in ``REVD1_UNPAIRED``.

.. code-block:: text

   $ make revd1-rtl-proof
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, ... boxes, compared at their pins alone: 21
   regs_proof: 15 registers paired, unpaired in the candidate: peak_cells
     Of those cells 270 are proven and 0 are unproven.
   regs_proof: 15 registers paired, unpaired in the candidate: peak_cells
     Of those cells 344 are proven and 0 are unproven.
   revd1 proof PASS: D1's RTL equals release 1.0's register by register but for the PEAK registers, ...

``make revd1-rtl-proof-case`` runs the same proof on a copy with
``tests/cases/revd1_peak0_at_04c.patch`` on top, which decodes ``PEAK0_CELLS``
at 0x04C and ORs it into the ``FREE0_SLOTS`` read. The outside and register
parts stay equal, and the read-data part ends with a difference, as it must:

.. code-block:: text

     Of those cells 336 are proven and 8 are unproven.
   ERROR: Found 8 unproven $equiv cells in 'equiv_status -assert'.
   verdict: different (exit 1)
   revd1 proof case peak0_at_04c PASS: the read data differs from release 1.0's

Two further copies were tried by hand and both were told apart: one that
also writes ``CREDIT_DEPTH`` at 0x070 (register part, 6 cells unproved) and
one with the two ports' free counts swapped at the register block
(outside part, a difference at ``u_regs.stat_free_slots``). Both proofs take
under 20 seconds once synthesis has run.

Simulation
----------

A directed bench of the register block alone (scratch, not part of the
project) drives the bridge handshake and a free count that moves by at most
one per edge, and predicts every read from the specification's rule. Over
four seeds it checked 310 to 323 reads each with no error, among them 24 to
34 PEAK reads of 128 with one port's buffer held full, about 60 writes that
restarted a peak below its old value, reads of ``VERSION`` and of both
``FREEp_SLOTS``, and the PEAK registers after a core reset. A copy whose
write does not restart the peak failed with 72 errors, and one whose read
includes the occupancy at the sampling edge failed with 12.

Not covered
-----------

- The proof leaves out what D1 adds: the PEAK registers' function, their
  write decode and the ``VERSION`` value. A copy that restarts ``PEAK0_CELLS``
  on a write to 0x04C but reads it correctly passes all three parts (270 and
  344 cells proved), and only the directed bench caught it (36 errors).
  These are left to the testbench's D1 checks.
- The directed bench ran at the register block, not through the AHB slave,
  and with the free count driven by the bench, not by traffic.
- The cost figures come from a free synthesis of the register block, not
  from a mapping onto the spare cells.
