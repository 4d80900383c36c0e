Llanrwst-CPR integration notes
==============================

``cpr_top`` is handed to chip integration as one hard block with a single
supply, two unrelated clocks and flip-chip bumps over its whole area. It sits
between the channel estimator on its west side and the positioning DSP on its
east side, and software reaches it over AHB-Lite. Port functions, registers
and reset behaviour are specified in Llanrwst-CPR interface. These notes give
what the chip must provide around the block.

Ports and budgets
-----------------

A budget is the part of the clock period that the chip may use outside the
block, counted from the mean clock arrival at the block's port registers. The
block's Liberty view includes its insertion delay in the arcs, so chip timing
sees the budgets directly. Minimum delays are 0, and the block repairs hold on
its inputs.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - ports
     - clock
     - edge
     - budget outside the block
   * - ``s_est_*``
     - ``clk``
     - west
     - 356 ps, inputs and ``s_est_tready``
   * - ``m_res_*``
     - ``clk``
     - east
     - 445 ps, outputs and ``m_res_tready``
   * - ``s_ahb_*``, ``hresetn``
     - ``hclk``
     - west
     - 1.1 ns, inputs and outputs
   * - ``clk``, ``hclk``, ``rst_n``
     -
     - west
     - ``rst_n`` is asynchronous and has no budget
   * - ``test_mode``
     - static
     - south
     - none, held by case analysis
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - shift clocks
     - south
     - 30% of the 10 ns shift period, 3 ns

The block was timed with each input driven by ``BUFx2_ASAP7_75t_R`` and each
output loaded with 10 fF. Longer chip wires need a buffer next to the pin.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - 889 ps (1.125 GHz)
     - 10 ns
     - 27 ps
     - 8 ps
   * - ``hclk``
     - 2.0 ns (500 MHz)
     - 10 ns
     - 60 ps
     - 8 ps

``clk`` and ``hclk`` are unrelated, and the chip needs no phase or frequency
relation between them, since each crossing inside the block is synchronised.
The uncertainties cover the jitter of the clock sources, so the chip's clocks
must stay within them. Inside the block, ``clk`` skew is held within
80 ps over all sinks. In the final layout the mean insertion delay of ``clk``
is 281 ps at SS, and the Liberty views include it in their arcs.

Timing margins
~~~~~~~~~~~~~~

The final layout (run eco-2) has these least slacks in ``func``, with extracted
parasitics, 5% OCV and the uncertainties above. Shift has more setup slack
(+70.7 ps at SS).

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - SS (0.63 V, 100 C)
     - +20.9 ps
     - +28.8 ps
   * - TT
     - +139.6 ps
     - +19.3 ps
   * - FF
     - +196.0 ps
     - +9.7 ps

Paths through the SRAM macros rest on typical-only views and are
estimates.

Both clocks must run while a reset is asserted, because every flip-flop has a
synchronous reset.

Resets
------

- ``rst_n`` may fall and rise at any point of the ``clk`` cycle. The block
  synchronises both edges, so the core reset begins and ends two ``clk`` edges
  later.
- ``hresetn`` must be asserted and released on ``hclk`` edges, as the AHB-Lite
  bus reset is, and is timed as an ``hclk`` input with the AHB budget.
- The minimum low times are in Llanrwst-CPR interface, section Resets:
  ``rst_n`` at least 24 ``clk`` and 12 ``hclk`` cycles, ``hresetn`` at least
  12 ``hclk`` and 24 ``clk`` cycles, whichever is longer. At the functional
  clocks both come to 24 ns, and in shift to 240 ns.
- Either reset may be asserted alone, or both together and released in either
  order.

After ``rst_n`` rises, ``s_est_tready`` is high by the 4th ``clk`` edge, and
every AHB transfer that starts 8 ``hclk`` cycles or more later gets OKAY.
Earlier transfers may end with ERROR. The AHB slave
takes the first transfer after ``hresetn`` rises.

Test mode and scan
------------------

The TAP on the modem die drives ``test_mode`` as a static input and
``scan_en``. In functional operation both are 0.

- With ``scan_en`` at 1, every clock gate is open and the flip-flops shift from
  ``scan_in[i]`` to ``scan_out[i]`` in 8 chains. One chain holds the ``hclk``
  flip-flops and the other seven the ``clk`` flip-flops.
- The chains invert at each stage, since the scan flip-flops have only an
  inverted output.
- Both clocks come from the tester at 10 ns in shift.
- With ``test_mode`` at 1, the core reset follows ``rst_n`` directly, so the
  tester controls it.
- The two flip-flops of the ``rst_n`` synchroniser are not scanned.

The block is signed off in functional mode and in shift. Capture with
``test_mode`` at 1 and ``scan_en`` at 0 is not a signed-off mode, so the chip's
test program must time it from the netlist and SPEF.

Memory BIST needs no pins. Software starts it over AHB-Lite and reads the
result from the ``BIST_RESULT`` register.

Power and bumps
---------------

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V (SS), 0.7 V (TT) and
0.77 V (FF), with no power switching or retention.

- Bumps lie on a 50 um grid centred on the block, alternating ``VDD`` and
  ``VSS`` in both directions, 6 of each, as below. Each is taken as a 16 um
  square pad fed onto every M9 strap of its net under it. The LEF gives the
  supply pins as the M9 straps themselves, which run over the whole height
  of the block at a 5.2 um pitch for each net.

  .. list-table::
     :header-rows: 1

     * - y (um)
       - x = 12.075
       - x = 62.075
       - x = 112.075
       - x = 162.075
     * - 108.05
       - ``VDD``
       - ``VSS``
       - ``VDD``
       - ``VSS``
     * - 58.05
       - ``VSS``
       - ``VDD``
       - ``VSS``
       - ``VDD``
     * - 8.05
       - ``VDD``
       - ``VSS``
       - ``VDD``
       - ``VSS``

- The block's static drop limit is 3% per rail, from the bumps down to the
  cells, at TT with 1.25 times the power-virus power, which the sign-off run
  checks as 2.4% at the virus power itself. Drop in the bumps and above them
  is the chip's share.
- The power at the power-virus workload is 70.0 mW at TT in the sign-off
  run of the final layout (run eco-2), of which 55 mW are the SRAM figures given
  for the analysis, themselves estimates. That is about 17 mA a
  ``VDD`` bump on average. The worst static drop is 9.1 mV on ``VDD``
  and 9.9 mV on ``VSS``.
- M8 and M9 carry only power over the block, and signals use M1 to M7 inside
  it, so no layer is left for chip routing over the block.

Hand-off views
--------------

The Makefile builds the views from a clean checkout (target ``handoff``),
from the database of the IR-drop ECO, which is the signed-off layout
``cpr_top_eco``. Each Liberty view is written in a session that loads only
its own corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``cpr_top.gds``
     - layout after the IR-drop ECO; the SRAM macros stay empty cells of
       their names, since the kit has no layout for them
   * - ``cpr_top.lef``
     - abstract with the signal pins and the supply nets, and obstructions
   * - ``cpr_top_slow.lib``, ``cpr_top_typical.lib``, ``cpr_top_fast.lib``
     - timing views in ``func`` at the kit's SS, TT and FF corners, each
       written in a separate session and without driving cells
   * - ``cpr_top.v``
     - final netlist with scan
   * - ``cpr_top_slow.spef`` and the same for each corner
     - parasitics of the final layout (the kit has one set of extraction
       rules, so the three are alike)
   * - ``cpr_top_func.sdc``, ``cpr_top_shift.sdc``
     - the block's constraints for the two modes
   * - ``cpr_top_chains.tsv``
     - scan chains in shift order: chain, position, instance, clock

For gate-level simulation the netlist needs the kit's cell models and
behavioural models of the two SRAM macros, which the repository holds.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAM macros have typical timing views only, and the kit gives no
  layout, netlist or power model for them. Paths through them carry a 10%
  derate at every corner and are estimates. Their power in the analysis is
  the figure given for it (6 mW a bank, 3.5 mW a table), 55 mW in all, also
  an estimate.
- The Liberty views are timing models of the ``func`` mode at one corner
  each. They hold no power, no scan mode and no internal paths, so the chip
  times scan shift and capture from the netlist and the SPEF.
- Hold inside the block was signed off with the margin given under Timing
  margins. Flat timing of a chip that reads the block as a netlist can show
  a few picoseconds less.
- The abstract LEF has the pins, the supply shapes and obstructions on every
  layer up to M9, so nothing can be routed over the block.
- The GDS has no metal fill and no seal ring.

What the chip provides
----------------------

- ``clk`` at 1.125 GHz and ``hclk`` at 500 MHz, within the uncertainties above,
  running during reset.
- ``rst_n`` from the chip's reset controller, low for at least the minimum
  length, and ``hresetn`` from the AHB bus on ``hclk`` edges.
- The channel estimator within the 356 ps budget on the west edge, the
  positioning DSP within 445 ps on the east edge, and the AHB-Lite fabric
  within 1.1 ns.
- ``test_mode``, ``scan_en``, the scan chains and 10 ns tester clocks from the
  TAP and the test logic.
- The ``VDD`` and ``VSS`` bumps at the LEF's positions and the supply above
  them.
- No routing over the block.
