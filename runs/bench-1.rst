Bench: BIST fault walk at every level
=====================================

No run of the release 1.5 bench made a memory fail, at any level. BIST's
compare was seen only on clean macros, so a compare bit that sees nothing
passed every run. The wide level's survivor 6, read bit 96 of wide bank 2
stuck at 0 in the all-zero check, was one such bit, and the same gap stood
at every level for every bit of every macro.

The macro models now take a stuck cell (``models/cpr_mem_fault.svh``,
included by each model outside synthesis), placed by a ``+mem_fault``
plusarg or by the bench and absent unless named. The bench's ``bist`` run
ends with a walk that places one fault a macro a pass, through every bit
of every macro at both values, and checks every flag, the held cycles and
a clean pass afterwards (Llanrwst-CPR specification, section BIST fault
walk). Commits af7bbf0 (models), 9ecbd62 (bench) and d990698 (bad cases).
We ran ``signoff run --only design,bench,mutants,coverage`` at each level
with ``-j 4`` and ``--only gatesim`` at each level but the wide one, whose
gate-level runs come from its sign-off run wide-3.

Bench against release 1.5's, by test
------------------------------------

The twelve runs keep their names, plusargs, stimuli, checks, tolerances and
watchdogs. Only ``bist`` changed:

.. list-table::
   :header-rows: 1

   * - run
     - change
   * - ``bist``
     - after all of its release 1.5 steps, the fault walk: 132 passes at
       the levels with eight banks (8 of them with some macros left clean)
       and 259 at the wide level (134 with some macros clean), then one
       clean pass. Its own watchdog allows 3,100 cycles a pass; the
       80,000-cycle watchdog of the release 1.5 steps stays.
       42,688 core cycles before, 387,815 after (391,391 in the 1.25 GHz
       grade) and 717,329 at the wide level
   * - the other eleven
     - unchanged; their figures (19,700 virus cycles, 1,664 cycles between
       beats, 2,562 BIST cycles, the power window) are release 1.5's

The walk's summary line at the levels with eight banks::

   WALK 132 passes with faults and 1 clean, 8 with some macros clean; faults placed bank0 128 ... table1 128;
   bits stuck at 0 and at 1 of bank0 64+64/64 ... table1 64+64/64; at the first and last address of bank0 16+16 ... table1 16+16

and at the wide level::

   WALK 259 passes with faults and 1 clean, 134 with some macros clean; faults placed bank0 256 ... bank3 256 table0 128 table1 128;
   bits stuck at 0 and at 1 of bank0 128+128/128 ... table1 64+64/64; at the first and last address of bank0 32+32 ... table1 16+16

Run times
---------

RTL is the command's ``rtl_simulation_s`` over all twelve runs, against
the 40 s that the runs may take together. Gate level is the processor time
of the ``bist`` run over the four starts on each netlist. The release 1.5
figures come from that release's working build, whose gate-level runs
shared the machine with other work, so only the ``bist`` run is compared.

.. list-table::
   :header-rows: 1

   * - level
     - RTL, all runs, before and after
     - ``bist`` at RTL after
     - ``bist`` on the synthesised netlist, before and after
     - ``bist`` on the final netlist, before and after
   * - ``cpr_top``
     - 4.7 s, 7.3 s
     - 2.9 s
     - 15 s, 54 s
     - 31 s, 181 s
   * - ``cpr_top_eco``
     - 4.7 s, 6.4 s
     - 2.0 s
     - 26 s, 51 s
     - 62 s, 186 s
   * - ``cpr_top_rev_b``
     - 4.7 s, 5.7 s
     - 1.9 s
     - 19 s, 62 s
     - 48 s, 180 s
   * - ``cpr_top_fast``
     - 4.0 s, 6.1 s
     - 2.4 s
     - 12 s, 55 s
     - 32 s, 179 s
   * - ``cpr_top_small``
     - 3.3 s, 7.7 s
     - 3.2 s
     - 7 s, 57 s
     - 20 s, 180 s
   * - ``cpr_top_lp``
     - 3.4 s, 7.0 s
     - 2.8 s
     - 9 s, 61 s
     - 26 s, 161 s
   * - ``cpr_top_wide``
     - 4.6 s, 8.1 s
     - 3.9 s
     - 13 s, 126 s
     - 32 s, 563 s

The longest single gate-level run is the wide level's ``bist`` on its
final netlist, 146.7 s from one start, well inside the command's time-out,
so the walk runs whole on every netlist and no position is left out there.
The gate-level check of a level with eight banks took 313 to 337 s of
wall time with ``-j 4``, and the wide level's 768 s in its sign-off run.
The RTL times move with the machine's load by about a second.

Mutants and coverage
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all and control, before
     - after
     - coverage lines and branches, before and after
   * - ``cpr_top``, ``cpr_top_eco``, ``cpr_top_rev_b``, ``cpr_top_small``
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 99.764%, 99.474% (both)
   * - ``cpr_top_fast``
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 99.766%, 99.476% (both)
   * - ``cpr_top_lp``
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 99.765%, 99.482% (both)
   * - ``cpr_top_wide``
     - 25 of 30, 16 of 20
     - 26 of 30, 16 of 20
     - 99.770%, 99.482% (both)

The walk catches the wide level's survivor 6 (its stuck-at-1 fault on
wide bank 2, bit 96, is missed by the mutated compare). The survivors of
the other levels are release 1.5's (12, 26, 90 and 93), since none of them
lies in BIST's compare. The draw did not move, since no RTL changed.

Bad cases
---------

Each builds a changed copy of the models or the bench under
``build/bench_bad`` and passes only on its named failure::

   make bist-walk-bad-models    BENCH FAIL: BIST_RESULT after BIST misses flags 3ff of faulty macros (reads 00010000, expected flags 3ff)
   make bist-walk-bad-predict   BENCH FAIL: BIST_RESULT during BIST sets flags 020 of macros with no fault (reads 00000020, expected flags 000)

Both run in CI, about 45 s each with four threads. An RTL copy whose zero
check leaves out bit 63 of a bank was also caught by the walk ("misses
flags 008").

Other checks run with the new models: the 16 proofs of release 1.5
(``lp_bank``, which reads the 256 x 64 model, also failing on its bad
case), and
the project's clock-gates, reset-x, reset-start and scan checks, which all
passed.

What the walk leaves out: faults other than a single stuck cell (between
cells, in the address decoders, slow to switch), and faults while the
engine uses the macros. The bench has no spare run left (twelve of
twelve).
