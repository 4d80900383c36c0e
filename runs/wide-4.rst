Wide-bank derivative: control survivors 100 and 105
====================================================

Release 1.6 left two control survivors of the wide level with neither a
test nor a proof. Both sit in the combiner's read counter ``read_word``,
which counts 0 to 64 in steps of two under ``CPR_WIDE``:

.. code-block:: text

   100,control: rtl/cpr_combiner.sv:99: u_comb.read_word_next[1] inverted in 'end else if (start) begin', in the logic of u_comb.read_word (Yosys's $mux, pin A, bit 1 of 7)
   105,control: rtl/cpr_combiner.sv:95: bit 6 of the value after 'if (rst) begin' inverted, in the logic of u_comb.read_word (Yosys's $mux, pin Y, bit 6 of 7)

Mutant 100 loads the counter with bit 1 of its next value inverted in every
cycle outside reset and a start. Mutant 105, as the command's mutated
netlist writes it (``_1609_ = _1083_[6] ^ on[105]`` on the mux's output),
inverts bit 6 of the loaded value in every cycle, in reset and at a start
too, so from the first reset on it acts as mutant 26 of release 1.6.

Traces
------

Each mutant was made by a sed on a copy of the RTL and matched against the
command's mutated netlist. The wide level's bench, built with the same
simulator as the command's, ran all twelve runs on the RTL and on each
mutant, with the combiner's assertions off in the mutants as the command
has them. Every run passed on both mutants, the hashes of every output
port were equal to the RTL's in every run, and so was every cycle with a
read request, with its address and grant (190 combines, 5,960 reads).

.. code-block:: text

   RTL / 100 / 105
   start=1 busy=0 req=0 gnt=0       | rd_addr 00/00/00 | read_word 0/0/64
   start=0 busy=1 req=1 gnt=1 gap=0 | rd_addr 00/00/00 | read_word 0/0/64
   start=0 busy=1 req=0 gnt=0       | rd_addr 01/00/01 | read_word 2/0/2
   start=0 busy=1 req=1 gnt=1 gap=8 | rd_addr 01/01/01 | read_word 2/2/66
   start=0 busy=1 req=0 gnt=0       | rd_addr 02/03/02 | read_word 4/6/4
   start=0 busy=1 req=1 gnt=1 gap=8 | rd_addr 02/02/02 | read_word 4/4/68

The first read of a combine comes one cycle after the start and every
later one exactly eight cycles after the one before (5,770 gaps). Under
100 the counter's bit 1 toggles between reads and lines up with the
original at every read, since the gaps are even, and the writer takes the
address only with a request. Under 105 the top bit differs only in the
cycle of each read, after the request was decided. Either would show only
after a read that fires an odd number of cycles after the previous one,
which needs a read held by the writer or a group held by the CORDIC, and
no run of the bench makes either.

Proofs
------

No configuration at the ports shows either mutant, so each has a proof in
the form of ``wide_mutant_26``: the combiner and the CORDIC with and
without the mutant, every output and every register but the counter
compared, by k-induction on Z3, under the same conditions (every read
granted, which ``wide_no_hold`` proves under the sequencer's start rule,
and a combine started only while the CORDIC has none open).
``wide_mutant_100`` compares the read address only while a read is asked
for; compared in every cycle it fails at step 2, idle after reset.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``proof-wide_mutant_100``
     - pass, depth 34, 77 s
   * - ``proof-wide_mutant_105``
     - pass, 68 s
   * - ``proof-bad-wide_mutant_100`` (each read after a group asked a
       cycle late, gap 9)
     - caught at step 11, the second read at address 33 against 32
   * - ``proof-bad-wide_mutant_105`` (the first read a cycle late)
     - caught at step 3
   * - ``make proofs``, ``make proofs-bad``
     - 19 of 19 passed in 6 min 18 s, 19 of 19 caught in 4 min 46 s

Each bad case, put in both copies without the mutant, passes a bounded
check to depth 24, so its failure comes from the mutant.

Mutant figures
--------------

``signoff run signoff/cpr_top_wide.toml --only design,bench,mutants`` on the
tree of commit 00f1f08:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - after
   * - mutants, all modules
     - 26 of 30
     - 26 of 30
   * - mutants, control
     - 16 of 20
     - 16 of 20
   * - survivors
     - 12, 19, 26, 27; 90, 94, 100, 105
     - the same

The command does not read the project's proofs, so its figures do not
move. The bench did not change, and its twelve runs took 8.1 s at this
level.

Not run
-------

- A proof of the sequencer's start rule, on which these proofs rest as
  those of 19 and 26 do. The bench's assertions check it in every run.
- The group data path, which the proofs cut away as the same circuit in
  both copies.
