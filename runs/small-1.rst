Cost-down derivative: first pass
================================

The first build of ``cpr_top_small`` from the working tree ahead of commit
38830e5: revision B's synthesised netlist of release 1.1, unchanged, in the
164.862 x 109.890 um outline, with the floorplan scripts of ``cpr_top``, the
west ports shared between M4 and M6 in ``cpr_top``'s order, and a placement
density setting of 0.66. ``make small-place``, ``make small-route`` and
``make small-gds`` ran with 8 threads, then one sign-off run.

Floorplan and pins
------------------

The floorplan report gives 62.47% utilisation, 9,057.2 um2 of rows left
after the keep-outs (``cpr_top``: 11,165.2 um2) and 54.95% cell density in
them (``cpr_top``: 44.63%). The macros keep their x positions. The north
row and the tables move down, so the strip between the keep-outs is
21.85 um high (455 M4 tracks) against 28.04 um (584 tracks).

Given to the pin placer as an ordered group in its region, each edge kept
its order, but the placer packed the group into consecutive slots on M4
alone (162 west pins in 15.5 um, 66 east pins in 6.2 um). The pins stage
therefore lays out each edge itself: the free tracks of the edge's layers
within its span, clear of the supply straps, are taken in order of
position, and the ports, sorted as they lie along ``cpr_top``'s edge, are
spread evenly over them. The west ports came out 93 on M4 and 69 on M6
between 44.12 and 65.77 um, the east ports on M4 between 33.13 and
54.78 um, and the south ports on M5. The floorplan check read the order
back on every edge::

   pin order: 162 ports on the west edge as in build/pnr/3_pins.def
   pin order: 66 ports on the east edge as in build/pnr/3_pins.def
   pin order: 18 ports on the south edge as in build/pnr/3_pins.def

With two ports swapped (``make small-pin-order-check-bad``) it failed with
its one finding::

   FAIL pin-order: west edge: place 140 holds s_est_tvalid, not s_est_tready
   Floorplan check failed: 1 findings

First placement and global route
--------------------------------

Global placement refused the 0.66 and took the uniform density of the free
sites instead::

   [WARNING GPL-0302] Target density 0.6600 is too low for the available free area.
   Automatically adjusting to uniform density 0.7100.
   [INFO GPL-0110] Timing-driven: new target density: 0.7246

The lane array's partial blockage holds its rows to the block's 55%, so the
cells fill 71% of the sites that placement may use. ``cpr_top`` had the same
fault: its 0.60 was raised to 0.63 and 0.64. Placed timing with ideal
clocks was +17.6 ps of setup at SS (``cpr_top``: +19.9 ps), 33,199 cells.
The early drop estimate read 1.64% on ``VDD`` and 2.09% on ``VSS`` against
1.52% and 1.81% in ``cpr_top`` on the same flat activity.

``make small-routability`` routed the placed layout globally with
``cpr_top``'s 20% held back from every layer, before any repair. It found
the layout routable, with the tightest area at x 102.6 to 104.9 and y 50.2
to 52.4 um asking for 106% of what detailed routing fills with ease and no
part of the die over 100%. ``cpr_top``'s placed layout read 106% at
(38.8, 74.1) um in the same way. The layout tool's own lines of these
reports stand in ``tools/log_excerpts.rst``.
The route stage's two global routes ended without overflow, the tightest
areas at 103% (before repair, on the west edge of phase table 1) and
99% (after repair, at the south edge over bank 6), and
detailed routing ended with 0 violations. The strip below the gap between
north banks 1 and 2, which the plan named as the first risk, was not the
tightest area in either route. No keep-out was added and the read select
was left as it is.

The routed M4 wiring (``make small-route-map ROUTE_MAP_BOX='45 44 55 66'``,
5 um tiles) fills 53% of the tracks on average in the strip below the pair
gap, 61% in its worst tile, against 46% and 54% in ``cpr_top``'s strip
(x 45 to 55, y 44 to 72 um). The fullest M4 tile of the die held 63%.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL cpr_top_small (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Only the record check failed, for want of the level's row. Setup +19.4 ps
at SS, hold +8.0 ps at FF, shift +148.7 ps, 69.97 mW, drop 1.69% on
``VDD`` and 2.02% on ``VSS`` (tile x 20 to 30, y 100 to 110 um, the north
pin channel of pair 0), 64.69% utilisation routed, 35,166 cells.

Decision
--------

A density setting under the uniform density does nothing, so the level's
setting is now derived from the sites that placement may use: the cells
fill 71% of them, and 0.73 leaves two points over that (commit 38830e5,
run small-2). ``cpr_top`` and the 1.25 GHz grade keep their 0.60, since
their files are released; the README lists that their setting lay under
what the placer used.
