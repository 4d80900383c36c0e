Order of service, run order-1
=============================

A run of the power-virus order over 48 searches left most peers unranged.
These runs measured the order of service before and after the sequencer's
rule changed, on RTL, at 20 lanes. Each ran a copy of the testbench in
which the ``fwd_then_rev`` run was replaced by one long run of the given
order, with random registers, ``RUN`` = 1, ``m_res_tready`` always high and
every packet well formed, and printed the peer of every result beat. The
copy is not kept. Its scoreboard still modelled the first rule, so its order
checks were not read; the counts and gaps come from the beats themselves.

Three sequencers were run: that of commit 849f4f0 (a combine takes the first
ready peer at or after the pointer when its table turns free), that of
commit 32137ee (it waits for the target while it can still end before the
running search, and the pointer moves past the target at every start), and
that of commit 1ae0668 (the pointer stays on a target that another peer's
combine passed over, and drops it after eight such combines).

Results
-------

Counts of result beats per peer, peers 0 to 15. "Idle" is the number of idle
cycles before every packet.

.. list-table::
   :header-rows: 1
   :widths: 26 8 22 22 22

   * - order
     - searches
     - 849f4f0
     - 32137ee
     - 1ae0668
   * - F0 to F15, then R0 to R15
     - 48
     - 16 10 1 0 0 0 0 0 0 0 5 5 0 5 5 0
     - 3 each, peer 15 2
     - 3 each, peer 15 2
   * - F0 to F7, then R0 to R7
     - 48
     - 23 1 0 0 0 0 22 1
     - 6 each, peer 7 5
     - 6 each, peer 7 5
   * - F1 F6 F11, then R1 R6 R11
     - 48
     - peers 1, 6, 11: 40 1 6
     - 15 17 15
     - 16 16 15
   * - F3 R3 F4 R4 F5 R5 F6 R6
     - 48
     - peers 3 to 6: 11 12 12 12
     - 11 13 12 11
     - 12 13 11 11
   * - F0 R0 F1 R1 to F15 R15 (the workload's order)
     - 48
     - 3 each, peer 15 2
     - 3 each, peer 15 2
     - 3 each, peer 15 2
   * - F0 to F15, then R15 to R0
     - 48
     - 0 0 0 0 0 10 10 0 1 1 1 1 10 1 1 11
     - 3 1 3 2 3 3 3 2 6 3 3 3 3 3 3 3
     - 3 3 3 3 2 2 2 2 5 4 3 3 3 3 3 3
   * - F0 to F15, then R0 to R15, idle 72
     - 120
     - 43 19 6 4 5 4 5 0 4 5 0 5 5 5 4 5
     - 23 8 0 8 8 1 7 7 8 7 7 7 7 7 7 7
     - 14 8 7 7 7 7 7 7 8 7 6 6 6 6 7 9
   * - the same, idle 150
     - 150
     - 34 34 23 1 11 0 0 11 0 12 0 11 0 0 11 0
     - 28 19 8 7 7 7 9 11 5 5 5 6 8 7 8 8
     - 36 18 7 6 6 6 6 7 6 6 6 11 6 10 6 5
   * - the same, idle 400
     - 200
     - 21 21 21 21 21 21 8 7 7 7 7 7 7 7 6 7
     - 22 19 17 16 11 12 11 7 8 11 6 9 11 11 11 10
     - 21 22 20 15 8 9 12 8 8 12 8 9 13 13 9 8

At full rate every order gave one beat every 1,664 cycles with all three
sequencers. With the final rule the peers of the first five orders were
ranged in strict turn after the first beat or two, for example
``0 1 2 ... 15 0 1 2 ...`` and ``6 1 6 11 1 6 11 ...`` (the first beat of
an order goes to whichever peer is ready when the engine starts).

Diagnosis
---------

With the first rule a combine chose its peer once a search, in the cycle its
table turned free. A peer is ready only from the end of its reverse packet
to the first beat of its next forward packet, and the first-beat wait for
the peer being combined locks the input's phase to the search, so the ready
sets at those instants repeat and the peers outside them are never ranged.

The second rule waits up to 1,248 cycles for the target, and at full rate
every peer is ready within that time. With 72 idle cycles before every
packet a peer is not ready for 2,239 cycles at a time. Once a wait missed
it, the pointer moved on, the phase lock repeated the miss in every turn,
and peer 2 was never ranged. Holding the pointer on the missed target lets
the next wait, at most 416 cycles after the last, meet it.

Start-up
--------

With the rule of 1ae0668 the first combine after reset or BIST has no
target and left the pointer at 0, so the next wait was for the same peer,
which could then be ranged twice in a row; the testbench's writer found it
in run ``backpressure``. Commit 3109fa9 moves the pointer past the peer
that such a combine takes. Rerun with it, the first five orders gave the
same counts, and the order with 72 idle cycles gave
13 7 7 7 7 7 7 7 7 7 7 7 7 6 7 9 in 120 searches.

Gaps and what was not checked
-----------------------------

With 150 idle cycles the mean gap between beats was 1,666.3 cycles with the
second rule and 1,666.7 with the final one (longest 1,744), and with 400 idle
cycles 1,693.5 and 1,672.1 (longest 2,055), against 1,664.0 with the first
rule in both. There a wait can end with no peer ready, after a peer that
was ready earlier in the wait has lost its exchange to its next forward
packet. The interface states this.

The runs used one seed each and no back-pressure, resets, stops or BIST.
They checked counts and gaps only; the testbench's own checks of the new rule
are those of the ``fwd_then_rev`` and ``few_peers`` runs.
