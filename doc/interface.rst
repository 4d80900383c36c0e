Llanrwst-CPR interface
======================

``cpr_top`` is the carrier-phase ranging engine of the modem. It takes channel
estimates of up to 16 peers on an AXI4-Stream slave, pairs each peer's forward
and reverse estimate of one exchange, reduces them to 32 group phases, and
searches 1,024 range hypotheses for the best fit. Each search gives one 64-bit
beat on an AXI4-Stream master. Software sets the search and reads status over
an AHB-Lite slave.

This note specifies what is seen at the ports and registers, bit for bit, so
that the block can be verified from it. Everything inside is free as long as
this holds.

Two revisions share this note. Revision A is release 1.0's function. Revision
B is a metal-only change of revision A that differs in two register fields,
the version in ``ID`` and ``RES_STALL`` in ``STATUS``. Everything else is the
same in both.

Revision B also comes in a 1.25 GHz speed grade (level ``cpr_top_fast``). It
has revision B's ports and registers, and differs only in its core clock and
stream budgets (see `Speed grades`_) and in when ``RESULTS`` counts a beat
(see `Registers`_).

The wide-bank derivative (level ``cpr_top_wide``) has revision B's ports,
registers and timing. It stores the estimates in four banks of 256 x 128
bits, which changes the storage, the outcome of a bank meeting and the way
a failing bank shows in ``BIST_RESULT`` (see `Wide-bank derivative`_).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     - 
     - core clock, 889 ps (800 ps in the 1.25 GHz grade)
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``s_est_tvalid``
     - in
     - clk
     - estimate beat valid
   * - ``s_est_tready``
     - out
     - clk
     - estimate beat accepted
   * - ``s_est_tdata[63:0]``
     - in
     - clk
     - two tones (below)
   * - ``s_est_tuser[4:0]``
     - in
     - clk
     - [3:0] peer, [4] direction (0 forward, 1 reverse)
   * - ``s_est_tlast``
     - in
     - clk
     - last beat of a packet
   * - ``m_res_tvalid``
     - out
     - clk
     - result beat valid
   * - ``m_res_tready``
     - in
     - clk
     - result beat accepted
   * - ``m_res_tdata[63:0]``
     - out
     - clk
     - result beat (below)
   * - ``hclk``
     - in
     - 
     - fabric clock, 2 ns, unrelated to ``clk``
   * - ``hresetn``
     - in
     - hclk
     - AHB reset, active low, released on an ``hclk`` edge
   * - ``s_ahb_*``
     - 
     - hclk
     - AHB-Lite slave: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready`` in;
       ``hreadyout``, ``hrdata[31:0]``, ``hresp`` out
   * - ``test_mode``
     - in
     - static
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 
     - 0 in functional operation
   * - ``scan_in[7:0]``
     - in
     - 
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 
     - scan chain outputs; no meaning in functional operation

A transfer on either stream happens on a rising edge of ``clk`` at which both
valid and ready are high. ``m_res_tvalid`` stays high, and ``m_res_tdata``
stays unchanged, until the beat is taken.

Speed grades
~~~~~~~~~~~~

The stream budgets are the part of the ``clk`` period that the neighbouring
blocks may use, so they scale with the period. The AHB-Lite budget follows
``hclk``, which is the same in both grades. Inputs and outputs are timed from
the registers' mean clock arrival, and minimum delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - base grade
     - 1.25 GHz grade
   * - ``clk`` period
     - 889 ps
     - 800 ps
   * - ``hclk`` period
     - 2.0 ns
     - 2.0 ns
   * - ``s_est_*`` inputs and ``s_est_tready``
     - 356 ps
     - 320 ps
   * - ``m_res_*`` outputs and ``m_res_tready``
     - 445 ps
     - 400 ps
   * - ``s_ahb_*`` and ``hresetn``
     - 1.1 ns
     - 1.1 ns
   * - scan ports in shift mode (10 ns)
     - 3 ns
     - 3 ns

Every figure counted in ``clk`` cycles in this note holds in both grades,
but the one cycle by which ``RESULTS`` lags in the 1.25 GHz grade.

Estimates
---------

An estimate is one packet of exactly 64 beats, ``s_est_tlast`` high on beat 63
only. Beat ``k`` carries tones ``2k`` (low half) and ``2k+1`` (high half):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - I of tone 2k, two's complement
   * - [31:16]
     - Q of tone 2k
   * - [47:32]
     - I of tone 2k+1
   * - [63:48]
     - Q of tone 2k+1

The peer and direction are taken from ``s_est_tuser`` of the first beat and
ignored on the others, except while the writer discards (below). The forward
estimate is measured here and the reverse one is reported by the peer.

Peer state
~~~~~~~~~~

Each peer has a forward flag ``F``, a reverse flag ``R`` and a flag ``V`` that
records a reverse packet since the last forward packet. All are clear after
reset and after BIST.

- The first beat of a forward packet clears ``F``, ``R`` and ``V``.
- The first beat of a reverse packet clears ``R``. If ``V`` is already set it
  also clears ``F``, so that a second reverse never pairs with an old forward.
  It then sets ``V``.
- A forward packet that ends correctly sets ``F``. A reverse packet that ends
  correctly sets ``R``.
- A peer is ready while ``F`` and ``R`` are both set. Starting its combine
  clears both.

A forward packet therefore empties both directions of its peer, and a peer is
ready only when its reverse completed after its forward and neither has been
combined.

Malformed packets
~~~~~~~~~~~~~~~~~

- ``s_est_tlast`` on beat ``k < 63``: the packet ends at beat ``k``. It counts
  once in ``ERRORS``, clears ``F``, ``R`` and ``V`` of its peer, and the next
  beat is the first beat of a new packet.
- ``s_est_tlast`` low on beat 63: the packet counts once in ``ERRORS`` and
  clears ``F``, ``R`` and ``V`` of its peer. The writer then discards beats up
  to and including the next beat with ``s_est_tlast`` high. Every discarded
  beat clears ``F``, ``R`` and ``V`` of the peer in its own ``s_est_tuser[3:0]``.
  The beat after it is a first beat.

Discarded beats are accepted (``s_est_tready`` behaves as for other beats) but
not stored. The words of a malformed packet that were stored stay in the bank,
and its peer stays empty until a new exchange completes.

Storage
~~~~~~~

Beat ``k`` of a packet for peer ``p`` in direction ``d`` is stored as it came
in bank ``4*d + p[1:0]`` at address ``{p[3:2], k[5:0]}``. Eight single-port
banks of 256 x 64 bits hold the 16 peers, forward in banks 0 to 3 and reverse
in banks 4 to 7.

Flow control
~~~~~~~~~~~~

``s_est_tready`` is low only in these cases:

- while the core is in reset, and after ``rst_n`` rises until at most its 4th
  ``clk`` edge (see `Resets`_);
- while BIST runs;
- for one cycle when a write loses a bank to the combiner (see `Meetings`_);
- while the first beat of a packet for a peer whose combine is in progress
  waits for that combine to end (at most 400 cycles). The port registers may
  take up to two beats, the second of the next packet when the waiting packet
  is a single beat, before ``s_est_tready`` falls. A beat counts, and acts on
  the peer flags, when it leaves the port registers, after any wait.

Otherwise the input takes one beat every cycle.

Phases
------

Combine
~~~~~~~

A combine takes one ready peer. For each tone ``t`` (0 to 127) it forms the
product of the forward estimate ``F_t`` and the reverse estimate ``R_t``, with
no conjugate, exactly:

.. code-block:: text

   P_t.I = F_t.I * R_t.I - F_t.Q * R_t.Q      (33-bit signed)
   P_t.Q = F_t.I * R_t.Q + F_t.Q * R_t.I

Group ``g`` (0 to 31) sums tones ``4g`` to ``4g+3`` exactly into ``S_g.I`` and
``S_g.Q`` (35-bit signed).

Phase extraction
~~~~~~~~~~~~~~~~

Each group sum becomes a 16-bit phase in units of 2^-16 of a turn by CORDIC
vectoring, exactly as follows. ``>>>`` is an arithmetic shift (rounding toward
minus infinity), all values are two's complement, and ``x`` and ``y`` never
overflow 27 bits.

.. code-block:: text

   x = S_g.I >>> 10
   y = S_g.Q >>> 10
   if x < 0:  x = -x;  y = -y;  z = 0x8000
   else:      z = 0
   for i in 0 .. 13:
       if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
       else:       x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
   phi_g = z mod 2^16

``ATAN[i]`` is ``atan(2^-i)`` in the same unit, rounded to the nearest
integer: 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1.
Both updates of one step use the old ``x`` and ``y``.

Phase tables
~~~~~~~~~~~~

The phases of a peer fill 8 words of 64 bits. Word ``w`` holds ``phi_{4w+j}``
in bits ``[16j+15:16j]`` for ``j`` = 0 to 3, at address ``{p[3:0], w[2:0]}`` of
one of two 128 x 64 tables. The ``n``-th combine after reset or BIST (counting
from 0) writes table ``n mod 2``. A combine takes at most 400 ``clk`` cycles
from its start to its last table write.

Search
------

For each group the registers hold an offset ``A_g`` and a slope ``K_g``, both
16-bit. Hypothesis ``h`` (0 to 1,023) stands for the range
``BASE + h * STEP``. Its cost is

.. code-block:: text

   e_g(h)  = (phi_g - A_g - h * K_g) mod 2^16, read as 16-bit signed
   r_g(h)  = e_g(h) >>> 4                          (12-bit signed)
   cost(h) = sum over g = 0..31 of r_g(h)^2        (28-bit unsigned)

The winner ``h*`` has the least cost, and the lowest ``h`` among equal costs.
The search tests ``LANES`` hypotheses a cycle in ``ceil(1024 / LANES)``
batches of 32 cycles. Where ``LANES`` does not divide 1,024, the lanes of the
last batch that would test ``h`` above 1,023 give the cost ``2^28 - 1`` and
never win.

Results
~~~~~~~

Each search gives one beat:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - [31:0]
     - range
     - ``(BASE + h* * STEP) mod 2^32``
   * - [47:32]
     - quality
     - ``cost(h*) >> 12``; lower is a better fit
   * - [51:48]
     - peer
     - the peer searched
   * - [61:52]
     - hypothesis
     - ``h*``
   * - [63:62]
     - 
     - 0

Beats leave in the order in which the combines were made. A beat's fields
come from the exchange that was complete when its combine started and from the
register values at that time, which cannot change while it is in flight (see
`Registers`_).

Order of service
----------------

The engine runs while ``CTRL.RUN`` is 1. The peers are kept in the order of
their last combine, the peer combined least recently first. A combine moves
its peer to the end of that order. After reset and after BIST the order is
peer 0 to peer 15. A peer is pending from the cycle after it is ready until
its combine starts, whatever its flags do in between. A pending peer that a
combine passes over as the target (below) is passed over until it is next
ready. The target is the first peer in the order that is pending and not
passed over. No peer is pending or passed over after reset and after BIST.

- A combine can start when the engine runs, no combine is in progress, a peer
  is ready, and a table is free (holds no peer that waits for a search, and
  its search, if any, has read its last word, up to 6 cycles before that
  search's last cycle).
- The combine waits for the target while the other table holds a peer that
  waits for its search, or while the search of the other table is in its
  first ``32 * (ceil(1024 / LANES) - 13)`` cycles (1,248 at 20 lanes), and
  takes the target once it is ready. Otherwise it takes the target if the
  target is ready, and else the first ready peer in the order.
- While there is no target, a combine that would wait waits. A peer that
  turns ready then is the target from the next cycle.
- A combine starts in the first cycle in which these conditions hold. A peer
  turns ready at most 2 cycles after the transfer of its last beat, unless
  that beat waits in the port registers.
- A combine that takes another peer while the target is not ready passes the
  target over.
- A search starts when the previous search has issued its last cycle, a
  table holds a combined peer, and the result queue can reserve a place for
  its beat. It does not wait for ``RUN``, so a peer combined before a stop is
  still searched with the settings of its combine. Tables are searched in
  the order in which they were written. The queue holds two beats, counting
  searches in flight.
- A combine that has started always completes. A packet for the peer being
  combined waits at its first beat (see `Flow control`_).
- Stopping the engine (``RUN`` = 0) starts no new combine. Combines in
  progress complete, combined peers are searched, and their beats leave. The
  writer keeps taking estimates.

While a peer stays ready it is pending and not passed over from the cycle
after it turns ready, so every later combine takes the target or a ready
peer, each combined less recently than it, or the peer itself, and the peer
taken goes behind it. So after the cycle in which a peer turns ready, while
it stays ready, at most 15 combines of other peers start before its own.
With ``m_res_tready`` high, at most 18 result beats of other peers leave
between that cycle and the peer's own beat, up to 3 of them from combines
that started by that cycle.

A combine that starts while it may still wait ends before the other table's
search does, so waiting for the target does not delay the next search.
Successive waits are separated by at most 416 cycles, so a target that stays
ready for at least 416 cycles at a time is combined while it is the target,
whatever the phase of the input. A target that is not ready through a wait
keeps its place and is the target again at its next exchange, so a peer that
has gone silent between its forward and reverse packets holds one wait only.
While the combine waits, a peer that was ready earlier in the wait can lose
its exchange to its next forward packet, and if no peer is ready when the
wait ends, the next search starts late. The end of each wait can be dated at
the ports from the beat of the search that it overlaps, which leaves at most
10 cycles after that search's last cycle when the queue is empty. Where a
peer turns ready within those cycles of the end of a wait, or of a combine's
start, either outcome can be seen at the ports.

Timing
~~~~~~

- A search at ``LANES`` lanes takes ``32 * ceil(1024 / LANES)`` cycles.
- With combined peers waiting and ``m_res_tready`` high, result beats leave at
  most ``32 * ceil(1024 / LANES) + 99`` cycles apart.
- A beat leaves at most 10 cycles after the last cycle of its search when the
  queue is empty and ``m_res_tready`` is high.

Registers
---------

Registers are 32 bits wide. Only word transfers are accepted
(``s_ahb_hsize`` = 2, ``s_ahb_haddr[1:0]`` = 0). Reserved bits read 0 and
writes to them are ignored. The writable registers, the counters and
``BIST_RESULT`` reset to 0 with ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 62

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - [7:0] ``LANES``, [15:8] version (1 in revision A, 2 in revision B),
       [31:16] 0x4350
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``RUN``; [1] ``BIST_START``: writing 1 starts BIST, reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - [0] ``RUN``; [1] ``IDLE``; [2] ``DRAINED``; [3] BIST busy;
       [4] combine busy (from a combine's start to its end, 0 while it
       waits for the target); [5] search busy; [6] ``RES_STALL`` (revision B
       only, 0 in revision A); [31:16] ready peers, bit 16 + ``p`` for peer ``p``
   * - 0x00C
     - ``BASE``
     - RW, idle
     - [31:0] range of hypothesis 0
   * - 0x010
     - ``STEP``
     - RW, idle
     - [15:0] range step per hypothesis, unsigned
   * - 0x014
     - ``PACKETS``
     - RO
     - packets that ended correctly, wrapping
   * - 0x018
     - ``ERRORS``
     - RO
     - malformed packets, wrapping
   * - 0x01C
     - ``RESULTS``
     - RO
     - result beats taken, wrapping
   * - 0x020
     - ``BIST_RESULT``
     - RO
     - [9:0] fail flag per macro (banks 0 to 7, tables 0 and 1), [16] done
   * - 0x100 + 4g
     - ``OFFSET[g]``
     - RW, idle
     - [15:0] ``A_g``, g = 0 to 31
   * - 0x180 + 4g
     - ``SLOPE[g]``
     - RW, idle
     - [15:0] ``K_g``, g = 0 to 31
   * - 0x800 + 0x400t + 0x40p + 8w + 4k
     - ``TABLE``
     - RO, idle
     - half ``k`` (0 low, 1 high) of word ``w`` of peer ``p`` in table ``t``

``IDLE`` is 1 when ``RUN`` is 0, BIST is not running, no combine, search or
result calculation is in flight, and no table holds a combined peer that waits
for its search. ``DRAINED`` is 1 when ``IDLE`` is 1, the
result queue is empty, and no estimate packet is in progress (no beat of an
unfinished packet taken, no beat taken but not yet stored, and no discard
under way).

Counters count in the core and read as they stand when the access reaches the
core. They clear only on reset. In the 1.25 GHz grade, ``RESULTS`` counts a
beat one ``clk`` cycle after its transfer.

In revision B, ``RES_STALL`` is a register that samples ``m_res_tvalid`` = 1
with ``m_res_tready`` = 0 at every ``clk`` edge, so it reads 1 for a result
beat that waited at the previous edge. ``m_res_tvalid`` is 0 during a core
reset, so ``RES_STALL`` is 0 from the first ``clk`` edge of the reset. A read samples the core at one
``clk`` edge of its handshake, and which edge that is cannot be told at the
ports. A read of ``STATUS`` therefore returns the value of ``RES_STALL`` at
some ``clk`` edge between the address phase and the end of the transfer. If
the stall is steady through the whole transfer, that value is exact. If it
changes during the transfer, either value can be returned. Revision A reads 0
in this bit.

Responses
~~~~~~~~~

Every access to a register crosses to the core and back, so the slave inserts
wait states. A transfer ends within 20 ``hclk`` cycles of the edge that
samples its address phase, at the functional clocks. These transfers end with a two-cycle ERROR response and have no
effect:

- a transfer that is not a word transfer;
- an address not in the map, including the gaps;
- a write to ``ID``, ``STATUS``, a counter, ``BIST_RESULT`` or ``TABLE``;
- a write to ``BASE``, ``STEP``, ``OFFSET`` or ``SLOPE`` while ``IDLE`` is 0;
- a read of ``TABLE`` while ``IDLE`` is 0;
- a write to ``CTRL`` while BIST runs;
- a write to ``CTRL`` with ``BIST_START`` = 1 while ``DRAINED`` is 0, or with
  ``RUN`` = 1 in the same value;
- any transfer while the core is in reset, and a transfer in flight when the
  core reset begins (such a write can have acted before the reset: a BIST
  start caught so can hold ``s_est_tready`` low, and overwrite the first words
  of each macro, in the cycles before the reset begins).

BIST
----

Writing ``CTRL`` with ``BIST_START`` = 1 while ``DRAINED`` is 1 starts March
C- on all ten macros at once:
``up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)``, where 0 is the
all-zeros word and 1 the all-ones word. Each macro runs over its own depth
(256 or 128 words). A mismatch on a read sets that macro's fail flag.
``BIST_RESULT`` is cleared when BIST starts and gets ``done`` = 1 when it
ends, at most 2,700 ``clk`` cycles later. The macros then hold zeros, every
peer is empty, both tables are marked empty, the table count ``n`` is 0, no
peer is pending, the order of service is peer 0 to peer 15, and
``s_est_tready`` is released. A beat taken in the cycle in
which BIST starts is stored after BIST ends, as the first beat after it.

Memory faults in simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro models in ``models/`` can hold a stuck cell, so that a rerun of
the testbench can watch BIST find a failing memory. A fault is named by a
plusarg and is absent unless named. Without one, every model reads and
writes exactly as the macro.

.. code-block:: none

   +mem_fault=MACRO:ADDRESS:BIT:VALUE[,MACRO:ADDRESS:BIT:VALUE ...]

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - field
     - meaning
   * - ``MACRO``
     - ``bank0`` to ``bank7`` (``bank0`` to ``bank3`` in the wide-bank
       derivative), ``table0`` or ``table1``, the macros of ``g_bank[N]``
       and ``g_table[N]``
   * - ``ADDRESS``
     - word address, decimal, below the macro's depth (256 or 128)
   * - ``BIT``
     - bit of the word, decimal, below its width (64, or 128 for a wide
       bank)
   * - ``VALUE``
     - 0 or 1, the value that the cell reads

One fault per macro is allowed. The cell reads as ``VALUE`` at every read of
its address, and so does the old word that a write cycle of these models
puts on the read port. A malformed entry, a cell outside the macro or a
macro that the level does not have ends the run with an error. The testbench
places its own faults in the same way during the ``bist`` run (see the
Llanrwst-CPR specification, section BIST fault walk), and a plusarg fault
stays in place for the whole run, so it is meant for runs of the testbench
by hand, such as ``+test=bist +mem_fault=bank2:17:40:1``, in which the
testbench reports bank 2's flag as a failure it did not expect.

Meetings
--------

Where two requests can meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - estimate write and combiner read on one bank
     - The write wins, unless the combiner's read lost the previous meeting
       on that bank; then the read wins and the write waits one cycle
       (``s_est_tready`` low). Neither waits twice in a row. Stored data and
       results do not depend on the outcome.
   * - first beat for a peer and that peer's combine
     - The beat waits for the combine to end (at most 400 cycles).
   * - AHB and the engine on a phase table or a search register
     - Cannot meet: those accesses need ``IDLE``, else ERROR.
   * - BIST start and traffic
     - BIST starts only when ``DRAINED``, else ERROR. During BIST the input
       is held and no combine or search starts.
   * - ``RUN`` cleared while work is in flight
     - The work completes; ``IDLE`` rises when it has.
   * - two peers ready at once
     - The target if it is ready. Otherwise, while the combine may wait,
       neither, and after the wait the one combined less recently, as in
       `Order of service`_.
   * - counter read and counter event in one cycle
     - The read returns the value before the event.

Resets
------

``rst_n`` reaches the core through a two-stage synchroniser on both edges, so
the core reset begins and ends on ``clk`` edges, two edges after ``rst_n``
falls or rises. While the core is in reset, ``s_est_tready`` and
``m_res_tvalid`` are low, the engine, peers, tables, queue, counters and
registers return to their reset state, and the macros keep their contents but
are marked empty. AHB transfers end with ERROR, also one already waiting for
the core. The fabric side keeps running.

``hresetn`` resets only the AHB slave. While it is low ``s_ahb_hreadyout`` is
1 and ``s_ahb_hresp`` is OKAY. The engine keeps running and the core registers
keep their values. A register write whose request had reached the core before
``hresetn`` fell can still take effect. The first transfer after ``hresetn``
rises is taken normally.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - ready after release
   * - ``rst_n``
     - 24 ``clk`` cycles and 12 ``hclk`` cycles, whichever is longer
     - ``s_est_tready`` high by the 4th ``clk`` edge after ``rst_n``
       rises; every AHB transfer that starts 8 ``hclk`` cycles, and at least 3
       ``clk`` plus 4 ``hclk`` cycles, after ``rst_n`` rises gets OKAY, and an earlier one may get ERROR or OKAY
   * - ``hresetn``
     - 12 ``hclk`` cycles and 24 ``clk`` cycles, whichever is longer
     - the first ``hclk`` cycle after release

The lengths cover the synchronisers of both clocks and one full register
handshake, so that a request or acknowledge caught by a reset on one side is
withdrawn before the other side starts again. Both resets may be asserted
together and released in either order.

Test mode
---------

With ``test_mode`` = 1 the core reset follows ``rst_n`` directly, bypassing
its synchroniser. With ``scan_en`` = 1 every clock gate is open and every
flip-flop but the two of the reset synchroniser shifts from ``scan_in`` to
``scan_out`` in 8 chains. Chains do not mix the two clocks. In functional
operation both are 0.

Wide-bank derivative
--------------------

``cpr_top_wide`` has the ports, registers and register values of revision
B, with ``ID`` version 2 and ``RES_STALL``. Its results and their order are
those of revision B, and every bound of this note counted in ``clk`` cycles
holds for it. This section gives what differs.

Bank storage
~~~~~~~~~~~~

Beats ``2j`` and ``2j+1`` of a packet are stored together as one 128-bit
word. Four single-port banks of 256 x 128 bits hold the 16 peers, forward
in banks 0 and 1 and reverse in banks 2 and 3.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - beat ``k`` of peer ``p``, direction ``d``
     - revision B
     - ``cpr_top_wide``
   * - bank
     - ``4*d + p[1:0]``, 256 x 64
     - ``2*d + p[1]``, 256 x 128
   * - address
     - ``{p[3:2], k[5:0]}``
     - ``{p[3:2], p[0], k[5:1]}``
   * - bits of the word
     - [63:0]
     - [63:0] for even ``k``, [127:64] for odd ``k``

Wide bank ``m`` thus holds the peers of revision B's banks ``2m`` and
``2m+1``. A packet that ends early on an even beat leaves that beat
unstored, and that beat does not hold ``DRAINED`` at 0. Its peer is empty
after the packet either way (see `Malformed packets`_).

A beat counts as stored only once the word that holds it is written to its
bank, so ``DRAINED`` also waits for the last word of a packet.

Input flow control
~~~~~~~~~~~~~~~~~~

``s_est_tready`` is low only in these cases:

- while the core is in reset, and after ``rst_n`` rises until at most its
  4th ``clk`` edge;
- while BIST runs;
- while the first beat of a packet for a peer whose combine is in progress
  waits for that combine to end, as in revision B.

The one cycle with ``s_est_tready`` low for a write that loses a bank to
the combiner (see `Flow control`_) stays allowed, but does not occur at this
level. A neighbour built for revision B needs no change.

Write and read meetings
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome in ``cpr_top_wide``
   * - estimate write and combiner read on one bank
     - The read wins. The completed word is written in the next cycle, and
       the input keeps taking beats. Stored data and results do not depend
       on the outcome.

Every other row of `Meetings`_ holds unchanged.

Bank fail flags
~~~~~~~~~~~~~~~

BIST runs the same March C- on the four banks and the two tables, with the
all-zeros and all-ones words 128 bits wide on the banks, and ends within the
same 2,700 ``clk`` cycles. ``BIST_RESULT`` keeps its ten fail flags and
their meaning by peer, so flag ``i`` of 0 to 7 stands for the peers
``p[1:0] = i mod 4`` in direction ``i div 4``. A wide bank that fails sets
both flags of the peers that it holds.

.. list-table::
   :header-rows: 1
   :widths: 16 16 38 30

   * - macro
     - direction
     - peers
     - fail flags set
   * - bank 0
     - forward
     - ``p[1]`` = 0 (0, 1, 4, 5, 8, 9, 12, 13)
     - 0 and 1
   * - bank 1
     - forward
     - ``p[1]`` = 1 (2, 3, 6, 7, 10, 11, 14, 15)
     - 2 and 3
   * - bank 2
     - reverse
     - ``p[1]`` = 0
     - 4 and 5
   * - bank 3
     - reverse
     - ``p[1]`` = 1
     - 6 and 7
   * - table 0, table 1
     -
     -
     - 8, 9

Software written for revision B reads ``BIST_RESULT`` unchanged and sees a
failing wide bank as a failing pair of banks.
