Revision B on the release 1.9 layout, run rev-b-2
=================================================

Release 1.9 rebuilt revision A with the new order of service, so the
metal-only stage ``eco/rev_b`` ran again, on the final, filled layout of the
ECO built from commit 1ae0668, and later from commit 3109fa9.

What failed
-----------

The patch took 26 spares and listed 50 nets, and the router, with every
other wire held, left three violations, all at the same place:

.. code-block:: text

   violation type: Lef58EolKeepOut
     srcs: net:rev_b_word_2 net:spare_19_low
     bbox = (67.7030, 68.9580) - (67.7290, 68.9580) on Layer M2
   Error: route_held.tcl, 97 the router leaves 3 violations

The two nets reach adjacent pins of ``spare_19_18``, an AO21 taken for
``is_status``: A2 carries the new net and B stays on the cluster's tie-low
net. Both pins were reached from the same M2 track at y = 68.967 um, with the
stubs' ends 54 nm apart.

Trials
------

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - none (is_status on spare_19_18, word_2 on A2)
     - 3 violations, rev_b_word_2 against spare_19_low
   * - the routes without ``-disable_via_gen``
     - 3 violations at the same place
   * - is_status's inputs swapped (high_zero on A2)
     - 3 violations, rev_b_high_zero against spare_19_low
   * - is_status as a NAND2 and an inverter
     - the bit-8 read AND then took spare_19_18, 3 violations, rev_b_not_id
       against spare_19_low
   * - spare_19_18 never taken
     - 0 violations, 26 spares, 50 nets

The fault belongs to that cell's place, not to a net: whichever new net
reaches A2, B's tie can only use the same track. The patch therefore never
takes ``spare_19_18`` (commit 13b62e9); ``is_status`` takes ``spare_20_6``
and the patch keeps its logic. The other trials were not kept.

Result
------

On the ECO of commit 3109fa9 the stage took 26 spares, routed 50 nets with
no violation and no antenna fault, and kept every section outside the
listed nets byte for byte. The flow read +22.0 ps setup and +4.9 ps hold.
The revision equivalence proof passed (revision A against revision B but
``u_regs.rsp_rdata_q[6]``, ``[8]`` and ``[9]``: EQUIVALENT). The sign-off
figures are those of the release run.
