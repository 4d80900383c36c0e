Llanrwst-CPR specification
==========================

Llanrwst-CPR (``cpr_top``) is the sidelink carrier-phase ranging engine of a
vehicle's V2X modem. For each of up to 16 peer vehicles it stores the
forward channel estimate measured here and the reverse estimate reported by
the peer, 128 positioning-reference tones each. Their per-tone product cancels
both oscillators' offsets and leaves twice the propagation phase. The block
averages the products into 32 carrier groups, turns each group into a phase
with a CORDIC, and searches a window of 1,024 integer-cycle range hypotheses
for the one that fits the phases best.

It is one flat block in ASAP7 at 1.125 GHz, with ten SRAM macros and 31,017
logic cells at 20 lanes (run signoff-3), and from release 1.2 also comes in a
1.25 GHz grade. The statement of work estimates about
50,000 cells. What is seen at its ports and registers is specified in
Llanrwst-CPR interface, which verification works from. This document covers
the implementation and derives its sizes and margins. Figures called
estimates are plan figures and have not been measured yet.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - name
   * - block, top module, sign-off level
     - ``cpr_top``, one flat level
   * - IR-drop ECO level
     - ``cpr_top_eco``, with the same limits and the timing-closed database
       frozen
   * - core clock
     - ``clk``, 889 ps in ``func``, 10 ns in ``shift``
   * - fabric clock
     - ``hclk``, 2.0 ns in ``func``, 10 ns in ``shift``, unrelated to ``clk``
   * - resets
     - ``rst_n`` (core, active low, asynchronous at the pin), ``hresetn``
       (AHB bus reset, active low, released on an ``hclk`` edge)
   * - modes
     - ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift``
       (``test_mode`` = 1, ``scan_en`` = 1)
   * - estimate stream, slave on ``clk``
     - ``s_est_*``
   * - result stream, master on ``clk``
     - ``m_res_*``
   * - AHB-Lite slave on ``hclk``
     - ``s_ahb_*``
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
   * - size parameter
     - ``LANES``, 16 planned, 12 to 20 allowed

The ports are listed in Llanrwst-CPR interface, section Ports.

Data flow
---------

.. code-block:: text

   s_est -> writer -> 8 banks 256x64 -> combiner -> CORDIC -> 2 tables 128x64
         -> broadcast -> LANES lanes -> minimum tree -> running best
         -> result queue -> m_res

   beside them: peer sequencer, AHB slave and registers, memory BIST,
   clock gates

Estimates
~~~~~~~~~

An estimate is one packet of 64 beats with two tones a beat. The writer
registers all inputs at the port and writes one word a cycle into bank
``4*dir + peer[1:0]`` at address ``{peer[3:2], beat[5:0]}``, so each bank holds
four peers of one direction. Forward estimates go to banks 0 to 3 and reverse
estimates to banks 4 to 7.

The writer keeps three flags a peer (``F``, ``R`` and ``V``), with the rules in
Llanrwst-CPR interface, sections Peer state and Malformed packets. In short:

- A forward packet clears both directions of its peer at its first beat.
- A second reverse after one forward also clears that forward, so an old
  forward cannot pair with a newer reverse.
- A malformed packet clears both directions of its peer. While the writer
  then discards up to the next TLAST, each discarded beat clears both
  directions of the peer in its TUSER.
- A peer is ready when its reverse completed after its forward and neither
  has been combined.

The banks are single-port, so a write and a combiner read can meet on a bank.
The write wins unless the read lost the previous meeting on that bank, in
which case the write waits one cycle with ``s_est_tready`` low. Neither side
waits twice in a row.

Combine
~~~~~~~

The sequencer serves the peers in the order of their last combine, the
peer combined least recently first, and a combine moves its peer to the end
of that order. A peer is pending from the cycle after it is ready until its
combine starts. The target is the first pending peer in the order that has
not been passed over since it was last ready. While the other table waits
for its search, or that search is in its first
``32 * (ceil(1024 / LANES) - 13)`` cycles, the combine waits for the target,
because a combine of at most 400 cycles that starts then still ends before
the search does. Otherwise it takes the target if it is ready, and else the
first ready peer in the order, and a target that is not ready is passed over
until its next exchange. While a peer stays ready, each combine takes a peer
combined less recently than it, so at most 15 combines of other peers start
before its own. A peer that has gone silent between its forward and reverse
packets holds one wait only, and a peer whose exchanges come far apart
keeps its place for the next one.

A rule that only picks among the peers ready at the instant a table frees
misses the same peers in every turn under periodic input, because the
first-beat wait locks the input's phase to the search. The wait for the
target breaks that lock for the target, and the order of service breaks it
for the peers taken after a wait, since a peer taken then goes behind every
peer that was waiting. Waiting costs no throughput while some peer is ready
when the wait ends. At reduced input rates it can end with none ready, and
the next search then starts late.

A combine that has started always completes. The first beat of a packet for
the peer being combined waits with ``s_est_tready`` low until that combine
ends, which is at most 400 cycles. We chose this over abandoning the combine
and retrying it later, because at full input rate the retry could starve a
peer or stop all results (see the design review table).

The combiner reads one forward and one reverse word a cycle. Bank outputs go
through the 4:1 bank select straight into registers, since the 218 ps access
leaves no room for arithmetic in that cycle. Two complex multipliers (forward
times reverse, no conjugate) give two tone products a cycle over two pipeline
stages. Two word pairs make a carrier group of four tones, whose 35-bit sums
go to the CORDIC.

Phase extraction
~~~~~~~~~~~~~~~~

One iterative CORDIC in vectoring mode turns each group sum into a 16-bit
phase. It runs two micro-rotations a cycle on 27-bit ``x`` and ``y``, so its 14
iterations take 7 cycles a group plus set-up. The combiner waits for it.
Four phases are packed into one 64-bit word, since the macros have no write
mask, and a peer fills 8 words at ``{peer, word}``. The n-th combine writes
table ``n mod 2`` and the search reads the other table, which gives the
ping-pong.

Search
~~~~~~

Batch ``b`` tests hypothesis ``h = LANES*b + l`` in lane ``l``. Each cycle one
group is broadcast to all lanes as ``psi = phi_g - A_g - (LANES*b*K_g mod
2^16)`` together with ``K_g``. Lane ``l`` forms the wrapped residual ``e = psi -
l*K_g`` in 16-bit arithmetic, squares ``e >>> 4`` over two stages and
accumulates the 32 groups. A batch takes 32 cycles and a window
``ceil(1024/LANES)`` batches. Lanes whose ``h`` passes 1,023 in the last batch
report the largest cost. The lane pipeline never stalls, because a search
starts only when its result beat has a reserved place in the output queue.

A two-stage minimum tree over the lanes (cost and lane index, lower index on a
tie) feeds the running best, whose compare and update is one cycle (earlier
batch on a tie). The lowest ``h`` thus wins among equal costs.

Result and control
~~~~~~~~~~~~~~~~~~

``cpr_result`` forms the range ``BASE + h*STEP``, the quality ``cost >> 12``,
the peer and ``h`` into one beat, and holds up to two beats, counting searches
in flight.

The AHB-Lite slave runs on ``hclk``. The registers live on ``clk`` and are
reached by a four-phase request and acknowledge through two-stage
synchronisers. Writes to ``BASE``, ``STEP``, ``OFFSET`` and ``SLOPE`` and reads of
the phase tables need ``IDLE`` (stopped, with no combine, search or result
calculation in flight, and no combined peer waiting for its search) and get
ERROR otherwise. A stop alone is not enough, because a search still finishing
after the stop reads those registers. Searches do not wait for ``RUN``, so a
peer combined before a stop is searched with the settings of its combine. A
BIST start needs ``DRAINED``.

Units and size
--------------

The cell counts are plan estimates before buffering.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - module
     - contents
     - cells
   * - ``cpr_est_writer``
     - port registers, skid buffer, packet check, bank map and arbitration,
       peer flags
     - 1,200
   * - ``cpr_sram_256x64``, ``cpr_sram_128x64``
     - macro wrappers with BIST muxes (8 and 2 copies)
     - 1,800
   * - ``cpr_combiner``
     - bank select, 8 real 16x16 multipliers, group sums
     - 8,000
   * - ``cpr_cordic``
     - CORDIC with two micro-rotations a cycle, phase packing, table write
     - 2,500
   * - ``cpr_search``
     - table read, group broadcast, ``LANES*b*K_g`` term, window control
     - 2,500
   * - ``cpr_lane`` (``LANES`` copies)
     - residual, squarer, accumulator
     - 1,200 each, 19,200 at 16
   * - ``cpr_reduce``
     - minimum tree, running best
     - 2,000
   * - ``cpr_result``
     - range arithmetic, result queue, stream master
     - 800
   * - ``cpr_sequencer``
     - ready tracking, order of service, table states
     - 500
   * - ``cpr_ahb_slave``, ``cpr_regs``
     - AHB-Lite, handshake, register file (about 1,200 flip-flops)
     - 4,000
   * - ``cpr_mbist``
     - March C- controller and comparators
     - 2,500
   * - ``cpr_sync``, ``cpr_reset_sync``, ``cpr_clock_gate``
     - wrappers around cells
     - 200
   * - total
     -
     - about 45,200

The CORDIC is counted at 2,500 cells because each cycle holds two rows of
adders and shifters. These plan figures, with buffers and repair, come near
the statement of work's estimate of 50,000 cells and about 5,500 flip-flops.
``LANES`` is fixed at the first synthesis as the value in 12 to 20 that comes
nearest 50,000 cells, and the outline follows from that netlist.

The first synthesis measured far less (First synthesis and the lane count, in
runs/). A lane came out at about 500 cells, so ``LANES`` is 20, the largest
value allowed, and the block has 31,017 logic cells with 5,728 flip-flops in
the signed-off layout of run signoff-3. No logic is added to reach the
estimate.

Pipeline and latency
--------------------

A combine runs as follows (estimate in cycles).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycles
   * - start to the first word pair in the read registers
     - 3
   * - two multiplier stages and the group sum
     - 3
   * - CORDIC per group (set-up 1, 7 double steps, output 1)
     - 9
   * - 32 groups through the CORDIC
     - 288
   * - packing and the last table write
     - 2
   * - combine, start to last table write
     - about 300 (limit 400)

The budget from the last broadcast of a window to ``m_res_tvalid``, with the
queue empty and ``m_res_tready`` high, is 10 cycles.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - stage
     - cycles
   * - residual
     - 1
   * - square
     - 2
   * - accumulate
     - 1
   * - minimum tree
     - 2
   * - running best (compare and update)
     - 1
   * - range and format
     - 2
   * - output register
     - 1
   * - total
     - 10

An assertion in the RTL checks the 10 cycles.

Throughput
----------

The search sets the rate. A window takes ``32 * ceil(1024 / LANES)`` cycles.
The next search may start its first broadcast right after the last broadcast
of the one before, and a combine (about 300 cycles) runs into the free table
while the current search runs. With ready peers waiting, the lanes therefore
do not wait for the combiner, and the gap between result beats is the search
length plus a few cycles of start-up.

Where ``LANES`` does not divide 1,024, the rounding of the last batch counts
against the overhead target of under 100 cycles a peer.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - batches
     - search cycles
     - 32768 / ``LANES``
     - rounding (cycles)
   * - 12
     - 86
     - 2,752
     - 2,730.7
     - 21.3
   * - 14
     - 74
     - 2,368
     - 2,340.6
     - 27.4
   * - 16
     - 64
     - 2,048
     - 2,048
     - 0
   * - 20
     - 52
     - 1,664
     - 1,638.4
     - 25.6

At 20 lanes the block gives about 676,000 results a second (one every 1,664
cycles), so with 16 active peers each is ranged once in every 16 results,
about every 24 us. An exchange is 128 beats, so input at full rate brings
13 exchanges per search. The engine ranges the newest complete exchange of
each active peer in turn (see Combine), and older ones are replaced before
they are combined.

The input waits only for a lost bank meeting (one cycle at a time), for
the combine of its peer (at most 400 cycles, once a combine), during BIST and
around reset.

In the power-virus run (input at full rate in peer order, at most 20,000
cycles) the first reverse estimate completes near cycle 1,090 and the first
beat leaves near cycle 3,450. About nine beats leave in 20,000 cycles
(estimate). The workload run reports the mean gap between beats in steady
state, and checks each gap and the number of beats.

Clocks, resets and modes
------------------------

``clk`` and ``hclk`` are unrelated. Every crossing between them goes through
``cpr_sync`` or is held data qualified by a synchronised handshake.

.. list-table::
   :header-rows: 1
   :widths: 35 15 15 35

   * - signal
     - from
     - to
     - scheme
   * - register request
     - ``hclk``
     - ``clk``
     - two-stage synchroniser
   * - acknowledge
     - ``clk``
     - ``hclk``
     - two-stage synchroniser
   * - address, write data, write flag
     - ``hclk``
     - ``clk``
     - held while the request is up
   * - read data, error flag
     - ``clk``
     - ``hclk``
     - held while the acknowledge is up
   * - core reset
     - ``clk``
     - ``hclk``
     - two-stage synchroniser
   * - ``rst_n``
     - pin
     - ``clk``
     - ``cpr_reset_sync``, both edges

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one
destination period or less, with ``set_false_path -hold``.

Resets
~~~~~~

ASAP7 scan flip-flops have no asynchronous clear, so every flip-flop has a
synchronous reset and the clocks must run during reset. Coarse clock gates are
open while their domain is in reset, or the registers behind them would not
see it.

``rst_n`` enters ``cpr_reset_sync``, two plain flip-flops that synchronise
both edges. The core reset begins and ends two ``clk`` edges after ``rst_n``
falls or rises. ``s_est_tready`` and ``m_res_tvalid`` are gated with that
clocked reset at the port, so both handshakes change only on ``clk`` edges and
neither stream completes a transfer while the core is in reset. A gate on the
raw ``rst_n`` could change a handshake just before a clock edge. In test
mode the synchroniser is bypassed and the core reset follows ``rst_n``.

``hresetn`` is the fabric domain's synchronous reset directly, with no
synchroniser, so the slave takes the first address phase after the reset. It
is timed as an ``hclk`` input with the AHB budget. The handshake's address,
data and flag registers have no reset and load only while the handshake is
idle, so a reset on one side does not change what the other side samples.
After a fabric reset, the request rises only once the synchronised
acknowledge reads low. After a core reset, the core acts only on a request
that it has seen rise from low.

The minimum reset lengths are in Llanrwst-CPR interface, section Resets (24
``clk`` and 12 ``hclk`` cycles, whichever is longer). They are derived from the
longest sequence that a reset must clear.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - step
     - ``clk``
     - ``hclk``
   * - ``rst_n`` through the synchroniser
     - 2
     -
   * - clock gates open, registers take the reset
     - 2
     -
   * - core reset seen by the fabric side
     - 1
     - 3
   * - a caught handshake withdraws (two crossings each way)
     - 6
     - 6
   * - sum
     - 11
     - 9

We doubled the ``clk`` count and rounded the ``hclk`` count up to 12, which
costs nothing at start-up. At the functional clocks the minimum is 24 ns for
either reset.

Modes
~~~~~

``func`` holds ``test_mode`` and ``scan_en`` at 0 by case analysis. ``shift``
holds both at 1 and runs both clocks at 10 ns from the tester. The TAP on the
modem die drives ``test_mode`` as a static input, and ``scan_en``. The flow
times one constraint set with both left free, so that shift paths get hold
repair, and sign-off times the two modes apart.

Test and scan
-------------

- All flip-flops except the two stages of ``cpr_reset_sync`` are swapped to
  ``SDFHx*`` after the floorplan. ``SDFHx1`` has only a QN output, so a chain
  inverts at each stage, and the shift simulation models that.
- The flip-flops are stitched by location into 8 chains after the first global
  placement. A chain does not cross a clock domain, so the ``hclk`` flip-flops
  (about 100, estimate) form one chain and the ``clk`` flip-flops the other
  seven, about 770 each. A pattern then shifts in about 7.7 us at 100 MHz.
- No chain ends on the first stage of a synchroniser.
- Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``cpr_clock_gate``, with SE
  driven by ``scan_en`` so that shift clocks every flip-flop. Coarse gates cover
  the lane array, the combiner and CORDIC, BIST and the register file.
  Synthesis infers fine gates on enable registers.
- OpenSTA leaves registers behind a gate whose SE is held at 1 untimed, so the
  flow repairs shift hold with ``scan_en`` left free.

Memory BIST runs March C- on all ten macros in parallel at the core clock,
through muxes in the SRAM wrappers. March C- takes 10 operations a word, so the
256-word banks need 2,560 cycles. With a few cycles of read latency and
control this stays within the 2,700 cycles that the interface allows.

BIST fault walk
~~~~~~~~~~~~~~~

BIST is only as good as its compare, and a compare bit that sees nothing
passes every run on clean memories. The testbench's ``bist`` run therefore
ends with a walk that makes the macros fail, one stuck cell at a time,
through the fault that the macro models take (Llanrwst-CPR interface,
section Memory faults in simulation). The plan comes from March C- itself.
A cell stuck at 1 shows in the reads that expect the all-zeros word, and a
cell stuck at 0 in those that expect all ones, so each bit of the compare
needs a fault at each value.

- Each pass places at most one stuck cell in each macro. Two cells in one
  macro would let one hide the other's dead compare bit, while the macros'
  own flags keep faults in different macros apart, so all macros fail in
  the same pass.
- Over the walk every macro takes every bit of its word at both values:
  128 faults for a 64-bit macro and 256 for a wide bank, both halves of its
  word included. The two faults of a bit follow each other, and the bits
  follow a stride that is prime to the width, so that neighbouring macros
  differ in bit and address.
- A quarter of the bit pairs sit at address 0 or at the last address (255
  or 127), the ends at which March C- turns, and the rest inside the array.
- Split passes leave the macros clean whose index has a given value in one
  bit, so that for any two macros a pass has the first failing and the
  second clean, and a flag that answers another macro's fault shows.
- The walk has 132 passes at the levels with eight banks (124 in which
  every macro fails and 8 split passes) and 259 at the wide-bank
  derivative (253 and 6), whose tables fail in 128 of them, followed by
  one clean pass.

After each start the testbench checks that ``BIST_RESULT`` reads 0, that no
flag of a clean macro rises while BIST runs, that the flags at ``done``
are the predicted ones (in the wide-bank derivative both peers' flags of a
failing wide bank), and that the input is held for exactly the cycles of a
clean run (2,562). The clean pass at the end must read ``done`` alone. The
walk adds about 345,000 ``clk`` cycles to the ``bist`` run at the levels with
eight banks and about 675,000 at the wide-bank derivative, which is 2 to 4 s
of RTL simulation a level, and it runs whole on the netlists too.

The walk places stuck cells only. Faults between cells, in the address
decoders or slow to switch are left to March C- as specified, and no
fault is placed while the engine reads or writes the macros.

Two bad cases show that the walk can fail: with the stuck cell taken out
of a copy of the models the flags of the faulty macros are missing, and
with a copy of the testbench that predicts no flag the first flag is taken
for a fault of a clean macro (``make bist-walk-bad-models`` and
``bist-walk-bad-predict``, both in CI).

Floorplan
---------

The outline is a 3:2 rectangle at 56% utilisation, counting cells, taps and
macros over the core. It was fixed at RTL freeze from the measured netlist and
stands in the floorplan settings as 174.150 x 116.100 um. The plan estimate
came first.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area (um2)
   * - 5,500 ``SDFHx1`` at 0.36 um2
     - 2,000
   * - 44,500 other cells at about 0.074 um2 (five sites)
     - 3,300
   * - taps (about 3,900 at 0.029 um2)
     - 100
   * - 8 banks of 16.72 x 42 um
     - 5,618
   * - 2 tables of 16.72 x 21.6 um
     - 722
   * - total
     - 11,740
   * - core at 56%
     - 20,960, so 177 x 118 um

At 20 lanes the cells would grow by about 510 um2 and the core to about
181 x 121 um.

The frozen netlist at 20 lanes was smaller than planned. At the floorplan it
has 4,895 um2 of cells with their scan flops, 88 um2 of taps and 6,340 um2 of
macros, 11,323 um2 in all. At 56% that is a core of 20,220 um2. The 3:2
rectangle of that area, rounded up to the site grid (0.054 um) in width and
to the row grid (0.270 um) in height, is the outline.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - width (3,225 sites of 0.054 um)
     - 174.150 um
   * - height (430 rows of 0.270 um)
     - 116.100 um
   * - die and core area
     - 20,218.8 um2
   * - utilisation reached at the floorplan (run signoff-3)
     - 56.00%

The floorplan stage draws this outline whatever the netlist, and reports the
utilisation that the netlist reaches in ``reports/floorplan.txt``. A later
netlist therefore moves the utilisation, never the outline.

Placement
~~~~~~~~~

- The eight banks stand in the western half in two rows, forward banks 0 to 3
  along the north edge and reverse banks 4 to 7 along the south edge. Their
  pins are all on one long edge (M4). In each row two pairs are mirrored so
  that the banks of a pair face a shared pin channel of 12 to 15 um. With
  halos a row is about 100 um wide and 44 um high.
- The writer, bank selects, read registers, combiner and CORDIC sit in the
  strip between the rows, about 30 um high, so forward words come from the
  north and reverse words from the south.
- The two phase tables form a column about 22 um wide east of the bank rows,
  pins facing east towards the search control.
- The lane array, the minimum tree and the result unit fill the remaining
  eastern part, about 55 um wide, with the broadcast entering from the west and
  the result port at the east edge. About 24,500 cells (estimate) at the block
  density need about 43 um of that width. A partial placement blockage keeps
  the lane array's density at the block average. A blockage frees sites but
  not tracks, so the lane array's straps are in the first grid and the ECO only
  adds to them.
- Macros sit on the placement grid with 2 um halos on their non-pin edges and
  wider ones on pin edges as global routing shows. They stand flush with the
  core edge, since rows under 14 um get no taps. Each macro input needs about
  50 ps of hold at each corner, so room for a few hold buffers is left beside
  the pins.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - count
   * - west
     - estimate stream, AHB-Lite, ``clk``, ``hclk``, ``rst_n``, ``hresetn``
     - 162
   * - east
     - result stream
     - 66
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 18

The bank rows cover the west edge except for the 30 um strip between them.
That strip takes all 162 west pins at about 0.18 um a pin (one pin every
fourth M4 track), so no port wire has to cross a bank. The south pins stand
east of the reverse bank row.

Power grid and IR drop
----------------------

VDD and VSS bumps lie on a 50 um grid centred on the die and alternate in both
directions, which gives 12 bumps on the plan outline (6 VDD, 6 VSS). Each bump
is taken as a 16 um square pad, with a feed point on every M9 strap under it.

The grid has M1 and M2 rails, M5 and M6 straps, M7, and interleaved VDD and
VSS straps on M8 and M9, packed as closely as the rules allow. M8 and M9
carry nothing else. The macros block M1 to M4, so over the banks the M5 straps
reach the macros' M4 supply pins, and M7 is tightened over the banks and the
lane array. Vias between M6 and M7 and between M8 and M9 get a cut pitch that
meets the deck's spacing.

The IR budget is derived as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - limit, per rail at TT (0.7 V), at 1.25 times the virus power
     - 3%
   * - same limit at the virus power (drop is linear in current)
     - 2.4%, 16.8 mV
   * - macros, 8 x 6 mW and 2 x 3.5 mW
     - 55 mW
   * - logic (estimate)
     - about 35 mW
   * - block at the virus power (estimate)
     - about 90 mW, 129 mA
   * - power density over the core
     - about 4.3 W/mm2
   * - mean current a VDD bump
     - about 21 mA

The macros count exactly the given figures. Their Liberty files also carry
about 3 mW of clock and leakage power each, so timing and power analysis read
run-time copies of those views with the power removed and the timing
unchanged. Otherwise the macros would count about 87 mW.

The load is not even. The west half holds the eight banks (48 mW over their
5,618 um2 of footprint, about 8.5 W/mm2) and about 15 mW of logic, so its
three VDD bumps carry about 30 mA each. The eastern three feed the tables
(7 mW) and the lane array (about 20 mW on about 6,500 um2), about 13 mA each.
These shares are estimates. The banks and the lane array are therefore the
hot spots, and the M8 and M9 straps must spread the western current towards
the eastern bumps.

A known ASAP7 case at 1.6 W/mm2, with the bumps of each rail 50 um apart,
has 1.3% of drop with pad-wide feeds and 2.7% with one feed point a bump.
Scaled linearly to 4.3 W/mm2 this gives about 3.5%, and up to about 5%
because our bumps of one rail lie further apart (71 um on the diagonal). Our
grid therefore needs half to two thirds of that case's resistance. That is
why M8 and M9 are close-packed and M7 is tightened
over the hot spots from the first floorplan. An early drop estimate runs on
every placed layout. Hot spots that remain after timing closure are cleared
by the ECO on the closed database, which adds straps and vias and spreads the
clock buffers out of the lane array, with timing, skew and DRC clean after it.

The virus cannot enable all eight banks in one cycle (the writer uses one and
the combiner two), so the given SRAM figures stand for bank activity in the
analysis.

IR-drop ECO
-----------

The ECO is a second sign-off level, ``cpr_top_eco``, with the same locked
limits. It starts from the routed database of ``cpr_top`` before its fill,
which the flow rebuilds unchanged, and works on a copy under ``build/eco``.
The RTL, the constraints and the flow's stages stay as they are, and no patch
is needed.

The signed-off layout of ``cpr_top`` (run signoff-3) drops 10.19 mV on VDD
and 11.05 mV on VSS, against 16.8 mV. The worst tiles are not in the lane
array. They lie in the rows of the pin channels between facing banks, at the
north and south die edges, 10 to 11 mV against 5 to 7 mV elsewhere. The
worst pin of each rail there is the clock buffer of a bank's clock pin
(``clkbuf_0_macro_clock*``, about 20 uW each). It stands at the far end of a
rail segment whose only via stack up to M5 is 3 to 4 um away, so its current
runs along the 18 nm M1 and M2 rails (about 28 ohm/um together). The other
hot tiles are the bank macros' own supply points at the die edges, which are
furthest from the bumps of their rail.

The ECO works by script in three stages.

- Hot spots. The sign-off run's voltage files of both rails are reduced to
  10 um tiles, as in the run records. Every tile whose worst drop reaches
  80% of its rail's worst is treated, 14 tiles in all on that layout.
- Straps and vias. Next to each of the worst pins of a treated tile, a new M5
  strap with a via stack to every rail of its net that it crosses, and a via
  to the M6 strap of its net, is placed wherever the signal wires leave room
  for it, checked shape by shape on M3 to M6 and the cut layers. The pin
  channels carry the bank pins' M4 wires, so few such places exist. The grid
  also leaves a band between the south edge and the first M8 strap, and
  between the west edge and the first M9 strap. Where treated tiles lie along
  such an edge the band gets a strap of their net, split halfway between
  tiles of the two nets, with vias to every crossing strap of that net below
  and above. No cell moves in this stage. Signals stay on M2 to M7.
- Clock buffers. A 5 um bin that holds four lane registers or more is inside
  the lane array. Every clock tree buffer in such a bin moves to a free site
  in a bin that holds fewer, at most three moved buffers a bin, within 25 um
  and not into a treated tile, which puts them on the array's edges and in
  the rows between its lane groups. The lanes also fill the rows under
  phase table 1 and the channel between reverse banks 6 and 7, so a buffer
  there can stand over 20 um from any open bin. Three a bin still keep the
  buffers about 1.7 um apart. Up to eight
  such places with the least detour are timed for each buffer on placement
  parasitics at SS, and the buffer takes the one where its latest sink's
  arrival moves least. A place must have a via stack within 3 um on both
  rails, since a buffer on a long unfed rail segment raised the drop to
  1.86% in a trial. The tree is settled from the root down, each level
  timed with its moves in place. A clock buffer outside the array in a
  treated tile moves towards the nearest M5 strap of the tile's rail, to
  the nearest free site that is not in an array bin. A buffer in the array
  takes the move above even where its tile is treated, so no move puts a
  clock buffer into the array. Only the moved buffers
  are legalised, every other cell being held, and only the nets on their
  pins are routed again.
- Hold. The routed ECO is extracted and timed at FF with the constraints'
  8 ps uncertainty. Buffers are added only where hold is below 1 ps, which
  covers the 0.2 to 0.5 ps by which this estimate read above sign-off,
  with every start cell held so that a repair only adds delay buffers.

The flow's last stage then fills the rows and writes the final views, and
the sign-off command runs on the ECO's layout with a frozen table that keeps
ports, logic, pins, pin order, outline and placement, except for the moved
buffers, whose names the ECO writes into the table.

The ECO's own targets were set before its recorded run, from the drop of
``cpr_top`` and from a trial of the three stages on the same database.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - target
     - value
   * - worst static drop, either rail (sign-off goal)
     - at most 1.59%, 8% under the 1.74% of ``cpr_top``
   * - worst drop of each rail (drop maps of the run record)
     - at least 8% under that of ``cpr_top``: VDD at most 10.47 mV, VSS at
       most 11.19 mV
   * - clock tree buffers inside the lane array (project check)
     - at most 7, a tenth of the 74 that release 1.0's ``cpr_top`` had
       there (76 in the present layout)
   * - setup and hold slack, every mode and corner
     - not negative
   * - clock skew over all sinks of ``clk``
     - within 80 ps, macro clock pins included
   * - router violations, DRC
     - none

The trial gave about 11% on each rail. Most of it comes from the clock
buffers moved next to a via stack, the rest from the new straps. In release
1.0 the lane buffers went to the nearest open bin, and a leaf moved 22.5 um
launched the worst setup path 58 ps after its capture (5.6 ps of setup
lost), after which 179 hold buffers restored a 10 ps margin on a global-route
estimate. Release 1.1 chooses each place by the arrival at its sinks and
repairs hold only on the extracted timing. On release 1.0's base this moved
all 74 lane buffers with a mean arrival change of +3.3 ps (worst +12.9 ps)
and needed no hold buffer.

Spare cells
-----------

A fix after tapeout is made in metal only, so that the base masks are used
again. The layout therefore carries clusters of spare cells from release 1.1
on. The global placement stage places them by script after the cells are
spread and before the scan stitch.

- Reach. An ECO net should not run further than about 20 um from a register
  to its spares. Counted along x and y, a square grid of pitch p reaches every
  point within p, so the grid pitch is 20 um. It is centred on the core, and a
  grid point on a macro or its pin halo gets no cluster.
- The registers that no grid cluster reaches lie in the pin channels between
  facing banks and beside the macros. The stage adds a cluster at the worst of
  them until every register is within 20 um of one. Clusters keep 10 um from
  the north and south edges, whose pin channels hold the block's worst drop,
  and serve those rows from further in.
- Mix. A cluster holds what a small fix needs: two NAND2, two NOR2, two
  inverters, an AO21, an OA21, an XOR2, a BUFx4, a BUFx12f for a long wire,
  a tie-high cell, a tie-low cell for the inputs and one scan flip-flop
  (``SDFHx1``), 14 cells and 1.62 um2. The two clusters nearest the register
  read data add three NOR2, two NAND2 and an AO21 for an address decode.
- Gates have every input on their cluster's tie-low cell and carry
  ``dont_touch``, so that repair never removes or resizes them. The flip-flop
  has D on the tie cell and is an ordinary sink of ``clk`` and a member of a
  scan chain, so the tree, the chains, the placement report, the floorplan
  check and the shift simulation treat it like any register. An ECO rewires
  only its D and the load on its QN.

On the frozen netlist this gives 41 clusters, 32 on the grid and 9 added for
reach, 586 cells (1.9% of the 31,017 logic cells) and 67 um2, and the
farthest register lies 19.8 um from a cluster (run signoff-5). The outline
stays as it is, so the utilisation rises by 0.37 points, 0.33 of them the
spares' own area and the rest from repair buffers.

Revision B
----------

Revision B changes two register fields of revision A in metal only. The
interface note gives both revisions' values. One RTL source holds both, and
revision B is selected by the define ``CPR_REV_B`` in its own design file.

- ``ID`` version reads 2.
- ``STATUS`` bit 6, ``RES_STALL``, reads a register that samples
  ``m_res_tvalid`` and not ``m_res_tready`` at every ``clk`` edge.

Revision A's synthesised netlist is release 1.10's. The two revisions'
syntheses are proved equal register by register, with the D inputs of
read-data bits 6, 8 and 9 cut in both (``make revision-equivalence``), so
the patch needs only those three bits and the stall register.

The patch
~~~~~~~~~

No tool computes a metal patch, so the stage builds the smallest logic on
existing nets and finds every net and spare by query.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - function
     - spare logic
   * - address bits
     - each bit taken after the inverter or buffer that follows its request
       register, with a spare inverter where only a buffer does. A new branch
       on a request register's QN costs the read paths tens of picoseconds.
   * - word 0 and word 2
     - bits 4 to 11 zero: four NOR2 on neighbouring bits, two NAND2, a NOR2.
       ``is_id`` adds bits 2 and 3 zero, ``is_status`` bit 3 one and bit 2
       zero (two NOR2, an inverter, two AO21 with one input tied low)
   * - stall register
     - the spare flop nearest the result unit, D = ``m_res_tvalid`` and not
       ``m_res_tready`` (an inverter and a NOR2). ``m_res_tready`` has no
       minimum input delay, so its leg passes two spare BUFx4 for hold.
   * - stall to the read data
     - the flop's QN through one BUFx12f for each 40 um and an inverter
       beside the register, about 95 um from register to register
   * - bit 8
     - ``d & !is_id``, a NOR2 on the complement that the read multiplexer's
       last inverter already drives
   * - bit 9
     - ``d | is_id``, an OA21 with one input tied high
   * - bit 6
     - ``d | (is_status & stall)``, an AO21

Each last gate stands beside its register on the wire that the read
multiplexer already drives there, ahead of the register's clock gate, so the
word that an access loads holds still while the acknowledge crosses to
``hclk``. The new paths are the address decode (``hclk`` to ``clk``, bounded
by the crossing's 889 ps) and the stall register's leg (``clk`` to ``clk``).

Routing
~~~~~~~

The stage starts from the final, filled layout of ``cpr_top_eco``. It moves,
adds and removes no cell. Every net whose pins change loses its wiring and
is routed again, and no other wire may move. The router moves neighbours and
clock trunks whatever their wire type says, so the routing runs in a scratch
design read from the DEF, in which every other net is a special net whose
wires and vias are fixed shapes. Clock wires under a non-default rule get
guard shapes at the rule's spacing for the first pass. Only the changed nets'
new wiring is spliced back into the patched DEF, and the stage checks that
every other section and net of the DEF is byte for byte the same.

In run rev-b-1 the patch took 25 spare cells and changed 48 nets. 47 of
them were routed, 1,023 um of wire on M2 to M7 with vias V1 to V6, and the
48th, the inverter output that bit 8 no longer uses, kept only its driver.
The router ended with no violation and no antenna fault, and every other
part of the DEF stayed byte for byte the same. The layers that the patch
changes are therefore M1 to M7 and V1 to V6, M1 for the lower enclosures
of the new V1 vias. V0, V7, M8, V8, M9 and V9 stay those of revision A,
and the frozen table of ``cpr_top_rev_b`` holds them.

Targets of revision B
~~~~~~~~~~~~~~~~~~~~~

``cpr_top_rev_b`` has the locked limits of ``cpr_top``. Its own goals were
set before its first recorded run.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - goal
     - derivation
   * - worst static drop, either rail
     - at most 1.59%
     - the drop goal of ``cpr_top_eco``. The patch adds the switching of 26
       small gates to a grid that it leaves as it is.
   * - setup slack, every mode and corner
     - at least +16.9 ps
     - the +21.1 ps of ``cpr_top_eco`` (run layout-1.11), less 3.1 ps that
       the flow's estimate gave the ``RESULTS`` counter path for the new
       branch on the ``m_res_tready`` repeater in release 1.1, and 1 ps of
       coupling to the new wires
   * - hold slack, every mode and corner
     - at least +3.9 ps
     - the +4.91 ps of ``cpr_top_eco`` (run layout-1.11), less 1 ps of
       coupling, rounded down. The ready leg into the stall register has two
       spare buffers for hold, and the address decode is a crossing with no
       hold check.

The new paths themselves have far more slack than these goals: the decode
has the crossing's 889 ps and the stall register's leg a whole ``clk``
cycle.

Speed grade 1.25 GHz
--------------------

The modem's next product runs the block at 1.25 GHz. Release 1.2 adds that
grade as the level ``cpr_top_fast``: revision B's function with ``clk`` at
800 ps, in the outline and bump grid of ``cpr_top``. It is a tapeout with
masks of its own. Since release 1.7 it also has ``cpr_top``'s pins. Its pins
stage takes the layer, place and size of every one of the 246 pins from
``cpr_top``'s pin placement, as the power-recovery level does, so the chip
takes either grade with one abstract (see `Pin-compatible re-spin`_).

The other levels stay as they are. What the grade changes sits under the
define ``CPR_FAST``, in the grade file of the constraints, in the level's own
settings file and in its own build folders, and the defaults build the
released files of the other levels. ``make signoff`` compares the released
netlists and final layouts with their recorded sums (see `Sign-off`_).

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

The blocks on both streams move to the same grade, so each stream budget
keeps its share of the period. Whatever is counted in cycles stays, so the
peer rate rises with the clock by 11%.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - target
     - base grade
     - 1.25 GHz grade
     - derivation
   * - ``clk`` in ``func``
     - 889 ps
     - 800 ps
     - the product's clock
   * - ``clk`` uncertainty, skew
     - 27 ps setup, 8 ps hold, skew within 80 ps
     - the same
     - the same clock source and tree
   * - ``hclk``, ``shift``
     - 2.0 ns, 10 ns
     - the same
     - the fabric and the tester do not change
   * - estimate stream
     - 356 ps
     - 320 ps
     - 40% of the period
   * - result stream
     - 445 ps
     - 400 ps
     - 50% of the period
   * - AHB-Lite
     - 1.1 ns
     - 1.1 ns
     - a share of ``hclk``
   * - ``hclk`` to ``clk`` crossings and ``rst_n``
     - bounded at 889 ps
     - bounded at 800 ps
     - one destination period
   * - latency, running best
     - 10 cycles, 1 cycle
     - 10 cycles (8.0 ns), 1 cycle
     - counted in cycles
   * - lanes, overhead a peer
     - 20, at most 99 cycles
     - 20, at most 99 cycles
     - counted in cycles
   * - peer rate at 20 lanes and 99 cycles of overhead
     - 0.648 a microsecond
     - 0.719 a microsecond
     - 1 / (1,737.4 cycles times the period)
   * - power-virus run
     - 20,000 cycles (17.8 us)
     - 20,000 cycles (16.0 us)
     - counted in cycles
   * - SLVT share
     - at most 32%
     - at most 32%
     -
   * - SRAM power in the drop analysis
     - 6 and 3.5 mW
     - 6.67 and 3.89 mW
     - scaled with the access rate, by 889/800
   * - static drop, each rail
     - 2.4% at the virus power
     - 2.4% at the virus power
     - 3% at 1.25 times the virus power, since the drop is linear in the
       current
   * - outline, pins, bumps
     - 174.150 x 116.100 um, 246 pins, 4 x 3 bumps
     - the same, every pin on ``cpr_top``'s layer, place and size
     - either grade fits the modem's slot with one abstract

The bench takes its ``clk`` period from the level's design file, 0.799 ns,
within 1% of the 800 ps that timing uses. At exactly 800 ps five ``clk``
cycles would equal two ``hclk`` cycles, and the crossing and reset runs would
see two alignments of the clocks only.

Trial at 800 ps
~~~~~~~~~~~~~~~

We synthesised revision B against the grade's constraints and took it
through placement, the tree and routing with scan flops, clock gates, OCV and
uncertainty in (run fast-1). Placed timing at SS with ideal clocks was
+14.1 ps, and sign-off timing of the routed trial +19.8 ps of setup and
+9.6 ps of hold. No class of paths was short, so no stage was cut. The
worst path of each class, from ``make path-classes`` on the trial's
extracted parasitics (the project's own report, about 2 ps below sign-off):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - class
     - ``cpr_top`` at 889 ps
     - trial at 800 ps
   * - combiner after the bank read
     - +21.2 ps
     - +19.7 ps
   * - lane residual, square and accumulate
     - +20.7 ps
     - +21.5 ps
   * - reduction and running best
     - +30.3 ps
     - +25.2 ps
   * - ``m_res_tready`` into the result queue
     - +71.4 ps
     - +27.4 ps
   * - ``RESULTS`` counter
     - +16.9 ps
     - +55.8 ps
   * - CORDIC
     - +31.3 ps
     - +38.6 ps
   * - ``hclk`` to ``clk`` crossings
     - +75.5 ps
     - +69.7 ps

The crossing from ``u_ahb.req_addr_q`` to the phase-table address, which
the plan expected about 15 ps short at 800 ps, kept its margin: repair
shortened it by as much as the bound shrank. The CORDIC keeps its two
micro-rotations a cycle.

The one RTL change is structural. At 889 ps the ``RESULTS`` counter's path
from ``m_res_tready`` kept its margin only through the gates that repair
happened to remap (run signoff-5), and in the trial it had +55.8 ps for the
same reason. Under ``CPR_FAST`` the handshake is registered beside the
register file and counted one cycle later, so the counter's path starts at a
register (+59.3 ps in run fast-2). The interface note gives the one-cycle
delay of the count. Latency and the running best are untouched, and the
RTL's latency assertions hold in every bench run of the grade.

Layout of the grade
~~~~~~~~~~~~~~~~~~~

The grade uses the floorplan, pins, spares and tree settings of
``cpr_top``. One routing setting and one grid setting differ. Repair at
800 ps adds cells and wire, 3.9% more M4 demand at global route than in
``cpr_top`` and five times the repair buffers in front of phase table 0's
pins, and with a fifth of every layer held back from global routing the
second global route ended one M4 track short below the gap between banks 1
and 2. The grade holds back 15%, which leaves M4 at 27% use overall, and the
router ends without violations. Setup and hold repair take margins of their
own (see `Pin-compatible re-spin`_).

The grid keeps ``cpr_top``'s layers and pitches, but since release 1.9 its
core straps stop 1.9 um from the macros in place of at their 2 um
keep-outs. The row just above phase table 0 starts exactly at that
keep-out, so its ``VSS`` rail from x 101 to 103.5 um had no via up, and
with a clock gate placed on it the first sign-off of release 1.9's netlist
read 19.1 mV (2.73%) on that rail alone. The wide-bank derivative met the
same fault and takes the same setting.

Release 1.2's layout of the grade (run fast-2) placed each edge's ports by
wire length within ``cpr_top``'s regions, so 240 of its 246 pins stood
elsewhere. It signed off with +22.2 ps of setup at SS and +10.8 ps of hold
at FF, and release 1.7 replaces it.

Pin-compatible re-spin
~~~~~~~~~~~~~~~~~~~~~~

With pins of its own the grade needed a second abstract for the same slot
in the chip. Release 1.7 therefore lays the grade out again with
``cpr_top``'s pins, as new masks of the same product. The level keeps its
name, its released synthesised netlist (release 1.2's), its RTL, its locked
limits and its outline. The layout and two repair settings change. The
floorplan check compares all 246 pins with ``cpr_top``'s on the placed and
the final layout and fails on one moved pin (``make
fast-pin-place-check-bad``, in CI).

Margin is not given away for the pins. Two goals were added to the grade's
locked limits before the re-spin.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - goal
     - value
     - derivation
   * - setup at SS
     - at least +19 ps
     - release 1.2's +22.2 ps, less what one placement may move
   * - hold at FF
     - at least +10 ps
     - release 1.2's +10.8 ps

Repair stops near zero slack in the flow's own timing, so it must aim at
these floors. Both margins are level settings, and their defaults keep the
other levels as they are.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - setting
     - default
     - grade
     - derivation
   * - setup repair margin at SS
     - 0 ps
     - 13 ps
     - the +19 ps floor less the 6.6 ps by which the flow reads setup under
       sign-off
   * - hold repair margin at FF
     - 10 ps
     - 13 ps
     - the +10 ps floor, 0.9 ps lost by the routes after the last repair,
       0.65 ps read under the flow by sign-off, and 1.5 ps to spare

Without a setup margin a repaired path would sign off near +7 ps, under
the floor, and never show as short in the flow. The plan
set hold repair at 11.5 ps, because the flow reads hold up to 0.5 ps over
sign-off. That margin signed off at +9.95 ps in the first trial of run
fast-4, on a scan path in the combiner (``u_comb.high_qi[0][13]`` into
``u_comb.product_qi[0][21]``). Hold is last repaired on the global routes,
and the path read +10.6 ps on the detailed routes in the flow. The margin
was raised to 13 ps, and nothing else changed.

Where the pins cost
^^^^^^^^^^^^^^^^^^^

The plan expected the estimate stream to pay for the pins. With
``cpr_top``'s pins its input class reads +42.1 ps at 889 ps and a 356 ps
budget, so at 800 ps and 320 ps, with 53 ps less room, it scales to about
-11 ps, on ``s_est_tvalid`` into the writer's entry registers. Release
1.2's wire-length order had lifted that path to +23.7 ps. We read the cost
twice, to keep what routing and the tree add apart from what the pins
cost.

- Placement against placement (run fast-3). The grade's flow was taken to
  placement from the same netlist with its own pins and with ``cpr_top``'s,
  both with the 13 ps setup margin, and the paths by class were read with
  estimated wires and ideal clocks. No class lost more than one placement
  differs from the next. The CORDIC lost 3.2 ps, and the worst path from
  ``s_est_tvalid`` gained 19.6 ps.
- Routed against release 1.2's layout (run fast-4 against fast-2), on
  sign-off's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - worst path of the class at SS
     - fast-2
     - fast-4
   * - combiner
     - +23.0 ps
     - +29.9 ps
   * - lane residual, square, accumulate
     - +22.0 ps
     - +33.4 ps
   * - reduction and running best
     - +20.0 ps
     - +40.3 ps
   * - ``m_res_tready`` into the result unit
     - +22.4 ps
     - +68.1 ps
   * - estimate stream in (port budget)
     - +23.7 ps
     - +95.2 ps

The expected cost did not appear. ``s_est_tvalid`` stands within 1 um of
its place in release 1.2's layout (y 58.38 against 57.42 um), and the
writer's entry registers sit as close to it as before, so the pins did not
move this path. The setup margin did. In fast-2 repair had left this path
near zero slack in the flow, and now every path is repaired to 13 ps there.

We made no RTL change, because no path came near the +19 ps floor. The
closest class is the combiner at +29.9 ps. A region that held the writer's
port registers (``ready_q``, ``count``, ``write_entry``, ``read_entry``)
beside the estimate pins was tried at placement (run fast-5). It gained
24.7 ps on the input paths and lost 132.7 ps on ``s_est_tready``, whose
reset gate stays with the reset tree, and 3 to 11 ps on every core class,
so the layout keeps no guide. The entry enables keep the flow's buffering
(one buffer per entry for 43 to 47 registers), since their paths have
48.6 ps more than the worst input path.

Drop and sign-off
^^^^^^^^^^^^^^^^^

The drop map after the tree (run fast-4) reads 1.70% on ``VDD`` and 1.92% on
``VSS``, in the south bank pin channels (``VDD`` at x 60 to 80 um, ``VSS``
at x 20 to 40 um), where release 1.2's layout had 1.79% and 1.93%. That
leaves 0.48 points under the 2.4% limit, so the grade needs neither the
IR-drop ECO's straps nor its clock spreading, and its flow has neither.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (fast-2)
     - release 1.7 (fast-4)
   * - pins at ``cpr_top``'s places
     - 6 of 246
     - 246 of 246
   * - setup in ``func`` at SS, TT, FF
     - +22.2, +137.4, +197.0 ps
     - +33.6, +163.2, +209.7 ps
   * - setup in ``shift`` at SS
     - +90.5 ps
     - +76.2 ps
   * - hold in ``func`` at SS, TT, FF
     - +29.9, +18.2, +10.8 ps
     - +26.2, +20.4, +11.5 ps
   * - ``clk`` skew over all sinks, insertion at SS
     - 25.5 ps, 298 to 324 ps
     - 37.5 ps, 298 to 336 ps
   * - power on the virus window
     - 78.36 mW
     - 78.40 mW
   * - SLVT share
     - 12.3%
     - 14.6%
   * - placed cells, cell area, utilisation
     - 36,542, 5,489.2 um2, 58.94%
     - 36,892, 5,533.2 um2, 59.16%
   * - spare clusters, farthest register
     - 41, 17.93 um
     - 44, 18.09 um
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0

The two margins cost 350 cells (44 um2) and 2.3 points of SLVT. The skew
stays within the 80 ps limit, and ``shift`` keeps 76 ps of setup.

The ``hclk`` insertion at SS rose from 159 to 166 ps to 194 to 198 ps. The
pin moved 14.8 um south with the AHB-Lite pins and their registers, which
left the pin's distance to the sinks' centre at 37 to 38 um, so the pin is
not the cause. Placement took eight write-data registers of the AHB slave
about 35 um east toward their ``clk`` loads, which widened the 84 sinks'
span from 75.8 to 99.0 um. The tree builder then put its root 42 um from
the pin in place of 21 um and gave 10 sinks one more level, and the first
three stages hold 27.8 ps of the 33.7 ps mean rise (run fast-4, section
Fabric clock insertion). ``hclk`` has no insertion or skew limit, and the
AHB-Lite budgets keep more than 470 ps. Sign-off
passed with 29 checks, the comparison of the rebuilt views among them. A
second build gave the same DEF and GDS byte for byte, and their sums
(``d9526c2a`` and ``8b43ba34``) replace release 1.2's among the released
files, while the netlist's (``0bc85fc9``) stays. The Llanrwst-CPR results,
section The 1.25 GHz grade, set every target of the grade beside the base
grade's and the level's figure.

Cost-down derivative
--------------------

The modem's cost-down product needs revision B at 1.125 GHz on less silicon.
Release 1.3 adds it as the level ``cpr_top_small``. Its netlist is revision
B's synthesis (define ``CPR_REV_B``), the same file that revision B's
sign-off reads as its synthesised netlist, placed and routed anew in a
smaller outline. It is a tapeout with masks of its own.

The released levels stay as they are. The derivative has its own flow
settings, make rules and build folder (``build/small``), and ``make
small-TARGET`` runs a base target for it. The defaults build the released
levels, and the released-file check compares their netlists, DEFs and GDS
files, revision B's netlist among them, with their recorded sums (see
`Sign-off`_).

Targets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative serves the same neighbours at the same clocks, so every
timing, power, test and function target is that of ``cpr_top``. Only the
outline is the product's own.

.. list-table::
   :header-rows: 1
   :widths: 28 22 22 28

   * - target
     - ``cpr_top``
     - ``cpr_top_small``
     - derivation
   * - function and registers
     - revision A (revision B in ``cpr_top_rev_b``)
     - revision B
     - revision B's synthesised netlist, a released file
   * - ``clk`` in ``func``
     - 889 ps
     - 889 ps
     - the product's clock is unchanged
   * - ``clk`` uncertainty, skew
     - 27 ps setup, 8 ps hold, skew within 80 ps
     - the same
     - the same clock source and tree
   * - ``hclk``, ``shift``
     - 2.0 ns, 10 ns
     - the same
     - the fabric and the tester do not change
   * - estimate stream, result stream, AHB-Lite
     - 356 ps, 445 ps, 1,100 ps
     - the same
     - the same neighbours at the same clocks
   * - ``hclk`` to ``clk`` crossings and ``rst_n``
     - bounded at 889 ps
     - the same
     - one destination period
   * - hold
     - not negative at SS, TT and FF
     - the same
     -
   * - layers
     - signals on M1 to M7, M8 and M9 power only
     - the same
     -
   * - SLVT share
     - at most 32%
     - the same
     -
   * - static drop, each rail
     - 2.4% at the virus power
     - the same
     - 3% at 1.25 times the virus power
   * - SRAM power in the drop analysis
     - 6 and 3.5 mW a macro
     - the same
     - the same access rate at the same clock
   * - latency, running best
     - 10 cycles, 1 cycle
     - the same
     - the same RTL
   * - lanes, overhead a peer
     - 20, at most 99 cycles
     - the same
     - the same netlist
   * - power-virus run
     - at most 20,000 cycles
     - the same
     - counted in cycles
   * - scan
     - 8 chains, one of them on ``hclk``
     - the same
     - the same netlist and chain rule
   * - outline
     - 174.150 x 116.100 um, 20,218.8 um2
     - 164.862 x 109.890 um, 18,116.7 um2 (89.6%)
     - 3:2 on the site and row grid, at most 90% of ``cpr_top``'s area
   * - utilisation at the floorplan
     - 56%
     - about 62.5%
     - follows from the outline
   * - utilisation window of the floorplan check
     - 54.5 to 62.0%
     - 61.0 to 68.5%
     - the target less 1.5 and plus 6 points, as in ``cpr_top``
   * - pins
     - 162 west, 66 east, 18 south
     - the same ports in ``cpr_top``'s order on every edge
     - the modem's wiring keeps its order
   * - bumps
     - 4 x 3, alternating on a 50 um grid centred on the die
     - the same grid, centred on the smaller die
     - the same bump pitch and pattern

The 56% of ``cpr_top`` set its outline at RTL freeze. At this level only,
the product's outline takes its place, and the utilisation follows from it.

Outline
~~~~~~~

The product allows at most 90% of ``cpr_top``'s 20,218.8 um2, which is
18,196.9 um2, in the same 3:2 shape. On the row grid (0.270 um) the tallest
such rectangle has 407 rows, 109.890 um. Its width of 1.5 times the height,
rounded up to the site grid (0.054 um) as for ``cpr_top``, is 3,053 sites,
164.862 um. The die is then 18,116.7 um2, 89.6% of ``cpr_top``, with an
aspect of 1.5002. One more row (408 rows by 3,060 sites) would give
18,202.8 um2, over the limit. The sign-off limits of the level hold the die
area to 18,000 to 18,197 um2 and the aspect to 1.499 to 1.501.

The floorplan reports of both levels in run small-1 give the areas below.
Rows after keep-outs are the rows that remain once they are cut back from
every macro by its halo, and the cell density in them counts cells and taps.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - ``cpr_top``
     - ``cpr_top_small``
   * - cells with their scan flip-flops
     - 4,895.2 um2
     - 4,896.6 um2
   * - scan flip-flops
     - 5,726
     - 5,727
   * - taps
     - 88.0 um2
     - 80.5 um2
   * - macros
     - 6,340.2 um2
     - 6,340.2 um2
   * - die
     - 20,218.8 um2
     - 18,116.7 um2
   * - utilisation at the floorplan
     - 56.00%
     - 62.47%
   * - rows after keep-outs
     - 11,165.2 um2
     - 9,057.2 um2
   * - cell density in the rows
     - 44.63%
     - 54.95%

Revision B's netlist has one flip-flop more than revision A's (the stall
register), and the smaller core needs fewer taps. The macros with their
halos and the rows cut beside them take about 9,055 um2 in either outline,
so nearly all of the 2,102 um2 that the outline gives up comes out of the
rows. They shrink by 19%, and the cell density in them rises by 23%, twice
the rise in utilisation.

Repair in ``cpr_top`` added about 406 um2 of cells in run signoff-5 (56.00%
at the floorplan, 58.01% routed). The same amount gives the derivative about
64.7% routed and about 59% in the rows.

Floorplan
~~~~~~~~~

The bank rows, the 14 um pin channels of each pair and the halos (2 um, and
4 um on pin edges) are those of ``cpr_top``. The floorplan reports place the
macros as follows (lower left corner in um).

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - macros
     - orientation
     - ``cpr_top``
     - ``cpr_top_small``
   * - banks 0 to 3 (north row)
     - MY, R0, MY, R0
     - x 0, 30.726, 51.462, 82.188, y 74.064
     - the same x, y 67.872
   * - banks 4 to 7 (south row)
     - R180, MX, R180, MX
     - the same x, y 0.024
     - the same
   * - phase table 0
     - MY
     - 102.924, 60.096
     - 102.924, 56.976
   * - phase table 1
     - R180
     - 102.924, 34.488
     - 102.924, 31.368

Every x and the south row stay where they are. The north row stands against
the north edge, 6.19 um lower, and the tables keep their places either side
of the middle of the strip, 3.12 um lower. All of the 6.2 um of height
therefore comes out of the strip between the bank rows. The 9.29 um of width
all comes out of the lane array east of the tables, whose region starts at
x 123.644 um in both levels.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - ``cpr_top``
     - ``cpr_top_small``
   * - strip between the bank edges
     - 32.04 um
     - 25.85 um
   * - strip between the keep-outs
     - 28.04 um
     - 21.85 um
   * - M4 tracks (0.048 um) across the strip between the keep-outs
     - 584
     - 455
   * - lane array width
     - 50.51 um
     - 41.22 um

The lane array's partial blockage holds it to the block's density in the
rows, 55% in the derivative against 45% in ``cpr_top``.

The strip is the derivative's first routing risk. In run fast-1 of the
1.25 GHz grade the one short global-routing edge was on M4 in this strip,
below the 4 um gap between north banks 1 and 2 (x 48.5, y 66.1 um), where
the combiner's registers take the read data of all four banks of a row. The
derivative carries the same wiring over 455 tracks in place of 584, so
local M4 demand over capacity rises about 1.28 times. We plan the capacity
before the first route:

- The west ports share the strip between M4 and M6 (see Pins), which leaves
  M4 tracks to the combiner.
- Held in reserve, the first 2:1 level of the bank select can be placed in
  each pair's pin channel, so that each pair sends one read word into the
  strip in place of two.

Up to release 1.8 the level kept ``cpr_top``'s 20% of each layer held
back from global routing. The first global route put its tightest area
exactly there, at x 46.7 to 49.0 and y 58.1 to 60.4 um, asking for 102% of
what detailed routing fills with ease, with no part of the die above 100%
and no overflow. The routed M4 wiring fills 59% of the strip's tracks below
the pair gap, against 46% in ``cpr_top``, and detailed routing ends without
violations (run small-2). The reserve was therefore not used, and no pin
channel, halo or keep-out was changed for congestion.

Release 1.9's netlists moved the congestion. With a fifth held back the
second global route ended one M6 track short over the east edge of phase
table 1 (9 wires on 8 tracks), and with 15% held back both global routes
ended one horizontal track short in six gcells at x 37.6 to 38.2 um, y 46
to 57.6 um. There the combiner's cells crowd a core strap pair whose via
stacks take tracks at every row. The layers stand at 22% overall, so the
level now holds back 10%, and the detailed router leaves no violation (run
layout-1.9).

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 24 24

   * - edge
     - ports
     - count
     - ``cpr_top`` (run small-2)
     - ``cpr_top_small`` (run small-2)
   * - west
     - estimate stream, AHB-Lite, ``clk``, ``hclk``, ``rst_n``, ``hresetn``
     - 162
     - M4, y 44.076 to 71.340 um
     - 93 on M4 and 69 on M6, y 44.124 to 65.772 um
   * - east
     - result stream
     - 66
     - M4, y 34.092 to 58.860 um
     - M4, y 33.132 to 54.780 um
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 18
     - M5, x 103.116 to 171.564 um
     - M5, x 105.180 to 163.404 um

All 162 west ports enter in the strip between the keep-outs, y 44.024 to
65.872 um, so no port wire crosses a bank. On M4 alone they would take one
track in 2.8. The pins stage therefore takes the free tracks of M4 and M6 in
that strip, clear of the supply straps, in order of position, and spreads
the ports evenly over them. The strip offers 456 M4 tracks and 285 M6
tracks clear of the M6 straps, 741 slots for 162 ports, and the ports take
93 slots on M4 and 69 on M6. On the
east and south edges the ports are spread evenly over about the regions that
they hold in ``cpr_top``, from 30% to 50% of the height on the east edge and
east of the reverse bank row on the south edge.

Each edge keeps ``cpr_top``'s order. The pins stage reads the order from
``cpr_top``'s pin placement, and the level's floorplan check compares the
order on every edge with it. The check's bad case swaps two west ports
(``make small-pin-order-check-bad``). The coordinates of each port group are
given in Llanrwst-CPR integration notes, section Cost-down derivative.

Placement density
~~~~~~~~~~~~~~~~~

Global placement spreads the cells to a target density in every bin, and
the target is a level setting. It counts density over the sites that it may
fill: the rows after keep-outs, with the lane array's part held to the
block's density in the rows by its partial blockage. A target under the
density that those sites must hold is raised to it.

- In ``cpr_top`` the cells fill 44.6% of the rows and 63% of the sites that
  placement may use, so its setting of 0.60 was raised to 0.63 (run
  small-1).
- In the derivative they fill 55% of the rows and 71% of those sites. The
  level sets 0.73, two points over that, and placement takes it as given
  (run small-2). A first setting of 0.66, derived from the rows alone, was
  raised to 0.71 (run small-1).

No keep-out was added for congestion or for repair buffers, so the rows
after keep-outs are those of the floorplan report above.

Bumps and drop
~~~~~~~~~~~~~~

The bumps keep the grid of ``cpr_top``. VDD and VSS alternate at 50 um in
both directions on a grid centred on the die, each a 16 um pad fed onto the
M9 straps of its net under it. The grid now takes every position whose
centre lies on the die. The earlier rule took only pads that lie wholly on
the die, which gives ``cpr_top`` the same 4 x 3 positions but the derivative
only 3 x 2.

The derivative's 4 x 3 bumps stand at x 7.431, 57.431, 107.431 and
157.431 um and y 4.945, 54.945 and 104.945 um, with the nets in
``cpr_top``'s pattern. The outer pads overhang the die by 0.57 um on the
west and east and by 3.06 um on the north and south. Only feed points on
straps inside the die count.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - M9 feed points (sign-off power sources)
     - ``cpr_top``
     - ``cpr_top_small``
   * - a bump
     - 3 at every bump
     - 3 at ten bumps, 2 at two
   * - a rail
     - 18
     - 17

The two bumps with 2 feeds are VSS at x 7.431, y 54.945 um and VDD at
x 157.431, y 54.945 um. For each, the third strap of its net under the pad
would cross the die edge.

The derivative draws about the same power as ``cpr_top`` on 89.6% of the
area. With the grid's resistance per area unchanged, the plan scales the
1.59% of ``cpr_top`` (VSS, run signoff-5) by the area, 1.59 / 0.896 =
1.77%. The early estimate on the placed layout, with the same flat activity
for both levels, rises by 5% on VDD and by 9% on VSS.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - early drop estimate on the placed layout
     - ``cpr_top``
     - ``cpr_top_small``
   * - VDD
     - 1.52%
     - 1.60%
   * - VSS
     - 1.81%
     - 1.98%

The sign-off drop map after the tree (run small-2) reads 1.53% on VDD,
beside phase table 0, and 1.78% on VSS, in the pin channels of pair 0 at
the south and north edges, as in ``cpr_top``. The lane array stays under
8 mV. With 0.62 points left on the worse rail the map calls for neither the
IR-drop ECO's straps nor its clock spreading, so the level's flow has
neither.

The derivative signed off in run small-2 with +23.6 ps of setup at SS in
``func`` and +109.5 ps in ``shift``, +10.2 ps of hold at FF, 32.4 ps of
``clk`` skew over all sinks, 11.0% SLVT, 70.0 mW on the virus window and
64.63% utilisation routed. The Llanrwst-CPR results, section The cost-down
derivative, set every target of the derivative beside ``cpr_top``'s and the
level's figure.

Timing budgets
--------------

Core stage
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - period
     - 889
   * - setup uncertainty
     - -27
   * - clock to Q of ``SDFHx1`` at SS (estimate)
     - -60
   * - setup (estimate)
     - -30
   * - 5% derate on the rest
     - -37
   * - logic and wire
     - about 735

We plan 700 ps of logic a stage and keep the rest for local skew and wire.
Multipliers and squarers take two stages. A 35-bit add or compare fits in one,
and so does the running best. A CORDIC cycle holds two 27-bit add and
subtract steps with their shifts, which is the tightest stage outside the
lanes.

Bank and table reads take 218 ps, or 240 ps with the 10% derate on a
typical-only view. The bank select and a wire of up to 100 um then go into a
register with about 450 ps to spare, which we do not share with arithmetic.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers. A register
on a port path may lie 5% of its clock period from that mean (44 ps on
``clk``, 100 ps on ``hclk``), which the table allows for.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 40

   * - ports
     - clock
     - outside
     - inside (estimate)
   * - ``s_est_*`` inputs
     - ``clk``
     - 356 ps
     - about 430 ps to the port register
   * - ``s_est_tready``
     - ``clk``
     - 356 ps
     - about 400 ps from the register
   * - ``m_res_*`` outputs
     - ``clk``
     - 445 ps
     - about 310 ps from the register
   * - ``m_res_tready``
     - ``clk``
     - 445 ps
     - about 340 ps
   * - ``s_ahb_*`` inputs, ``hresetn``
     - ``hclk``
     - 1.1 ns
     - about 710 ps
   * - ``s_ahb_*`` outputs
     - ``hclk``
     - 1.1 ns
     - about 680 ps
   * - scan ports in ``shift``
     - 10 ns
     - 30%, 3 ns
     - about 6.9 ns

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs see 10 fF.
Minimum delays are 0, so each input needs about 50 ps of delay inside at the
fast corner, which hold repair adds. ``rst_n`` is asynchronous and bounded by
``set_max_delay -ignore_clock_latency`` into the synchroniser.

Clock tree
~~~~~~~~~~

- Skew is within 80 ps over all sinks of ``clk``, macro clock pins included.
  The macros hang on the register tree: each macro clock pin gets a leaf
  buffer beside it before the tree is built, which the tree builder balances
  as one more sink. A pin hung on a register leaf after the tree arrived 45
  to 120 ps late, because it loads 25 fF at a die edge far from any leaf.
- Registers on port paths lie within 44 ps of the mean arrival, although the
  estimate and result registers sit at opposite edges.
- Insertion delay is about 300 ps (estimate) with M5 clock wires and strong
  buffers.
- Flip-flops and the clock tree use one Vt flavour. SLVT is at most 32% of
  cells.

Power recovery
--------------

The modem's power budget for this block is cut. Release 1.4 adds the level
``cpr_top_lp``: revision B's function at 1.125 GHz, in ``cpr_top``'s outline
with every pin in ``cpr_top``'s place and the same bump grid, so that the
chip can take it in place of ``cpr_top_rev_b`` unchanged. It is a tapeout
with masks of its own. What it changes is logic power at the virus
workload: the command's ``power_mw`` less the macros' fixed figures, in
``func`` at TT over the virus window of the workload test. The locked
limits hold it to 13.55 mW, 90% of the 15.06 mW of ``cpr_top`` in run
power-1.

Everything else is ``cpr_top``'s: the clocks, uncertainties and skew limit,
the port budgets, hold at every corner, the layers, the SLVT share, the
2.4% drop at the virus power, the latency and the one-cycle running best,
exactly 20 lanes and at most 1,664 cycles between result beats, a virus run
of at most 20,000 cycles and the outline. Margin is not traded for power:
setup at SS stays at least +19 ps and hold at FF at least +10 ps, as in
``cpr_top``, whose power is the baseline.

The level has its own synthesis (defines ``CPR_REV_B`` and ``CPR_LP``), flow
settings (``flow/lp/``), make rules (``make lp-TARGET``) and build folder
(``build/lp``). The released levels stay as they are. Their netlists, DEFs
and GDS files, the derivative's among them, are compared with their
recorded sums (see `Sign-off`_), and a shared stage gains a setting only
where its default rebuilds them.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Run power-1 takes ``cpr_top``'s per-instance power report apart. Of 15.06 mW
of logic, the clock network draws 2.64 mW, the flip-flops 6.29 mW, the
combinational cells 6.12 mW and leakage 0.04 mW. The 20 lanes draw 9.5 mW,
4.79 mW of it in their 2,020 flip-flops, which toggle in every cycle of the
virus. A clocked ``SDFHx1`` draws about 1.3 uW even while its data stands
still, so most of a register's power is its clock pin. The clock tree's
130 ``BUFx12f`` leaf buffers draw 2.0 mW. The writer's 1.2 mW of logic is
mostly the shared write data on the eight banks' pins, and the reduction's
0.76 mW its first tree stage, which compares lane costs in every cycle.

Levers
~~~~~~

The command's power figure takes its activity from a simulation without
delays, so it counts no glitches. A lever that removes a register ahead of
logic or deepens a cone stands only where a delay-annotated count, with the
routed layout's typical-corner delays and the inputs of the virus window,
shows fewer toggles with glitches counted than revision B's
(``make lane-toggles``, ``make tree-toggles`` and ``make bank-toggles``).
Where a lever gives a cone more nets of less load, as the bank gating does,
the count is also weighted by each net's capacitance. Glitch balancing
earns nothing on the figure and is not a lever.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - lever
     - change
     - status
   * - lane registers
     - The square register and its adder leave each lane, and the
       accumulator adds the three partials, with one shared stage of
       broadcast registers so that every cost keeps its cycle.
     - dropped: lane 7 toggles 451 times a cycle against revision B's
       390 (431 with the sum kept to 23 bits), run lp-1
   * - reduction isolation
     - The first tree stage sees the lane costs only in the cycle when
       they are valid, and zeros in the other 31.
     - kept: 157 toggles a cycle against 896
   * - bank pin gating
     - A bank's wrapper passes the shared write data only when the bank
       writes and the address only when it is enabled, since every data
       and address pin of a bank loads its net with 5 fF.
     - kept: the writer's logic 1.22 to 0.78 mW; 224 toggles a cycle
       against 201, but 1,402 fF switched a cycle against 1,735 (run lp-2)
   * - clock tree
     - Leaf buffers of ``BUFx4`` and ``BUFx6f`` at a 110 ps slew aim, in
       place of ``BUFx12f`` at 60 ps.
     - kept: on release 1.9's netlist 13.527 mW of logic against 13.645 mW
       with ``BUFx4`` to ``BUFx8`` at 80 ps, which missed the 13.55 mW
       limit
   * - sizing after routing
     - Setup is first repaired on the extracted wires to 19 ps (flow
       timing). Logic cells then take the next smaller drive where every
       path through them keeps 20 ps of setup and the design keeps its
       worst setup and hold.
     - kept
   * - compact lane array
     - The lane array's blockage holds it to 58% of its sites in place of
       the block's average of 44%, so that its wires and the broadcast into
       it are shorter.
     - kept: 0.28 mW, the worst drop still beside the banks
   * - placement density
     - 0.65, from the level's rows after keep-outs
     - kept, 0.01 mW
   * - idle registers' clock
     - The statistics counters and the result queue, which change only on a
       packet end or a result, run on clocks gated by those events.
     - kept: the two units draw 0.17 mW in place of 0.59 mW, and the
       level 13.249 mW of logic in place of release 1.10's 13.625 mW (run
       layout-1.11)
   * - threshold flavour, lane isolation in the last pass, synthesis with a
       price on power
     - (leakage is 0.04 mW; at most 0.11 mW and a lane cost that differs
       from revision B's; a 52 ps miss in synthesis and a routing overflow)
     - not taken

RTL
~~~

The RTL changes go under ``CPR_LP``, so no other level's netlist changes,
and the ports behave cycle for cycle as revision B's.

- ``cpr_reduce``: each lane cost enters the first tree stage through
  ``costs_valid ? cost : 0``. The stage's registers load only while
  ``costs_valid`` is high, so the zeros are never taken. Synthesis sees the
  gating as unread in the other cycles and removed it, so the gated costs
  carry a ``keep`` attribute.
- ``cpr_sram_256x64``: the macro's address is the port address while
  ``ce`` is high and zero otherwise, and its write data the port data while
  ``we`` is high and zero otherwise. BIST keeps its own path. The macro
  reads the address only while enabled and the data only in a write.
- ``cpr_regs`` and ``cpr_top``: the packet, error and result counters run on
  a clock gated by ``pkt_ok``, ``pkt_err`` or ``res_taken``. Synthesis
  gates no register with a synchronous clear, and the counters add their
  flag in every cycle, so the gate is written in the RTL.
- ``cpr_result`` and ``cpr_top``: the result queue (both beats and their
  valid flags) runs on a clock gated by a new beat from the range stage or
  a taken beat. Its enables in revision B hang on ``m_res_tready``, which
  synthesis counts as late.

Both gates are open in reset, as the other clock gates are, and pass the
clock in scan shift. The queue gate's enable reads the input
``m_res_tready``, so the port's 445 ps budget covers the path to the gate.

The reduction and the bank are each proved equal to revision B's at their
outputs by a miter of the two builds of one source, by induction on Z3
(``make proofs``): ``lp_reduce`` compares the reduction's outputs and every
register of the same name, and ``lp_bank`` the macro's enables always, its
address while enabled and its write data in a write. For each gate, a proof
runs the unit with its registers on ``clk``, as revision B has them, and
shows that they change only in a cycle after the gate's enable is high
(``lp_count``, ``lp_queue``). Each proof has a bad case that fails
(``make proofs-bad``). The locked testbench, the mutants and the coverage
run on this level's RTL in CI.

Layout
~~~~~~

- Outline, macro places, halos, grid and bumps are ``cpr_top``'s. The
  power and timing reports gave no reason to move a macro or the lane
  array's region, since the power lies in the lanes' registers and logic
  and on the bank pins. Inside its region the lane array is held to 58% of
  its sites in place of the block's average of 44%, which shortens its
  wires.
- Pins: the pins stage takes every pin's layer, position and size from
  ``cpr_top``'s pin placement. The floorplan check compares all 246 with
  ``cpr_top``'s on the placed and the final layout and fails on one moved
  pin (``make lp-pin-place-check-bad``).
- Placement density 0.65: the keep-outs leave ``cpr_top``'s 11,165 um2 of
  rows, 43% filled at the floorplan, and with the lane array's blockage the
  cells take 60.6% of the sites that global placement may fill, 62.6% after
  its timing repair. The target leaves two points over that.
- Spare clusters keep the mix and reach of release 1.1.
- The clock tree is built for power as in the table above. Skew over all
  sinks stays within 80 ps.
- Global routing holds back 10% of every layer, as at ``cpr_top``. On
  release 1.10's first netlist, with a sixth held back, the global route
  ended with three gcells short on M2 and M4 where the combiner crowds a
  core strap pair (x 37.6 to 39.3 um, y 54.7 to 58.7 um).
- In run lp-2 the drop map after the tree left the worst rail at about 1.8%
  against 2.4%, so the level has neither the ECO's straps nor its clock
  spreading.

Sizing after routing
~~~~~~~~~~~~~~~~~~~~

The stage ``flow/lp/recover.tcl`` runs on the routed database, before the
fill. It first repairs setup on the extracted wires up to a 19 ps margin
(flow timing at SS). It then repairs hold at the ends under a 14 ps margin
(flow timing at FF), and no others. It then takes each logic cell outside
the clock network with more than 20 ps of setup on every path through it
(flow timing at SS) to the next smaller drive of its function and flavour,
keeps the change only where the design's worst setup and hold stay, and
routes the nets of every changed cell again. Hold is repaired once more on
the new wires.

The setup repair came with release 1.9. With this level's smaller clock
buffers the detailed routes took the worst setup paths (the combiner's
bank read and the broadcast into the lanes) from +9.7 ps on the global
routes to +0.3 ps in the flow, and sign-off read +6.9 ps against the
+19 ps floor. The 19 ps margin is that floor less the 6.4 ps by which the
flow reads under sign-off, plus the 2.9 ps that the repairs' routes and the
downsizing took in the first trial (+16.4 to +13.5 ps), and 3.5 ps to
spare. On release 1.9's netlist the repair took the worst path from +12.6 to
+19.2 ps in the flow, and the level signed off at +21.6 ps (run
layout-1.9).

The level signed off in run lp-2. The Llanrwst-CPR results, section The
power-recovery level, give every target of the level beside its figure.

Wide-bank derivative
--------------------

Release 1.5 adds the level ``cpr_top_wide``: revision B's function at
1.125 GHz, in ``cpr_top``'s outline (174.150 x 116.100 um) and bump grid,
with four single-port banks of 256 x 128 bits in place of the eight banks
of 256 x 64 bits. The two 128 x 64 phase tables stay. It is a tapeout with
masks of its own.

The function, the results, the throughput, the clocks, the budgets and the
test are those of revision B. Every change in the RTL sits under the define
``CPR_WIDE``, which only this level's design file sets, beside
``CPR_REV_B``. The level has its own synthesis, flow settings, make rules
(``make wide-TARGET``) and build folder (``build/wide``), and the released
levels stay as they are. Revision B's and the power-recovery level's
netlists were rebuilt with the new wrapper in the file list and did not
change.

Targets of the level
~~~~~~~~~~~~~~~~~~~~

Every target of ``cpr_top`` stands, and the locked limits of the level hold
them. Two goals that ``cpr_top`` met by its measured figures become limits,
so that the wider banks cost no throughput.

.. list-table::
   :header-rows: 1
   :widths: 28 22 22 28

   * - target
     - ``cpr_top``
     - ``cpr_top_wide``
     - derivation
   * - function and registers
     - revision A (revision B in ``cpr_top_rev_b``)
     - revision B
     - defines ``CPR_REV_B`` and ``CPR_WIDE``
   * - estimate banks
     - 8 of 256 x 64 bits (``fakeram_256x64``)
     - 4 of 256 x 128 bits (``fakeram_256x128``)
     - the same bits in half as many macros
   * - ``clk`` in ``func``, uncertainty, skew
     - 889 ps, 27 ps setup, 8 ps hold, skew within 80 ps
     - the same
     - the product's clock is unchanged
   * - ``hclk``, ``shift``
     - 2.0 ns, 10 ns
     - the same
     -
   * - estimate stream, result stream, AHB-Lite
     - 356 ps, 445 ps, 1,100 ps
     - the same
     - the same neighbours at the same clocks
   * - hold
     - not negative at SS, TT and FF
     - the same
     -
   * - layers, SLVT share
     - signals on M1 to M7, M8 and M9 power only, at most 32% SLVT
     - the same
     -
   * - static drop, each rail
     - 2.4% at the virus power
     - the same
     - 3% at 1.25 times the virus power
   * - SRAM power in the drop analysis
     - 6 mW a bank, 3.5 mW a table, 55 mW
     - 12 mW a bank, 3.5 mW a table, 55 mW
     - see `Macros and their power`_
   * - power analysis
     - 
     - ``func``, TT, the workload test over its virus window
     - set in the locked limits
   * - lanes
     - 12 to 20
     - exactly 20
     - ``cpr_top``'s lane count
   * - cycles between result beats
     - 
     - at most 1,664
     - ``cpr_top``'s figure
   * - search overhead, latency, running best
     - under 100 cycles a peer, 10 cycles, 1 cycle
     - the same
     - counted in cycles
   * - power-virus run
     - at most 20,000 cycles
     - the same (17,780 ns)
     - counted in cycles
   * - outline
     - 174.150 x 116.100 um, 3:2
     - the same, die area 20,218 to 20,219 um2, aspect 1.499 to 1.501
     - ``cpr_top``'s outline, fixed at RTL freeze
   * - cells
     - at most 100,000
     - the same
     - twice the estimate of 50,000
   * - mutants, coverage
     - 26 of 30, 14 of 20 in control logic, 90%
     - the same
     -

Macros and their power
~~~~~~~~~~~~~~~~~~~~~~

The wide bank ``fakeram_256x128`` is 16.72 x 84 um, twice the height of the
256 x 64 bank, with all its pins on one long edge on M4. Its timing view is
that of the 256 x 64 bank, with the same 218 ps access. Four wide banks
cover 5,618 um2, the same area as the eight 16.72 x 42 um banks. The macros
keep ``cpr_top``'s 6,340.2 um2, and only the added logic moves the
utilisation at the floorplan.

A wide bank takes the accesses of the two 256 x 64 banks whose peers it
holds, with twice the bits an access. We claim no saving for its shared
decoder, so the drop analysis counts 12 mW a wide bank and 3.5 mW a table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - macro power in the analysis
     - ``cpr_top``
     - ``cpr_top_wide``
   * - banks
     - 8 x 6 mW = 48 mW
     - 4 x 12 mW = 48 mW
   * - tables
     - 2 x 3.5 mW = 7 mW
     - 2 x 3.5 mW = 7 mW
   * - all macros
     - 55 mW
     - 55 mW

As for the other macros, timing and power read a run-time copy of the wide
bank's view with its power groups removed and its timing unchanged. The
writer enables one bank a cycle and the combiner two, so the virus cannot
enable every bank at once, and the given figures stand for bank activity.

Storage
~~~~~~~

Beats ``2j`` and ``2j+1`` of a packet form one 128-bit word, beat ``2j`` in
bits 63:0 and beat ``2j+1`` in bits 127:64. Beat ``k`` of a packet for peer
``p`` in direction ``d`` goes to wide bank ``2*d + p[1]`` at address
``{p[3:2], p[0], k[5:1]}``. Wide bank ``2*d + j`` thus holds the peers
of 256 x 64 banks ``4*d + 2*j`` and ``4*d + 2*j + 1``, forward peers
in banks 0 and 1 and reverse peers in banks 2 and 3. A peer takes 32 words
of each direction.

The macros have no write mask, so the writer writes whole words. A half
register holds each even beat, and a word register holds a completed pair
until it is written. The port registers and the packet check are revision
B's, and a word completes at most every other cycle.

The peer flags change in the cycle of the beat that causes them, as in
revision B. A peer can therefore turn ready while its last word still waits
in the word register. A combine issues its first read only while the word
register holds no word of its peer, which costs at most one cycle (see
`Meetings`_), so it never reads a word that is still waiting. Its last word
is read about 280 cycles after its first, 31 groups of 9 CORDIC cycles
later.

In this design the hold on the first read never acts. The peer's last
word enters the word register at the clock edge that sets the peer's flags,
and the earliest take is in the next cycle. A combine starts (``take``) only
while the combiner asks for no read, which an assertion in the writer
checks, so the word is written in the cycle of the take at the latest. The
first read is asked for in the cycle after the take. The hold and the
assertion ``read_meets_no_waiting_word`` guard the rule in case the
sequencer ever starts a combine earlier.

A packet that ends early on an even beat leaves that beat in the half
register, and it is never written. This is harmless, because a malformed
packet empties its peer. ``DRAINED``, which a BIST start needs, also waits
for the word register to be empty, since the writer's packet-active status
includes it.

Meetings
~~~~~~~~

The combiner reads a forward and a reverse wide word together, one read per
carrier group of four tones. It asks for the next read only once the CORDIC
has taken the group of the last one, so it reads at most once every two
cycles. A bank
therefore sees a read at most every other cycle, and the writer completes a
word at most every other cycle.

The read wins a meeting. The word then waits one cycle in the word register
and is written in the next, while the next even beat fills the half
register. The next word can complete no earlier than that cycle, and a word
register that is written and loaded in one cycle loses nothing. The input
therefore never waits for a meeting. Llanrwst-CPR interface, section Flow
control, still allows one cycle with ``s_est_tready`` low for a lost write,
and at this level that case does not occur.

A first beat for a peer whose combine is in progress still waits for that
combine to end, as in revision B.

Combiner read side
~~~~~~~~~~~~~~~~~~

The macro's output is not held after its access cycle. The project's model
of the wide bank returns unknown after a cycle without access, as the kit's
own macro models do, so the whole wide word must be registered in the cycle
after the read. The bank outputs go through a 2:1 bank select per
direction, forward bank ``p[1]`` and reverse bank ``2 + p[1]``. In that
cycle revision B's 64-bit forward and reverse operand registers, placed at
the multipliers, take the low tones, and a 64-bit holding register per
direction takes the high tones. In the next cycle the operand registers
load from the holding registers.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - cycle of a group
     - revision B
     - ``cpr_top_wide``
   * - 0
     - first forward and reverse words read
     - forward and reverse wide words read
   * - 1
     - second words read, first words into the operand registers
     - low tones into the operand registers, high tones into the holding
       registers
   * - 2
     - second words into the operand registers
     - holding registers into the operand registers

Registers load at the end of the cycle named. The operands thus reach the
multipliers in the same cycles as in revision B, and a combine keeps
revision B's cycle count. The multiplier stage stays revision B's, the
holding registers add 128 flip-flops, and the extra 2:1 select sits on the
read path. The CORDIC, the tables, the search and the
result path do not change.

BIST of the wide banks
~~~~~~~~~~~~~~~~~~~~~~

March C- runs on the six macros in parallel, over 256 words on the banks
and 128 on the tables. The banks get 128-bit patterns, the 64-bit pattern
doubled. The test takes 2,560 cycles plus control as before, and the bench
measured 2,562 cycles of ``s_est_tready`` low, as in revision B.

``BIST_RESULT`` keeps its ten fail flags and their meaning by peer. A wide
bank ``m`` that fails sets flags ``2m`` and ``2m+1``, those of the two
256 x 64 banks whose peers it holds, and flags 8 and 9 stay the tables'.
Software written for revision B reads the derivative unchanged and sees a
failing wide bank as a failing pair.

RTL and its checks
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - unit
     - change under ``CPR_WIDE``
   * - ``cpr_sram_256x128``
     - new wrapper of the wide bank with the BIST muxes, 4 copies in place
       of the 8 of ``cpr_sram_256x64``
   * - ``cpr_est_writer``
     - half and word registers, the map, the meeting rule and the hold of
       the first read. The word register counts as a packet in progress.
   * - ``cpr_combiner``
     - one read a group, at most every other cycle, the 2:1 bank select and
       the holding registers
   * - ``cpr_mbist``
     - compare of the 128-bit words, fail flags by peer
   * - ``cpr_top``
     - the four wide banks and their buses

The level synthesises to 30,702 cells with 6,060 flip-flops (run wide-2),
against revision B's 30,991 and 5,729. The half and word registers add 192 data flip-flops,
and the holding registers 128. The level compiles no ``CPR_LP`` logic.

Every bench run checks these RTL assertions.

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - assertion
     - unit
     - holds that
   * - ``word_never_overwritten``
     - writer
     - a completed word is never loaded while the word register holds a
       word that is not written in that cycle
   * - ``word_waits_one_cycle``
     - writer
     - a word held back by a read is written in the next cycle
   * - ``read_meets_no_waiting_word``
     - writer
     - no read is granted for a peer whose word waits in the word register
   * - ``drained_word_at_bist_start``
     - writer
     - BIST starts with the word register empty
   * - ``reads_every_other_cycle``
     - combiner
     - no read follows a read in the next cycle
   * - ``read_follows_groups``
     - combiner
     - a read is asked for only with no group open, and for the group after
       the last one taken

``make proofs`` runs these proofs by k-induction on Z3, each with a bad case
that must fail. With the proofs of the other levels it runs 19 in all. The
bad case of ``wide_mutant_100`` asks for each read after a group a cycle
late, and those of ``wide_mutant_26`` and ``wide_mutant_105`` ask for the
first read of a combine a cycle late.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - proof
     - property
   * - ``writer_flags_wide``, ``mutant_26_wide``
     - the writer's flag proofs, ``writer_flags`` and ``mutant_26``, with
       ``CPR_WIDE`` set. Both also run without it.
   * - ``wide_word``
     - the word register never loses a word, and a held word is written in
       the next cycle, assuming that reads fire at most every other cycle
   * - ``wide_reads``
     - the combiner's read spacing and order, which discharges that
       assumption
   * - ``wide_map``
     - the map from peer, direction and beat to bank, address and half is
       one to one
   * - ``wide_bist``
     - a wrong read bit of wide bank ``m`` sets flags ``2m`` and ``2m+1``,
       and no flag rises without one
   * - ``wide_no_hold``
     - the writer grants every read, assuming that a combine starts only
       for a ready peer while the combiner asks for no read
   * - ``wide_mutant_19``
     - with every read granted, the combiner with mutant 19 (its group-open
       hold stuck open) is equal to the combiner at every register and
       output that a combine reads
   * - ``wide_mutant_26``
     - with every read granted and a combine started only while the CORDIC
       has none open, the combiner and the CORDIC with mutant 26 (the read
       counter's top bit inverted) are equal to the originals at every
       output and every register but that counter
   * - ``wide_mutant_100``
     - under the conditions of ``wide_mutant_26``, the same comparison with
       mutant 100 (bit 1 of the read counter's next value inverted outside
       reset and a start). The read address is compared only while a read
       is asked for, since the writer uses it only then.
   * - ``wide_mutant_105``
     - under the same conditions, the same comparison with mutant 105 (bit
       6 of the read counter inverted in every cycle, reset and start
       included; the command draws it as 106 since release 1.9), the read
       address compared in every cycle

The frontend of the formal tools reads no SVA implication, so the proofs
read a copy of each unit in which ``formal/next_cycle.sed`` has turned
``word_waits_one_cycle`` and ``reads_every_other_cycle`` into a register and
a plain check of the same name.

The sign-off command's function checks (lock, design, bench, mutants and
coverage) gave these results on the level's RTL at commit b8fc6da (run
wide-3), with the bench of release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - target
     - result
   * - bench
     - every item passes
     - 16 of 16
   * - lanes, cycles between result beats
     - 20, at most 1,664
     - 20, 1,664
   * - power-virus run
     - at most 20,000 cycles
     - 19,700 cycles
   * - coverage
     - 90%
     - pass (3 of 3)
   * - mutants over all modules
     - 26 of 30
     - 26 of 30
   * - mutants in control logic
     - 14 of 20
     - 16 of 20

Release 1.5's bench passed no fault through a macro, so the stuck bit in
the BIST zero check of wide bank 2 (survivor 6) survived it. The fault
walk of the ``bist`` run (see BIST fault walk) catches it. Two survivors of
the draw over all modules lie in the new code. The combiner's group-open
hold (19) shows only after a held read, and the writer grants every read
(``wide_no_hold``). The top bit of the combiner's read counter inverted (26)
toggles while a group is open and lines up with the original bit at every
read request, so it moves no read in any run. It would differ only after a
held first read or a group that the CORDIC holds, and neither happens.
``wide_mutant_19`` and ``wide_mutant_26`` prove both equal to the original
under those conditions. The others are of the kinds known from
``cpr_top`` (the combiner's clock gate enable, the writer's ``V`` clear, the
CORDIC's group reset and the search's table hit).

Two survivors of the control draw lie in the read counter as well, within
the bar (run wide-4). Mutant 100 inverts bit 1 of the counter's next value
in every cycle outside reset and a start. The bit toggles between reads,
which come exactly eight cycles apart after the first, so it lines up with
the original at every read, and the writer takes the address only with a
request. Mutant 105, as the sign-off command draws it, inverts bit 6 of
the counter's value in every cycle, reset and start included, so from the
first reset on it acts as mutant 26. ``wide_mutant_100`` and
``wide_mutant_105`` prove both equal to the original.

All four proofs of the survivors assume that every read is granted, as
``wide_no_hold`` proves, and the sequencer's start rule, which the bench
checks and no proof discharges. The command simulates mutants without
assertions and reads no proof, so its figures at this level stay 26 of 30
and 16 of 20.

Floorplan
~~~~~~~~~

Data flows from west to east as in ``cpr_top``: the writer and the banks,
then the combiner and the CORDIC, the phase tables, the lane array, and the
result pins on the east edge.

- The four banks stand upright in one row across the western part, mirrored
  in pairs so that each pair faces a shared pin channel. Forward banks 0
  and 1 form one pair and reverse banks 2 and 3 the other, so each 2:1 bank
  select is local to its channel. The row keeps the width of ``cpr_top``'s
  bank rows, about 100 um.
- The row is 84 um high in the 116.1 um of the die, which leaves a strip of
  (116.1 - 84) / 2 = 16.05 um above and below it, 14.05 um clear of a 2 um
  halo. The two strips together hold about the 28 um between keep-outs of
  ``cpr_top``'s single strip between its two rows. The combiner, the CORDIC
  and the write path take the strips and the pin channels.
- The phase tables, the lane array and its region, and the east and south
  pins keep ``cpr_top``'s places.
- The 162 west pins keep ``cpr_top``'s order but enter in the two strips, on
  M4 and M6, so no port wire crosses a bank below M5. A strip offers about
  290 M4 tracks (0.048 um). Every pin shape keeps 1 um (about 20 M4 tracks)
  from the north and south edges, since in the block's corners the chip's
  router also serves the neighbouring edge; the floorplan check holds it.
- The halos, the channel widths and the split of the west pins between the
  strips are set from the first placement's global-route congestion map.
- The spare clusters keep the mix and reach of release 1.1. The placement
  density is the level's own setting, derived from its rows after
  keep-outs.

In the level's layout (run wide-1) the banks stand at y 16.032 um in the
columns of ``cpr_top``'s north row (x 0, 30.726, 51.462 and 82.188 um;
MY, R0, MY, R0), which leaves 14.03 um between the core edge and the
keep-out below the row and 14.07 um above it. The halos stay 2 um, and
4 um on pin edges, and the channels 14 um, since the first placement's
global route overflowed nowhere (tightest area 103%, in the north strip
above the gap between the pairs) and its guides filled under a third of
the channels' M4 tracks. Both strips carried the same load (M4 68% and
69%), so each takes 81 of the west ports, 50 on M4 and 31 on M6. The rows
after keep-outs cover 11,190.7 um2, 45.7% filled at the floorplan. With
the lane array held to that average, the cells take 63.2% of the sites
that global placement may fill and 65.3% after its repair, so the
placement density is 0.67.

The level held back ``cpr_top``'s 20% of every layer from global routing
until release 1.9. With that reserve both global routes of release 1.9's
netlist ended one horizontal track short in two gcells of the north strip
above the gap between the bank pairs (18 wires on 17 tracks at x 46 to
49 um, y 106.6 to 107.2 um), where the register file and the fabric's
read-data wires meet, while M4 stood at 31% overall. The level now holds
back 15%, as the 1.25 GHz grade does (run layout-1.9).

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The grid keeps ``cpr_top``'s layers, strap pitches and bump grid. The
banks' 48 mW lies on the same 5,618 um2 as before, about 8.5 W/mm2, but in
one block 84 um high across the middle of the western part, where
``cpr_top`` had two rows 42 um high along the north and south edges. The
middle row of bumps (y 58.05 um) crosses that block, with ``VSS`` at
x 12.075 um and ``VDD`` at x 62.075 um over the banks. The straps over the
banks and these west-centre bumps therefore carry more of the bank current
than in ``cpr_top``.

With the core straps stopped at the 2 um keep-outs, the rail just above
the bank row, 0.03 um outside its keep-out, and the one above table 0 got
no via up along the macros, and the early drop estimate read 4.19% on
``VSS``. The macro grid therefore stops the core straps 1.9 um from every
macro, and the early estimate read 1.80% on ``VDD`` and 1.94% on ``VSS``
(run wide-1).

The drop map after the clock tree is read, and the IR-drop ECO's straps and
clock spreading go into the level's flow only where the map calls for them.
In the sign-off run of the first layout (wide-2) the worst drop was 1.56% on
``VDD`` and 1.53% on ``VSS``, both in the reverse pair's pin channel at
mid-height (x 70 to 80 um), where the read select and a clock leaf meet the
banks' feed. With the west pins off the corners (run wide-3) the layout was
placed anew, and the worst drop was 1.33% on ``VDD`` at a clock leaf at the
top of that channel and 1.38% on ``VSS`` at a clock leaf in the north
strip. That left 1.0 point under the limit, so the level has neither ECO
straps nor clock spreading.

Timing of the read path
~~~~~~~~~~~~~~~~~~~~~~~

In revision B a bank read takes 240 ps with the derate and then passes the
4:1 bank select and a wire of up to 100 um into the operand registers, with
about 450 ps to spare (see `Timing budgets`_). The derivative loses one
level of bank select, since 4:1 becomes 2:1, and gains a 2:1 select ahead of
the operand registers, which take either the bank data or the holding
registers. The read path thus keeps its depth. The channels of the forward
and the reverse pair lie about 50 um apart. The operand registers therefore
sit at the multipliers, and the long wire is on the read path, where the
spare is, and stays out of the multiplier stage, the combiner's tightest.

The 128-bit write word comes from the word register and drives two banks a
direction, where revision B's 64-bit word drove four. In the sign-off run
(wide-3) the combiner's worst path, from an operand register through the
multiplier's first stage, keeps +19.9 ps against revision B's +21.3 ps, and
the worst path from a bank through the select into an operand register
keeps +406.5 ps (class bank reads to combiner of the level's paths by
class). The Llanrwst-CPR results, section The wide-bank derivative, give
every target of the level beside its figure.

Sign-off
--------

``make signoff`` rebuilds the block from a clean checkout to GDS, runs the
sign-off command and the project's checks on ``cpr_top``, builds the ECO
from that run's drop map, and runs the command and the checks again on
``cpr_top_eco``. Revision B follows from the ECO's layout, the 1.25 GHz
grade from its own synthesis, the cost-down derivative from revision B's
netlist, and the power-recovery level and the wide-bank derivative from
their own syntheses, each signed off and checked the same way. Right after
the grade's checks the drop-in check compares the grade's abstract with
revision B's. Once the wide-bank derivative is built, the released-file
check compares 19 files, the synthesised netlists, final DEFs and GDS files
of the released levels, with their sums, so that a change made for a new
level cannot move a released file unseen.

A line of the sums changes only by hand, for a tapeout that is released
anew, and each line holds the sum of the release that taped its file out.
In release 1.8 the wide-bank derivative's netlist, DEF and GDS carried
release 1.6's sums (``8afea3cc``, ``06cfd283``, ``51fe5c16``), and the
grade's DEF and GDS lines the re-spin's (``d9526c2a``, ``8b43ba34``) beside
its netlist's ``0bc85fc9``. Release 1.10 changed the files of every level,
and release 1.11 those of the ECO, revision B and the power-recovery level,
so the lines of those three levels hold sums of release 1.11 and every
other line a sum of release 1.10.

Each tapeout's hand-off views are written from its final layout just before
its sign-off run. The scan chain table among them is traced in the final
database from each scan input through buffers and inverters to the scan
output, since repair rebuffers scan nets after the stitch and a later trial
in the same build folder rewrites the stitch's own table. The command's
rebuilt check then compares the views with those committed under
``handoff/``. ``make committed-views`` copies built views there only from a
build folder whose netlist, final DEF and GDS of every tapeout equal the
released sums and whose views were written from that DEF, and names each
file that is not. The abstract LEF, the SDC of both modes
and the scan chain table must be equal, and the Liberty views may differ by
1% or 0.5 ps. The drop-in check of the grade compares pin names,
directions, uses, layers, shapes and places, the size and the obstruction
layers. In ``make signoff`` it reads the views just written, and in CI the
committed ones.

The sign-off command covers the testbench on RTL and netlists, coverage,
mutants, equivalence, crossings, timing at SS and FF in both modes with
extracted parasitics and 5% OCV, port budgets, port-register skew, slew,
capacitance and fanout, placement, routing, the grid, power, static IR drop,
DRC and LVS. Short project scripts cover the rest.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - target
     - project check
   * - outline, utilisation, keep-outs, pin edges, macro orientation, scan
       chains, routing layers
     - floorplan check on the placed design and the flow settings, in CI
   * - skew and insertion delay over all sinks of ``clk``
     - clock-tree report on the final layout
   * - SLVT share
     - Vt count on the final netlist
   * - scan shift through each chain
     - shift simulation from the chain order that the flow writes
   * - no control output unknown after reset
     - short four-state simulation
   * - each reset at its minimum length, alone and together, from a random
       start state
     - the bench's reset runs from three random two-state starts, from all
       ones and from X
   * - clock gating throughout
     - the four coarse gated clocks stand still while their units are idle
   * - clock buffers out of the lane array (ECO)
     - count of clock tree buffers in lane-array bins on the ECO's layout
   * - clock-pin slew, if the constraints limit it
     - slew report at each corner and mode
   * - latency of 10 cycles
     - the assertion in the RTL, in each bench run
   * - search overhead under 100 cycles, lane count 12 to 20
     - goals on the workload run's figures
   * - power virus within 20,000 cycles
     - goal on the workload run's length
   * - macro power of 55 mW (61.2 mW in the 1.25 GHz grade)
     - the power report's macro power
   * - released levels unchanged by later work
     - sums of the 19 released netlists, DEFs and GDS files, after the
       wide-bank derivative is built
   * - a spare cluster within about 20 um of every register
     - distance from each register to the nearest spare cell on the final
       layout
   * - the derivative's pins in ``cpr_top``'s order on every edge
     - order comparison in the floorplan check, on the placed and final
       layouts
   * - the power-recovery level's and the 1.25 GHz grade's pins in
       ``cpr_top``'s places
     - layer and rectangle of every pin against ``cpr_top``'s pin
       placement, in the floorplan check on the placed and final layouts
   * - the 1.25 GHz grade a drop-in for revision B
     - the grade's abstract against revision B's, after the grade in
       ``make signoff`` and on the committed views in CI, with a moved pin
       as its bad case
   * - the wide-bank derivative's west pins at least 1 um from the north
       and south edges
     - distance of every west pin shape to both edges, in the floorplan
       check on the placed and final layouts
   * - a power lever that removes a register ahead of logic or deepens a
       cone
     - delay-annotated toggle count of the changed cone against revision
       B's over the virus window

``cpr_top``, the 1.25 GHz grade, the derivative and the power-recovery
level run every check of the table but the lane-array count on their final
layouts, since that count is
the ECO's target and their flows move no clock buffer. The ECO and revision
B count their spare cells against ``cpr_top``'s, whose clusters they keep. The block is one
flat level, so no flat timing across a hierarchy is needed. CI runs the
sign-off command's early checks on the placed layout and proves the last
netlist of the flow equal to the RTL.
