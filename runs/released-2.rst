Released files of release 1.2
=============================

Before any change for release 1.3 we read the 1.25 GHz grade's files in two
builds of release 1.2 on this machine: the release run's clean checkout of
the release commit ff150f8 (run release-1.2) and the working build of
9f54b08, whose flow inputs are those of ff150f8. The last column gives the
prefixes from a clean build of 9f54b08 on another machine, as given for
comparison.

.. list-table::
   :header-rows: 1

   * - file
     - release-1.2 run
     - working build of 9f54b08
     - other machine
   * - grade netlist (``build/fast/synth/cpr_top.v``)
     - 0bc85fc9
     - 0bc85fc9
     - 0bc85fc9
   * - grade final DEF (``build/fast/pnr/final.def``)
     - 64e03727
     - 64e03727
     - 64e03727
   * - grade GDS (``build/fast/pnr/final.gds``)
     - d665fe4c
     - d665fe4c
     - d665fe4c

The eight files of release 1.1 in the same build keep the sums recorded in
run released-1. ``make released-sums`` wrote all eleven sums to
``scripts/checks/release_1.2.sha256``, which replaces the release 1.1 file,
and ``make released-files`` passed on the working build::

    PASS released: 11 of 11 files as released

``make released-files-bad`` now moves one cell of the grade's final DEF by one
database unit in a copy and points the sums at it. The check failed as it
must::

    FAIL released: 1 of 11 files differ or are missing: build/checks/bad/released/final.def

In ``make signoff`` the comparison now runs after the grade is built, so that
all eleven files exist when it reads them.
