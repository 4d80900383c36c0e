Released files of release 1.1
=============================

Before any change for release 1.2 we read the files of two builds of release
1.1 on this machine: the release run's clean checkout of the release commit
2ebd941 (run release-1.1) and the working build of a229a59, the last commit of
release 1.1, whose flow inputs are those of 2ebd941. Then, after the
constraints were rearranged by grade (23b0d64) and the GDS stream lost its time
stamps (a9d0c6d), one ``make signoff`` rebuilt the three released levels from
those commits and signed them off again. That run is this record.

Sums before the change
----------------------

sha256 prefixes. The last column gives the prefixes from a clean build of
a229a59 on another machine, as given for comparison.

.. list-table::
   :header-rows: 1

   * - file
     - release-1.1 run
     - working build of a229a59
     - other machine
   * - revision A netlist (``build/synth/cpr_top.v``)
     - 7ef7a9f8
     - 7ef7a9f8
     - 7ef7a9f8
   * - revision B netlist (``build/synth_rev_b/cpr_top.v``)
     - 79360626
     - 79360626
     - 79360626
   * - ``cpr_top`` final DEF
     - ac68efcf
     - ac68efcf
     - ac68efcf
   * - ``cpr_top_eco`` final DEF
     - 37daeb4c
     - 37daeb4c
     - 37daeb4c
   * - ``cpr_top_rev_b`` final DEF
     - 2b166866
     - 2b166866
     - 2b166866
   * - ``cpr_top`` GDS
     - b6f83568
     - 5a8c1cf0
     - not given
   * - ``cpr_top_eco`` GDS
     - a850f264
     - 0b9d72c6
     - not given
   * - ``cpr_top_rev_b`` GDS
     - fd1013b8
     - 801f800f
     - not given

Every netlist and DEF agrees across the three builds. The GDS files of the two
builds here differ: ``cmp -l`` finds 1,446 bytes apart in revision B's, all in
the modification and access times of the BGNLIB and BGNSTR records, and
``strmcmp`` finds each pair of layouts equal. The stream script now writes no
time stamps.

The rebuild
-----------

``make signoff`` from the working tree of 23b0d64 and a9d0c6d, 4 threads.
Revision B's synthesis and stages ran after the RTL change of df23b0e, which
changes nothing without ``CPR_FAST``; revision A's synthesis ran before it.
The release run of release 1.2 repeats all of them from one commit.

.. code-block:: text

   SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cpr_top_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Project checks: all 8 passed
   Verdict: EQUIVALENT (exit 0) ... mode strict, register by register
   SIGNOFF PASS cpr_top_rev_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Project checks: all 8 passed
   Every proof passed

Each level's figures equal release 1.1's to the last digit printed:

.. list-table::
   :header-rows: 1

   * - level
     - setup
     - hold
     - worst drop
     - power
   * - ``cpr_top``
     - +19.2 ps (0.019225 ns)
     - +10.3 ps
     - 1.59%
     - 70.129 mW
   * - ``cpr_top_eco``
     - +15.2 ps (0.015196 ns)
     - +5.5 ps
     - 1.41%
     - 70.163 mW
   * - ``cpr_top_rev_b``
     - +14.5 ps (0.014543 ns)
     - +5.5 ps
     - 1.41%
     - 70.165 mW

Both netlists and all three DEFs came out with the sums above. The GDS files
now stream to 3564ac87 (``cpr_top``), 53984f05 (``cpr_top_eco``) and
2bd05665 (``cpr_top_rev_b``), and ``strmcmp`` finds each equal to the
release-1.1 run's. Streaming ``cpr_top``'s DEF a second time gave 3564ac87
again, so no file of a released level differs between two builds here.

The recorded sums
-----------------

``make released-sums`` wrote these eight sums to
``scripts/checks/release_1.1.sha256``, and ``make released-files`` compares
the build with them in every ``make signoff``:

.. code-block:: text

   PASS released: 8 of 8 files as released

It was seen failing twice. ``make released-files-bad`` moves one cell of a
copy of revision B's DEF by one database unit, and with the netlist of
revision A moved aside the check failed on the missing file:

.. code-block:: text

   caught: FAIL released: 1 of 8 files differ or are missing: build/checks/bad/released/final.def
   FAIL released: 1 of 8 files differ or are missing: build/synth/cpr_top.v

Not checked here: the hand-off views of the released levels are not in the
comparison, and their SDC files changed on purpose in release 1.2 (written by
the timer, see fast-2).

The frozen figure of revision B
-------------------------------

This run's ``cpr_top_rev_b`` again reports ``cells_added`` 1 with no cell
added. We ran the frozen check alone with ``-v`` and read what it wrote:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 95 s
           pass ports: 0 changes
           ...
           pass layer/Pad: 0 changes
   figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=48

- ``frozen/start.txt`` and ``frozen/final.txt``, the check's listings of the
  start and final layouts (units, outline, layers, vias, every instance with
  master, place and orientation, every pin shape), are the same file, 242,565
  lines each.
- ``frozen/start.v`` and ``frozen/final.v``, the netlists it writes, hold the
  same 242,270 instances by name and master, and read into Yosys as the same
  cells by name and type. They differ in nets only (the patch's 25 new
  ``rev_b_*`` wires).
- The two GDS files hold the same 242 cells by name.

None of these shows an added cell, so the figure stays unexplained. No item
fails on it, and the README lists it.
