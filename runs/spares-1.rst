First layout with spare cells
=============================

Commit a57ca7f, the ``cpr_top`` flow with spare clusters placed after the
first global placement, then a whole sign-off run of ``cpr_top`` on it.

Every check but ``drc`` and ``lvs`` passed. Those two failed because the
GDS was a stale one from an earlier build: the GDS rule followed the final
DEF, which has no recipe of its own, so make kept the old file when the
layout was rebuilt in a used build folder. The rule now also follows the
database, and a run of ``drc`` and ``lvs`` alone on the new GDS passed
(``PASS lvs 7 of 7``, ``PASS drc 3 of 3``). A clean checkout never holds an
old GDS, so release runs were not affected.

The drop was the finding that decided the next step:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - signoff-4 (release 1.0)
     - this run
   * - drop VDD / VSS
     - 10.19 / 11.05 mV
     - 11.89 / 12.10 mV (1.73%)
   * - setup / hold
     - +26.5 / +10.0 ps
     - +24.2 / +8.9 ps
   * - clusters, cells
     - none
     - 42 (32 grid, 10 reach), 600

The worst VDD tile (x 70 to 80 um, y 0 to 10 um) is the pin channel between
banks 6 and 7 at the south edge. A reach cluster had been placed at a
register in its bottom row, so 14 cells and a clocked flop stood on the rail
segment that already held the block's worst drop:

.. code-block:: text

   tile VDD 70.0 0.0 80.0 10.0 11.89
   pin VDD 72.7920 0.2700 11.89 clkbuf_0_macro_clock3393
   pin VDD 73.4400 0.2700 11.30 spare_34_1
   pin VDD 73.7640 0.2700 10.86 spare_34_3

Fix (commit 1970ff7): clusters keep 10 um from the north and south edges
and serve the rows there from further in. Run signoff-5 is the result.
