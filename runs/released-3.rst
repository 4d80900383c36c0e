Released files of release 1.3, rebuilt after the power-recovery level's flow changes
====================================================================================

The released-file check now holds thirteen files: the synthesised netlists
of revisions A and B and of the 1.25 GHz grade, and the final DEF and GDS of
``cpr_top``, ``cpr_top_eco``, ``cpr_top_rev_b``, ``cpr_top_fast`` and, new in
this release, ``cpr_top_small``. ``make released-sums`` wrote
``scripts/checks/release_1.3.sha256`` from the build of release 1.3, whose
prefixes equal those that the other machine's clean build of 0c1c485 gave
(the derivative's DEF e17de23c and GDS 644e7e78, and the eleven files of
releases 1.1 and 1.2 as before).

The power-recovery level changed four shared stages, each behind a setting
whose default is the released behaviour: the pins stage (a copy of a
reference layout's pins, and the ordered placement's pin length and east
span taken from the reference and the derivative's settings), the global
placement (a lane array density of the level's own), the fill stage (its
start from the routed stage that the level names) and the layout options
(hold repair after routing at the ends that miss). After each change the
released levels were rebuilt in the working build, ``cpr_top`` from its
pins or global placement on, the ECO and revision B from it, the grade and
the derivative with their own settings, and compared::

   PASS released: 13 of 13 files as released

three times, the last after the final form of the global placement stage.
With one cell of the derivative's DEF moved by a database unit in a copy,
``make released-files-bad`` fails as it must::

   caught: FAIL released: 1 of 13 files differ or are missing: build/checks/bad/released/final.def
