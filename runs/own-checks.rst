Own checks on their bad inputs
==============================

Each of the project's own checks was run once on a planted fault, on a copy
of the final layout of the layout stages as they stood before commit 86a4bfa
(``make checks-bad``, 59 s), and the floorplan check on its bad case
(``make floorplan-check-bad``, run by CI on every landing).

.. code-block:: text

   caught: FAIL scan: 1 of 8 chains broken (5726 flops)
   caught: FAIL reset-x: 2 of 577 samples after reset hold an unknown control output
   caught: FAIL slvt: SLVT is 51.8% of 34371 logic cells, limit 32%
   caught: FAIL clock-tree: clk 177.7 ps at fast over the 80.0 ps limit
   Every check failed on its bad input

The planted faults: flop 401 of chain 3 bypassed in a copy of the netlist;
the AHB slave's bus-state reset removed from a copy of the RTL; cells swapped
to SLVT in a copy of the database; 12 buffers planted before one flop's clock
pin. With their input files missing, every layout check printed its own FAIL.

The clock-tree bad case relies on a built tree: on a layout without one the
planted flop need not be the latest sink, and the script then reports the
case as not caught. The drop map script (``scripts/ir_map.py``) stops with
``FAIL ir map: no points`` on a voltage file without data.
