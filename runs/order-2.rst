Order of service, run order-2
=============================

Release 1.9's sequencer kept a peer active after its combine until the
pointer reached it and eight combines had passed it over. With peers that
send one exchange and go, or a peer that falls silent, the pointer nearly
always sat on a silent target, and the eight combines after each wait took
the first ready peer at or after the pointer at the same instant of each
search. The same peers were taken, and streaming peers were left out for
dozens of results.

Cause on release 1.9's sequencer
--------------------------------

The testbench's new parts (commit 2353568) on a scratch copy of the RTL with
release 1.9's sequencer, seed 1, with the bench's error limit raised so that
every check of a part is read:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part
     - result
   * - passing peers (peers 0 to 7 in 1,024-cycle blocks, a peer of 8 to 15
       after 40% of the blocks), 120 search lengths
     - longest runs of results without peers 0 to 7: 16 36 47 32 24 33 16 65
       (limit 24); an exchange stayed ready while 20 beats left (limit 17);
       peer 9 combined twice while another exchange waited
   * - peer 14 alone for 24 search lengths, then peers 3 to 6 with peer 14
       silent
     - peers 4, 5 and 6 left out of 11 results in a row at every seed 1 to 10
       (limit 10); peer 3 served twice in a row eight times
   * - full-rate traffic from changing sets of 2 to 16 peers, 40 search
       lengths
     - 10 order errors of the scoreboard, a peer combined twice while another
       exchange waited; the 17 and 18 beat bounds held at seed 1 (14 and 8)

With the bench's own error limit, 9 of the 12 runs fail on that sequencer.

Choice of rule
--------------

Candidate rules were compared in a scratch cycle model of the sequencer,
the writer's peer flags and the first-beat wait (combines of 300 cycles,
not kept), over the orders of run order-1 and the cases above. "Left out"
is the longest run of results without one streaming peer; "ready" is the
most beats that left while one exchange stayed ready until its combine,
over 48 runs of changing peer sets (six seeds, sets of 2 to 16 or of 4 to 8
peers, with and without idle gaps, and none or 30% of the leaving peers
leaving after a forward alone).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - rule
     - passing peers, left out
     - 16 peers, 150 and 400 idle cycles, left out
     - changing sets, ready
   * - release 1.9
     - 43 to 59
     - 24, 26
     - 15 to 36
   * - release 1.9, a peer leaving the active set when its combine starts
     - 14 to 15
     - 24, 23
     - 11 to 18
   * - rounds: each pending peer combined once before any twice
     - 14 to 16
     - 35, 22
     - 15 to 21
   * - oldest pending first, drop after 8 passes (kept)
     - 13
     - 19, 18
     - 6 to 14
   * - oldest pending first, drop after 2 passes
     - 13
     - 30, 133
     - not run

Rounds fail the bound because a peer combined early in a round that turns
ready again waits for the round to end. With the oldest-first order a peer
that is combined or dropped goes behind every waiting peer, so while a peer
stays ready every combine takes a peer that was ahead of it, and at most 15
combines of other peers start before its own. A drop after fewer passes
lets the phase lock of release 1.9's review (row R43) back in at reduced
input rates. That form was committed first (16f2d2a).

The review of that form (Llanrwst-CPR design review, section Release 1.10
order of service) broke its eight-pass drop twice: a peer whose forward and
reverse come 24 searches apart was dropped before each of its exchanges
(R50), and peers lost between a forward and its reverse each held the waits
for eight searches, which brought the phase lock back (R51). Both cases were
added to the model, with the review's fix: the peers ordered by their last
combine, and a target that is not ready passed over until it is next ready,
with no drop.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - rule
     - lost peers then passing peers, left out (combines of 250 to 400 cycles)
     - peer 10 ranged, 400 searches (4 and 24 searches; 2 and 12)
     - changing sets, ready
   * - release 1.9
     - 54 to 56
     - 7; 25
     - 15 to 36
   * - oldest pending first, drop after 8 passes (16f2d2a)
     - 11 to 50
     - 0; 13
     - 6 to 14
   * - least recently combined first, passed over until ready (kept)
     - 10 to 12
     - 13; 27
     - 12 to 15

The kept rule gives the passing peers 14 to 15 (limit 24), peer 14's case 3,
the power-virus order 15 (every 16th result), and 18 and 19 at 72 to 400 idle
cycles with 16 peers, as the first form. While a peer stays ready every
combine takes a peer combined less recently than it, or the peer itself, and
the peer taken goes behind it, so the bound of 15 combines stands.

Result on the new sequencer
---------------------------

Commit 451f2f5, with the testbench of commit f756d99. All 12 runs pass at
six levels and at seeds 1 to 10 of ``cpr_top``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - part
     - release 1.9 (01bea8b)
     - oldest pending first (16f2d2a)
     - kept rule (451f2f5)
   * - passing peers, longest left out (limit 24)
     - 65
     - 12 to 15
     - 15
   * - peer 14 silent, peers 3 to 6 left out (limit 10)
     - 11
     - 3
     - 3
   * - changing sets, beats while ready / of other peers (limits 17 / 18)
     - 14 / 8, scoreboard errors
     - 16 / 12
     - 11 / 10
   * - far exchange, exchanges of peer 10 ranged
     - 0 of 4
     - 2 of 4
     - 4 of 4
   * - lost peers, longest left out (limit 24)
     - 50 to 56
     - 59
     - 10

Mutants 28 of 30 and 18 of 20 at ``cpr_top``, 26 of 30 and 16 of 20 at
``cpr_top_wide``, with every sequencer mutant caught; coverage 99.78% of
lines and 99.49% and 99.50% of branches. The 12 runs take 1,571,558
cycles, 209,393 more than the bench of commit 2353568, and 12.8 s at
``cpr_top`` on RTL. The search overhead stays at 25.6 cycles a peer in the
workload run, and its beats 1,664 cycles apart.

The order takes 120 flip-flops, one for each pair of peers, which share 20
clock gates, and its selection logic. What that cost each layout is in run
layout-1.10.

Not run: the testbench covers one input phase of each new part, at 20 lanes
at every level, and the checks' own gaps are listed in the results, section
Misses and weaknesses.
