Seriema-VOQ interface specification
===================================

Seriema-VOQ (top module ``seriema_voq``) holds two independent input ports of a
64-port buffered-crossbar switch. Each port accepts one 64-byte cell per
``clk_core`` cycle from the link layer, keeps it in a 128-cell buffer linked into
one of 64 virtual output queues (VOQs), and sends one cell per cycle to the
crossbar, picked by a 64-way max-weight arbiter. An AHB-Lite slave on ``hclk``
sets thresholds and the credit depth and reads counters. Everything seen at the
ports and in the registers is defined here, to the cycle where the bench needs
it. The implementation plan derives sizes, budgets and the floorplan.

In this document ``p`` is the port number, 0 or 1, and ``T`` is the parameter
``NUM_THRESH``.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Range
     - Meaning
   * - ``NUM_THRESH``
     - 3
     - 3 to 8
     - queue-length thresholds per VOQ; the weight has ``T + 3`` bits
   * - ``FLIGHT_CYCLES``
     - 16
     - 8 to 63
     - cycles for which a granted cell counts as in flight to its column

Ports
-----

All data ports are synchronous to ``clk_core`` unless stated. Reset values hold
while the domain is in reset, except that ``hreadyout`` is low in the data
phase of an address phase held through the release of ``hresetn`` (see
``hresetn`` alone).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     -
     - core clock, 900 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     -
     - AHB clock, 225 MHz, asynchronous to ``clk_core``
   * - ``hresetn``
     - in
     - 1
     - async
     -
     - AHB reset, active low
   * - ``ingp_valid``
     - in
     - 1
     - core
     -
     - a cell is offered
   * - ``ingp_data``
     - in
     - 512
     - core
     -
     - cell payload
   * - ``ingp_dest``
     - in
     - 6
     - core
     -
     - destination column, which is the VOQ index
   * - ``ingp_len``
     - in
     - 6
     - core
     -
     - valid bytes minus one
   * - ``ingp_last``
     - in
     - 1
     - core
     -
     - last cell of a packet
   * - ``ingp_ready``
     - out
     - 1
     - core
     - 0
     - the port accepts a cell at the next edge
   * - ``egrp_valid``
     - out
     - 1
     - core
     - 0
     - a cell is sent to the crossbar in this cycle
   * - ``egrp_data``
     - out
     - 512
     - core
     - unspecified
     - cell payload
   * - ``egrp_dest``
     - out
     - 6
     - core
     - unspecified
     - destination column
   * - ``egrp_len``
     - out
     - 6
     - core
     - unspecified
     - as received
   * - ``egrp_last``
     - out
     - 1
     - core
     - unspecified
     - as received
   * - ``crdp_return``
     - in
     - 64
     - core
     -
     - bit j returns one credit of column j
   * - ``col_code``
     - in
     - 128
     - core
     -
     - bits [2j+1:2j] give the occupancy level of column j, shared by both ports
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     -
     - AHB-Lite slave inputs
   * - ``hrdata``
     - out
     - 32
     - hclk
     - 0
     - read data
   * - ``hreadyout``
     - out
     - 1
     - hclk
     - 1
     - transfer done
   * - ``hresp``
     - out
     - 1
     - hclk
     - 0
     - ERROR response
   * - ``scan_en``
     - in
     - 1
     -
     -
     - scan shift enable; held at 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     -
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - 0 in the RTL
     - scan chain outputs; the chains are stitched in the layout

The egress bus has no ready. The crossbar takes the cell in every cycle in which
``egrp_valid`` is high, and the credit scheme keeps its crosspoint buffers from
overflowing. ``egrp_data``, ``egrp_dest``, ``egrp_len`` and ``egrp_last`` are
only meaningful while ``egrp_valid`` is high.

The block never inspects ``ingp_data``, ``ingp_len`` or ``ingp_last``. Every
accepted cell leaves exactly once, with its payload, length and last flag
unchanged and ``egrp_dest`` equal to its ``ingp_dest``.

Scan chains
~~~~~~~~~~~

``scan_in[k]`` feeds chain k and chain k ends at ``scan_out[k]``. Chains 0 to 6
hold ``clk_core`` flops and chain 7 holds ``hclk`` flops. Every chain shifts on
the rising edge of its clock while ``scan_en`` is 1. ASAP7 scan flops have an
inverting output, so a chain may invert the shifted data. The implementation plan (Test) gives
each chain's length and polarity.

Timing at the ports
-------------------

Cycles are counted by ``clk_core`` rising edges. "At edge n" means the value
registered at that edge. Input delays and output delays are those of the
specification, derived in the implementation plan (Timing budgets).

Ingress
~~~~~~~

A cell is accepted at edge n when ``ingp_valid`` and ``ingp_ready`` are both
high before edge n. ``ingp_ready`` comes from flip-flops, so it never depends on
``ingp_valid`` in the same cycle, and ``ingp_valid`` may stay high while
``ingp_ready`` is low.

``ingp_ready`` is high only while a buffer slot is reserved for the next cell,
so an accepted cell is never dropped. Each port holds 128 cells. A slot is taken
when a cell is accepted and is free again from the edge before the crossbar
samples the cell, at the latest four edges after it. ``FREEp_SLOTS`` counts a
slot as taken from the edge after the accepting edge. While the core is out of
reset and no slot is free, ``ingp_ready`` is low; once a slot is free, it
rises within four cycles. The port can therefore hold
128 cells, and ``FREEp_SLOTS`` reads 128 once all traffic has drained.

Egress and latency
~~~~~~~~~~~~~~~~~~

A grant registered at edge m sends the VOQ's head cell with ``egrp_valid`` high
in the cycle after edge m + 2, so the crossbar samples it at edge m + 3. A cell
accepted at edge n into an empty VOQ whose column has a credit, with no other
eligible VOQ of greater key (see Arbitration), is granted at edge n + 2 and
sampled by the crossbar at edge n + 5. The idle latency is therefore 5 cycles,
against the specification's limit of 8.

At most one cell leaves each port per cycle, so a port can sustain one cell per
cycle in and out (460.8 Gb/s at 900 MHz).

VOQ state and the weight
------------------------

Each VOQ j of a port keeps these counts. The equations give the value after edge
m in terms of values after edge m - 1. All of them are zero after reset.

``len[j]`` (0 to 128), cells queued and not yet granted::

    len[j](m) = len[j](m-1) + enq[j](m) - G[j](m-1)

where ``enq[j](m)`` is 1 when a cell for j was accepted at edge m - 1, and
``G(m-1)`` is the one-hot grant registered at edge m - 1.

``used[j]`` (0 to 63), credits in use::

    used[j](m) = used[j](m-1) + G[j](m-1) - ret[j](m)
    ret[j](m)  = crd[j](m-1) and used[j](m-1) != 0

where ``crd(m-1)`` is ``crdp_return`` sampled at edge m - 1. A return that arrives
while ``used[j](m-1)`` is 0 is a stray return. It changes nothing but the error
counter (see Registers). A return and a grant of one VOQ in the same cycle
cancel while ``used[j]`` is not 0. At 0 the return is a stray and the grant
counts.

``fl[j]`` (0 to 63), cells in flight to column j. A grant registered at edge m
counts in ``fl`` after edges m + 1 up to and including m + F, where F is
``FLIGHT_CYCLES``, and no longer after edge m + F + 1. A grant registered within
F edges after reset ends still expires normally.

The column level of VOQ j is::

    flevel[j](m) = (fl[j](m) >= CT0) + (fl[j](m) >= CT1) + (fl[j](m) >= CT2)
    level[j](m)  = max(col[j](m-1), flevel[j](m))

where ``col(m-1)`` is the level of column j in ``col_code`` sampled at edge
m - 1 (zero during reset), and ``CT0`` to ``CT2`` are the column thresholds
(register ``COL_THRESH``) in force before edge m. Level 0 is an empty column and
level 3 a full one.

The column code is the thermometer ``a2 a1 a0`` with ``a2 = (level == 0)``,
``a1 = (level <= 1)`` and ``a0 = (level <= 2)``. The queue code is
``b[k] = (len[j](m) >= QT[k])`` for k = 0 to T - 1, with the queue thresholds
(registers ``QLEN_THRESH``) in force before edge m. The weight interleaves them,
with the upper half of the queue code taking ``ceil(T/2)`` bits::

    W = { a2, b[T-1 : T/2], a1, b[T/2-1 : 0], a0 }
    T = 3:  { a2, b2, b1, a1, b0, a0 }
    T = 4:  { a2, b3, b2, a1, b1, b0, a0 }
    T = 5:  { a2, b4, b3, b2, a1, b1, b0, a0 }

``W[j](m)`` is computed from ``len[j](m)``, ``fl[j](m)``, ``col(m-1)`` and the
thresholds before edge m, and is registered at edge m. Two flags are registered
with it::

    E[j](m)  = len[j](m) != 0 and used[j](m) < D
    LU[j](m) = len[j](m) == 1 or used[j](m) + 1 == D

where D is the credit depth (register ``CREDIT_DEPTH``) in force before edge m.
``E`` says that the VOQ is eligible and ``LU`` that one more grant takes its
last cell or last credit.

Arbitration
-----------

The grant ``G(m)``, registered at edge m, is one-hot or zero. It is the VOQ with
the largest key among the valid leaves, where, with every value taken after edge
m - 1::

    valid[j] = E[j] and not (G[j](m-1) and LU[j]) and not hold
    key[j]   = { W[j], rr[j] }

A leaf that is not valid never wins, and ``G(m)`` is zero when no leaf is valid.
Among equal keys the lowest index wins.

The round-robin bit is kept for each weight class. The class of a weight is
its column level together with the number of queue-code bits set, so there are
4(T + 1) classes (16 at T = 3). Each class c has a 64-bit mask ``M[c]``, all
ones after reset, and::

    rr[j] = M[class(W[j])][j]

After a grant to k registered at edge m, the mask of the class of ``W[k]`` (the
weight with which k won) becomes ``M[c][j] = (j > k)``. The masks of the other
classes are unchanged, and no mask changes in a cycle without a grant. Among
VOQs of equal weight the grant therefore goes to the first index at or after
the one following the last grant made in that class, wrapping round, whatever
was granted in other classes in between.

The queue thresholds are shared by all VOQs, and a VOQ's queue code only gains
bits as its length grows, in whatever order the thresholds stand. At one
setting of the thresholds the codes in use form a chain with one code for each
count of bits set, so all VOQs of a class have the same weight. A VOQ that
stays eligible, at one weight, and tied at the largest weight is granted
within 64 grants made in its class, for any order of the thresholds. Between
writes to the thresholds these are the grants made at its weight.

- While the VOQ is a valid leaf at the largest weight, every grant is made at
  that weight, in its class, which the weight alone fixes. No grant in another
  class moves that class's mask.
- Each of these grants goes to the first tied VOQ above the last one granted
  in the class, or wraps round to the lowest. The winners climb to the top
  without passing the waiting VOQ, wrap at most once and climb to it, so they
  are all different and it is at most the 64th.

The ``G(m-1) and LU`` term masks a VOQ whose previous grant is not yet in
``len`` and ``used`` and took its last cell or credit. ``hold`` is 1 for the one
cycle after a write to ``CREDIT_DEPTH`` takes effect, because ``E`` and ``LU``
were registered against the old depth. A grant is thus never made beyond the
depth in force: ``used[j] + (grants not yet counted) <= D`` whenever the grant
is registered.

A cell is granted only when its column holds a credit. Cells leave each VOQ in
the order in which they were accepted. Cells of different VOQs leave in the
order of their grants.

Requests that meet on one VOQ
-----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Enqueue of a cell into VOQ j at edge m, and a grant of j registered at
       edge m - 1
     - Both are counted at edge m (``len`` unchanged). If j held one cell, that
       cell is the one granted and the new cell becomes the head.
   * - Enqueue into j at edge m + k, k = 1, 2 or 3, after a grant at m - 1 that
       emptied j
     - The new cell becomes the head of j. The granted cell's successor field is
       never used.
   * - A grant of j at edge m and another at m + 1 (back-to-back)
     - The second sends the first's successor, with that cell's own length and
       last flag.
   * - A grant and a credit return for j in the same cycle
     - They cancel in ``used`` while ``used[j]`` is not 0. At 0 the return is a
       stray and the grant counts.
   * - A credit return for j while ``used[j]`` is 0
     - Ignored, and counted in ``CRD_ERRORS``.
   * - Ingress for j while j has no credit
     - The cell is queued, and waits for a credit.

Inside the port the descriptor RAM may be read and written at one address in
one cycle. The read then returns the data written in that cycle.

Registers
---------

The registers are 32 bits wide at byte offsets from 0. Only word accesses
(``hsize`` = 2, address bits [1:0] zero) are accepted. Any other size or an
unaligned address gives an ERROR response and changes nothing. Addresses with
no register read as zero and ignore writes, with an OKAY response. Fields not
listed read as zero and ignore writes. All registers except the counters can be
written at any time.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``VERSION``
     - RO
     - 0x0001_0000
     - block revision
   * - 0x004
     - ``PARAMS``
     - RO
     - from parameters
     - [3:0] ``NUM_THRESH``, [13:8] ``FLIGHT_CYCLES``
   * - 0x008
     - ``CREDIT_DEPTH``
     - RW
     - 16
     - [5:0] crosspoint credits per column, 0 to 63; 0 stops all grants
   * - 0x00C
     - ``COL_THRESH``
     - RW
     - 0x0008_0301
     - [5:0] ``CT0``, [13:8] ``CT1``, [21:16] ``CT2``, cells in flight
   * - 0x010 + 4k
     - ``QLEN_THRESH[k]``
     - RW
     - see below
     - [7:0] ``QT[k]``, k = 0 to T - 1; for k from T to 7 the address reads as
       zero
   * - 0x040 + 0x20p
     - ``INGp_CELLS``
     - RO
     - 0
     - cells accepted by port p, modulo 2^32
   * - 0x044 + 0x20p
     - ``EGRp_CELLS``
     - RO
     - 0
     - cells sent by port p, modulo 2^32
   * - 0x048 + 0x20p
     - ``CRDp_ERRORS``
     - RO
     - 0
     - cycles in which port p saw at least one stray credit return
   * - 0x04C + 0x20p
     - ``FREEp_SLOTS``
     - RO
     - 128
     - [7:0] free slots of port p's buffer

The queue thresholds reset to ``QT[k] = 3 * sum(T - i for i = 0 to k)``, which
is sparse at short queues and dense at long ones. For T = 4 that is 12, 21, 27
and 30; for T = 3, 9, 15 and 18; for T = 8, 24, 45, 63, 78, 90, 99, 105 and 108.
The column thresholds reset to 1, 3 and 8, dense at low occupancy and sparse at
high. Thresholds need not be in order; each bit is compared on its own.

Metal revision D1
~~~~~~~~~~~~~~~~~

Revision D1 (release 1.3) adds one register per port and a new ``VERSION``
value. Every other register, port and timing is as above, cycle for cycle.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``VERSION``
     - RO
     - 0x0001_0001
     - [31:16] block revision, [7:0] metal revision (1 in D1, 0 in every
       earlier release)
   * - 0x050 + 0x20p
     - ``PEAKp_CELLS``
     - RW
     - 0
     - [7:0] largest occupancy of port p's buffer since reset or the last write

The occupancy of port p at a ``clk_core`` edge e is 128 minus the value that
a read of ``FREEp_SLOTS`` sampled at edge e returns. At every edge e,
``PEAKp_CELLS`` takes the larger of its own value and the occupancy at edge
e. A write of any value to ``PEAKp_CELLS`` takes effect at its edge w (as
every write does) and loads the occupancy at edge w instead, whatever the
written data. Where a write's edge w is also an edge at which the occupancy
exceeds the old peak, the write's outcome stands: both give the occupancy at
edge w. The next edge compares against that value again, so a write restarts
the peak from the buffer's present occupancy, not from zero. Bits [31:8] read
as zero.

A read samples ``PEAKp_CELLS`` as it samples a counter: an occupancy at the
sampling edge is not included and shows in the next read. The register holds
at most 128.

``rst_core_n`` sets both registers to 0 with the rest of the core, at edge
t + 3, and the occupancy stays 0 until the first cell is accepted after the
reset. ``hresetn`` alone leaves them, and their tracking, unchanged. A write
to ``PEAKp_CELLS`` while the core is in reset ends with ERROR and has no
effect, as for every register.

Register access timing
~~~~~~~~~~~~~~~~~~~~~~

Every access passes the bridge to the ``clk_core`` domain, so ``hreadyout`` is
low for several ``hclk`` cycles in each data phase (typically five to eight).
A write takes effect at one ``clk_core`` edge w during its data phase, the
third ``clk_core`` edge after the bridge request rises. Weights, ``E`` and
``LU`` registered at edge w + 1 and later use the new value. For
``CREDIT_DEPTH`` no grant is registered at edge w + 1.
A read samples its register at one ``clk_core`` edge during its data phase. A
counter increment at that edge is not included; it shows in the next read. A
counter includes its event at most three ``clk_core`` edges after the event's
edge: the accepting edge for ``INGp_CELLS``, the edge at which the crossbar
samples the cell for ``EGRp_CELLS``, and the edge that samples the stray
return for ``CRDp_ERRORS``. A write to a read-only register is ignored and
gets an OKAY response.

Two accesses never overlap: the slave completes each data phase before it
accepts the next address phase. ``hburst``, ``hprot`` and ``hmastlock`` are
ignored, and an IDLE or BUSY transfer completes with OKAY at once.

An ERROR response takes two cycles, as AHB-Lite requires: ``hresp`` high with
``hreadyout`` low, then ``hresp`` high with ``hreadyout`` high.
``hreadyout`` is high whenever the slave has no data phase in progress.

Resets
------

Both resets are asynchronous at the pins and synchronized in their own domain,
and both clocks run during reset. ``hresetn`` must stay asserted for at least 8
``hclk`` cycles. ``rst_core_n`` must stay asserted for at least F + max(F, D)
``clk_core`` cycles, where F is ``FLIGHT_CYCLES`` and D the largest credit
depth in force since the core last left reset (63 covers every case): 32
cycles at the default F of 16 and the reset depth of 16, 79 at a depth of 63,
for the reason given below.

``rst_core_n`` alone
~~~~~~~~~~~~~~~~~~~~

Let edge t be the first ``clk_core`` edge at which ``rst_core_n`` is sampled low.

- ``ingp_ready`` is low from edge t + 1 on, so no cell is accepted at edge t + 2
  or later.
- The whole core (both ports, registers, counters, the buffer state) takes its
  reset values at edge t + 3 and keeps them while the reset lasts. Cells
  accepted before then are lost with the buffer. ``egrp_valid`` is low from edge
  t + 3 on.
- Credit returns and column codes sampled at edges t + 3 to r + 2 are ignored.
- AHB accesses get an ERROR response while the core is in reset, and so does an
  access in progress when the bus side sees the core reset. Every access in
  progress at edge t + 3 has ended by the sixth ``hclk`` edge after it. A long
  core reset therefore never stalls the bus.
- An access that ends with ERROR never takes effect. The bus side withdraws its
  request to the core when it sees the core reset, and after the reset the core
  takes a request only once it has seen the request line low. A write whose
  request was raised after edge t + 3 but before the bus side saw the reset is
  therefore dropped, even when that request is still high after edge r + 3.

Let edge r be the first edge at which ``rst_core_n`` is sampled high again. The
core leaves reset at edge r + 3, and ``ingp_ready`` rises in the cycle after edge
r + 3, so the first cell can be accepted at edge r + 4. An access whose
address phase is sampled at the first or second ``hclk`` edge after edge
r + 3 ends with ERROR, at the third with either response, and from the fourth
normally.

The crossbar still holds cells and credits of the old traffic, and credit counts
restart at zero. **Integration rule:** ``rst_core_n`` must be asserted together
with the crossbar's flush of this slice's crosspoints, and both must last at
least F + max(F, D) ``clk_core`` cycles, F and D as defined above. Cells that
the crossbar samples up to edge t + 3 belong to the old traffic and are
flushed with it. The flush frees the cells
but does not empty the credit return path, so the reset has to outlast it.

The length follows from the crossbar timing that F stands for. A cell reaches
its crosspoint within F cycles of its grant (the window in which the port
counts it in flight), and the credit of a freed cell is sampled on
``crdp_return`` within F cycles of the release. A column returns at most one
credit a cycle, so when the flush frees up to D cells of one column at once,
their credits follow one a cycle. The last cell of the old traffic is granted
at edge t and sampled at edge t + 3, so its credit is sampled by edge t + 2F,
and the credits of a full column by about edge t + F + D. Returns sampled up
to edge r + 2 are ignored, so a reset of F + max(F, D) cycles leaves about two
edges of margin. After a shorter reset, an old credit can arrive once new cells
hold credits in its column. It is then not a stray return: it is taken for a
new cell's credit, and the crosspoint receives one cell beyond its depth for
every old credit taken, which nothing in this block detects.

``hresetn`` alone
~~~~~~~~~~~~~~~~~

The AHB slave returns to idle, with ``hreadyout`` high and ``hresp`` low. Let
edge r be the first ``hclk`` edge at which ``hresetn`` is sampled high. The slave
leaves reset at edge r + 3.

No transfer is completed while the slave is in reset. An address phase that the
slave samples while it is in reset, for example one from a master that starts
in the first cycle after ``hresetn`` rises (sampled at edge r + 1), is held:
``hreadyout`` is low in its data phase, and the slave performs it from edge
r + 3 as if the address phase had been sampled there. The access then ends
normally, with OKAY and its write taking effect, or with ERROR for a bad size
or alignment or a core in reset. While ``hresetn`` is low, masters drive IDLE as
AHB-Lite requires, and ``hready`` must be high unless this slave holds a data
phase, as it is from an interconnect whose default slave answers during reset.

The core keeps its registers and its traffic. A request that had already reached the core completes there (a write
takes effect), and the slave waits for the core's acknowledge to fall before it
starts another, so an access in the first cycles after ``hresetn`` ends may
take longer than usual.

Integration notes
-----------------

- Port budgets: ingress inputs and ``ingp_ready`` 500 ps, egress outputs, credit
  returns and column codes 555 ps, AHB 1.8 ns on ``hclk``. They count from the
  mean clock arrival at the port registers.
- ``scan_en`` must be 0 in functional operation. In scan shift both clocks run at
  100 MHz from one timing generator, in phase, and ``scan_en`` is driven with
  the chains, timed on ``clk_core``.
- ``rst_core_n`` is asserted together with the crossbar's flush of this
  slice's crosspoints, and both last at least F + max(F, D) ``clk_core``
  cycles (see Resets).
- While ``hresetn`` is low, masters drive IDLE and ``hready`` is high unless
  this slave holds a data phase. A master may start in the first cycle after
  ``hresetn`` rises.
- Pin order files are in flow/pins/.

Hand-off views
~~~~~~~~~~~~~~

From release 1.1 the chip integrates revision B, the block rebuilt natively
on the updated kit (plan, Revision B). Release 1.0 handed off the kit-update
ECO's database. Both assume the updated kit: the three-group AOI and OAI cells
and the weakest XOR2 and XNOR2 are barred, and wire capacitance on M1 to M7 is
10% above the installed kit's (plan, Kit-update ECO). ``make handoff`` writes
revision B's views into build/handoff, checks each against the DEF's ports,
and checks that every port active in a timing model's mode has that mode's
arcs in it; ``make handoff HANDOFF_FROM=eco`` writes release 1.0's into
build/handoff_release10:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``seriema_voq.gds``
     - merged layout
   * - ``seriema_voq.lef``
     - abstract, signal pins on M4 and M5, supplies on M9
   * - ``seriema_voq_func_ss.lib``, ``seriema_voq_func_ff.lib``
     - timing models of functional operation, from ``seriema_voq_func.sdc``,
       one corner each. Scan enable and the chains' inputs and outputs are
       held there and carry no timing.
   * - ``seriema_voq_shift_ss.lib``, ``seriema_voq_shift_ff.lib``
     - timing models of scan shift at 100 MHz on both clocks, from
       ``seriema_voq_shift.sdc``, one corner each. Every port is timed, scan
       enable and the chains among them.
   * - ``seriema_voq.v``, ``seriema_voq_pg.v``
     - netlist without and with supplies
   * - ``seriema_voq_ss.spef``, ``seriema_voq_ff.spef``
     - parasitics from the updated kit's extraction rules
   * - ``seriema_voq_func.sdc``, ``seriema_voq_shift.sdc``
     - constraints by mode, with each port delay's reference register
   * - ``pins/*.pins``
     - pin order by edge

``make handoff HANDOFF_FROM=frozen`` gives the frozen block's views under the
installed kit, in build/handoff_frozen.

Revision B replaces release 1.0's views without a change at the chip level:

- The same die (344.7 x 77.8 um), the same pins on the same layers, places and
  order, and the same supply straps on M9. ``make check-handoff-lef`` compares
  the two LEF abstracts pin by pin and fails on any difference.
- The same mean clock arrival at the registers, within 10 ps at SS and FF
  (table below), so the chip's clock balance holds. The port budgets count
  from that mean as before.
- The same ports, functions and timing budgets. Revision B's RTL differs from
  release 1.0's by clock gates on the VOQ entries' counts and is proved equal
  to it register by register.

What changes for integration: the netlist, the timing models and SPEF, the
GDS, and the power (about 3 mW less outside the register files at TT on the
workload).

- Each timing model covers one mode at one corner, which its library name
  gives (``seriema_voq_func_ss`` to ``seriema_voq_shift_ff``; the cell is
  ``seriema_voq`` in all four). A chip that times scan shift through the block,
  the chain hops between slices and the scan-enable tree among it, uses the
  shift models. Each model comes from a session with only its corner's
  Liberty, and from its mode's constraints without ``set_driving_cell``, so
  the clock port's driver is not counted into every arc.
- Clock latency at the ports: the port budgets count from the registers' mean
  clock arrival, so the chip's clock must reach the block's clock pins with
  its own insertion delay balanced against these figures (updated kit,
  extracted, ``make check-clock-arrival``):

  .. list-table::
     :header-rows: 1

     * - Clock
       - Release 1.0, SS / FF
       - Revision B, SS / FF
     * - ``clk_core``
       - 378.2 / 213.5 ps
       - 373.1 / 212.6 ps
     * - ``hclk``
       - 135.7 / 74.7 ps
       - 133.4 / 74.5 ps
- On-chip variation: the models keep the constraints' 5% derates, early and
  late, on cells and nets, and 10% on the register files, which have a
  typical view only. The chip should not derate the block's arcs again.
- The register files are empty cells in the GDS, because the kit has no layout
  for them. Chip integration merges the real ones, and their figures
  (timing, power) rest on the kit's typical-only model and are estimates.

The 1 GHz part
~~~~~~~~~~~~~~

The chip's faster part takes revision C, revision B closed at a 1.000 ns
``clk_core`` period (plan, Revision C); the 900 MHz part keeps revision B.
``make handoff HANDOFF_FROM=revc`` writes revision C's views into
build/handoff_revc, the same set as above.

What changes for integration:

- ``clk_core`` runs at 1.000 ns. ``hclk`` stays at 4.444 ns, so the two are
  no longer in a whole ratio; the bridge is asynchronous and needs none.
- The port budgets keep their share of the period. Ingress inputs and
  ``ing0_ready``/``ing1_ready`` take at most 450 ps from the mean arrival;
  egress outputs, credit returns and column codes 500 ps. The AHB port keeps
  1.8 ns and scan shift 3.0 ns at 10 ns.
- The timing models and SPEF come from OpenROAD's extraction of the routed
  layout, the extraction that sign-off uses, instead of the router's own,
  which reads about 10% more wire capacitance from the same rules.
- The netlist, GDS and power differ (figures in the README).

What does not change: the die, the pins on the same layers, places and order,
the supply straps (``make VARIANT=revc check-handoff-lef`` compares the LEF
abstract with release 1.0's), the function cycle for cycle (revision B's RTL,
the locked testbench passing at 1.000 ns), scan shift, and the mean clock
arrival at the registers, within 10 ps of release 1.0's at SS and FF:

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 1.0, SS / FF
     - Revision C, SS / FF
   * - ``clk_core``
     - 378.2 / 213.5 ps
     - 379.8 / 214.3 ps
   * - ``hclk``
     - 135.7 / 74.7 ps
     - 135.2 / 78.0 ps

Revisions D and D1
~~~~~~~~~~~~~~~~~~

Revision D is revision C with spare cells (plan, Revision D and its metal
revision D1), and takes revision C's place as the 1 GHz part's tape-out base;
D1 is its first function change. ``make handoff HANDOFF_FROM=revd`` and
``HANDOFF_FROM=revd1`` write their views into build/handoff_revd and
build/handoff_revd1, the same set as revision C's, and D1's list of the GDS
layers that differ from revision D's (changed_masks.txt).

What revision D changes for integration: nothing at the ports or in the
function. The netlist gains 1,110 spare cells and 185 ties in 37 islands, and
the power outside the register files rises by about 0.2 mW (figures in the
README). The die, pins, supply straps, timing budgets and scan shift are
revision C's, and the mean clock arrival stays within 10 ps of release 1.0's
on sign-off's extraction.

What D1 changes: the register map gains ``PEAK0_CELLS`` at 0x050 and
``PEAK1_CELLS`` at 0x070, and ``VERSION`` reads 0x0001_0001 (Registers, Metal
revision D1); software that checks ``VERSION`` tells D1 by bits [7:0]. Its
layout is an ECO on revision D's that adds 119 cells and changes the base
layers (run 32), so it needs a full mask set, not only new metal masks. What
does not change: every other register, the function cycle for cycle outside
the new registers, the die, pins and pin order, the supply straps, the scan
chains and their ports, and the timing budgets. The four-state reset
simulation of D1 expects the new ``VERSION`` value.
