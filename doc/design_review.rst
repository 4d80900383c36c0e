Llanrwst-CPR design review
==========================

The plan of ``cpr_top`` was reviewed against the requirements by working
concrete cases through it and recomputing its budgets. Each row below is a
fault that was shown with a failing case. R1 to R14 come from the review of
the first plan, S1 to S5 from a second review of the revised plan, R15 to
R19 from the review of the release 1.1 plan (spare cells and the metal-only
revision B), and R20 to R23 from the review of the release 1.2 plan (the
1.25 GHz grade). R24 to R27 come from the review of the release 1.3 plan
(the cost-down derivative) and stand in their own part after L8 to L11
from the reading of release 1.2. L12 comes from the reading of release 1.3,
R28 to R32 from the review of the release 1.4 plan (the power-recovery
level), R33 to R36 from the review of the release 1.5 plan (the
wide-bank derivative), L13 to L16 from the reading of release 1.5 and R37
to R41 from the review of the release 1.7 plan (the 1.25 GHz grade re-spun
with ``cpr_top``'s pins), R42 to R48 from the review of the order of
service in release 1.9, and R49 to R52 from that of release 1.10, each in
its own part at the end. The fixes
are carried in the specification and in Llanrwst-CPR interface. Bench runs
are ``+test=NAME`` runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - case
     - severity
     - fix
     - covered by
   * - R1
     - Peer 3 is searched after exchange 1, then forward(2) arrives. With
       both directions complete, forward(2) was paired with reverse(1), and a
       wrong range left as a valid beat.
     - high
     - A forward packet clears both directions of its peer. A peer is ready
       only when its reverse completed after its forward.
     - ``exchange_order``
   * - R2
     - At full input rate each combine (580 cycles) was abandoned by its
       peer's next packet, so after about 11,000 cycles no table became ready
       and the lanes stood idle.
     - high
     - The pointer moves on only when a combine completes. A started combine
       always completes, and a first beat for its peer waits up to 400
       cycles. The CORDIC runs two micro-rotations a cycle.
     - ``workload``, ``fwd_then_rev``, ``few_peers``
   * - R3
     - Where ``LANES`` does not divide 1,024, the last batch tests ``h`` up to
       1,039 and can report a range outside the window.
     - low
     - Lanes past ``h`` = 1,023 report the largest cost. The rounding counts
       against the overhead target.
     - ``window_edge``
   * - R4
     - Offsets, slopes, base and step were written while a window was being
       searched, so one window mixed two register sets.
     - medium
     - These registers can be written only while the engine is stopped, and
       since S4 only while it is idle, else ERROR.
     - ``ahb_access``
   * - R5
     - The throughput figure averaged only the beats that left, so a stalled
       sequencer still looked like a small overhead.
     - medium
     - The workload run also checks each gap between result beats and the
       number of beats.
     - ``workload``
   * - R6
     - A write in the first ``hclk`` cycle after ``hresetn`` rose was lost,
       because a reset synchroniser still held the slave in reset with
       HREADYOUT high.
     - high
     - ``hresetn`` is the fabric domain's synchronous reset directly, timed
       with the AHB budget.
     - ``fabric_reset``
   * - R7
     - A fabric reset half a cycle after a request cleared the held address
       and data while the core sampled them, so the core wrote 0 to address
       0. A core reset gave the mirror case on reads.
     - high
     - The held address and data registers have no reset and load only while
       the handshake is idle. After a fabric reset the request rises only once
       the synchronised acknowledge is low.
     - ``fabric_reset``, ``reset_both``, ``core_reset``
   * - R8
     - BIST started on a busy engine took the macros from a search, a combine
       and a packet in flight, giving wrong beats and a half-zeroed estimate.
     - medium
     - BIST starts only when drained, else ERROR. All estimates and both
       tables are marked empty when it ends.
     - ``bist``
   * - R9
     - With synchronously reset port registers, both stream handshakes still
       completed at the first edge after the core went into reset.
     - medium
     - ``s_est_tready`` and ``m_res_tvalid`` are gated at the port with the
       core reset, which now comes from the synchroniser's clocked output (S3).
     - ``core_reset``
   * - R10
     - A malformed packet had already replaced its peer's stored words but
       left the peer usable. Coarse clock gates closed during reset kept
       their registers from seeing it.
     - low
     - A malformed packet clears both directions of its peer. Coarse gates are
       open while their domain is in reset.
     - ``malformed``; the sign-off gate simulation, which runs every bench
       run on the synthesized and the final netlists from three random
       starts and from all ones; the reset-start check, which runs the reset
       runs on the RTL from random, all-ones and X starts; the clock-gates
       check
   * - R11
     - About 90 mW on 177 x 118 um is 4.3 W/mm2, 21 mA a VDD bump. The grid
       as first drawn gave an estimated 2.4% to 5% against a 2.4% limit.
     - high
     - Pad-wide feeds on every M9 strap under a bump, close-packed M8 and M9,
       M7 tightened over the banks and lanes, lane straps in the first grid.
     - early drop estimate on every placed layout, sign-off IR check
   * - R12
     - The macros' Liberty power (about 3 mW each) was added to the given
       figures, so the analysis saw 87 mW of macros instead of 55 mW.
     - medium
     - Timing and power read run-time copies of the macro views with power
       removed and timing unchanged.
     - sign-off power report, macro power equal to 55 mW
   * - R13
     - At 1,200 cells a lane, the size rule may choose 20 lanes.
     - medium
     - None. The lane count is the size parameter and 12 to 20 are accepted,
       so the floorplan and grid carry the larger array.
     - lane-count goal of 12 to 20 on the workload run
   * - R14
     - The sign-off cell ceiling lets synthesis reach three times the
       estimate.
     - low
     - None. It is a ceiling, and synthesis settings alone move the count by
       half.
     - cell count against 50,000 in the Llanrwst-CPR results
   * - S1
     - With abandon and retry, full-rate input in peer order can leave peer 0
       with each combine abandoned by its own next packet, so it gets no
       result while the other peers do.
     - high
     - A started combine always completes, and the first beat for that peer
       waits. Each combine also waits for the target peer while it can still
       end before the running search, so every active peer is ranged in turn
       (R42, R49).
     - ``fwd_then_rev``, ``few_peers``
   * - S2
     - A missing TLAST in peer 4's packet makes the writer discard peer 5's
       next forward. Peer 5's old forward then pairs with the newer reverse.
     - high
     - Each discarded beat clears both directions of the peer in its TUSER.
       A second reverse after one forward clears that forward.
     - ``exchange_order``
   * - S3
     - ``rst_n`` falling just before a ``clk`` edge changed ``s_est_tready``
       and ``m_res_tvalid`` at that edge through the asynchronous port gate,
       so the neighbour could not tell whether a transfer took place.
     - medium
     - The synchroniser handles both edges, and the core reset and both port
       gates come from its clocked output, so they change only on ``clk``
       edges.
     - ``core_reset``, sign-off crossing check
   * - S4
     - After a stop, a search still in flight read offsets and slopes that a
       write had just changed, since writes needed only a stop.
     - medium
     - Configuration writes and table reads need ``IDLE``, with no combine,
       search or result calculation in flight, else ERROR. The bench then
       showed a peer combined before a stop waiting for ``RUN`` while
       ``IDLE`` rose, so searches no longer wait for ``RUN`` and a combined
       peer keeps ``IDLE`` low.
     - ``ahb_access``, ``few_peers``
   * - S5
     - With one peer streaming back to back, or four peers in turn at full
       rate, each combine was abandoned by the peer's next packet and no
       result left.
     - high
     - A started combine always completes, and the first beat for that peer
       waits up to 400 cycles.
     - ``few_peers``
   * - R15
     - Revision B as a define in the RTL and bench changes files frozen at
       RTL freeze, and the new level had no targets of its own.
     - medium
     - The function change is a new requirement, so it stands in the RTL
       under ``CPR_REV_B``, but revision A's synthesised netlist must stay
       the same file as release 1.0's. ``cpr_top_rev_b`` has its own goals
       on drop, setup and hold.
     - run records signoff-5 and record-1.1 (netlist hashes), goals of
       ``cpr_top_rev_b``
   * - R16
     - A spare flop off the tree and the chains stops the scan stitch, and
       after the stitch the placement report stops on untimed endpoints and
       the floorplan check on a flop in no chain.
     - high
     - Spare flops are ordinary ``clk`` sinks and chain members from the
       start, D on a tie cell. An ECO rewires only D and the QN load.
     - ``make place``, floorplan check, scan shift check on both layouts
   * - R17
     - Each changed read-data bit is a whole read multiplexer bit of about
       72 inputs, some 250 mapped cells, which spares cannot rebuild, and a
       swept copy of a resynthesised cone removes cells.
     - high
     - The changed registers come from the RTL difference, the two
       syntheses are proved equal elsewhere, and the patch is the smallest
       logic on existing nets ahead of the register.
     - ``make revision-equivalence``, sign-off ``equiv`` and ``frozen`` of
       ``cpr_top_rev_b``
   * - R18
     - Rerouting on the routed database moves other nets and clock trunks,
       so held layers and revision A's timing would change.
     - high
     - The changed nets are routed in a scratch design in which every other
       net is special wiring, and only their wiring is spliced back.
     - the stage's byte comparison, sign-off ``frozen`` with ``layers``
   * - R19
     - ``RES_STALL`` taken from ``m_res_tready`` across the die leaves about
       365 ps after the 445 ps port budget, with no metal remedy for a miss,
       and a read's sampling edge passes a synchroniser, so no exact cycle
       exists at the ports.
     - high
     - A spare flop beside the result unit samples the stall every cycle, so
       the long leg is register to register. The interface note gives the
       value at some edge of the access, exact when the stall is steady.
     - ``backpressure``, ``ahb_access`` and ``core_reset`` runs of revision
       B, new paths' slack in rev-b-1

   * - R20
     - One CORDIC micro-rotation a cycle makes a group 16 cycles and a
       combine about 520 cycles, beyond the interface's 400, so in the
       few-peers run a peer's next forward packet waits too long.
     - high
     - The CORDIC keeps two micro-rotations a cycle at the 1.25 GHz grade.
       The trial at 800 ps found no CORDIC path short, so it is unchanged.
     - the locked bench at ``cpr_top_fast`` (``few_peers``, ``workload``),
       run fast-2
   * - R21
     - Only the released netlists were protected. A strap added to the
       shared grid for the grade would rebuild all three released layouts on
       a new grid, while revision B's frozen table, started from the same
       run, still passes.
     - medium
     - The grade's changes sit under its define, in its own constraint and
       settings files and in its own folders, and the defaults build release
       1.1. ``make signoff`` compares the released netlists, DEFs and GDS
       files with sums recorded from release 1.1.
     - ``make released-files`` in ``make signoff``, ``make
       released-files-bad``, run released-1
   * - R22
     - The crossing and ``rst_n`` bounds were written as 889 ps in the
       SDC, the flow's SDC and the views' SDC, longer than one 800 ps
       destination period, and the grade's views would describe an 889 ps
       clock.
     - medium
     - The bounds are one functional core period, taken from the grade
       file in every mode and in the views. The grade's views are written
       from its own constraints, and each mode's SDC is written as the timer
       read it and read back on the hand-off netlist.
     - sign-off timing of ``cpr_top_fast`` in both modes, ``make
       handoff-fast`` (read back), run fast-2
   * - R23
     - At exactly 800 ps five ``clk`` cycles equal two ``hclk`` cycles, so
       the bench's crossing and reset runs would see two alignments only.
     - low
     - The grade's design file gives the bench 0.799 ns, within 1% of the
       800 ps that timing uses.
     - bench runs of ``cpr_top_fast`` at 0.799 ns (run fast-2)

Release 1.0 layout
------------------

The signed-off layout of release 1.0 was read in the same way. Its four
findings were fixed in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - case
     - severity
     - fix
     - covered by
   * - L1
     - The IR-drop ECO moved a lane leaf buffer 22.5 um out of the array,
       which launched the worst setup path 58 ps after its capture and cost
       5.6 ps of setup.
     - medium
     - Each moved buffer takes, of up to eight free places, the one where
       its latest sink's arrival changes least, beside a via stack on both
       rails. No tree buffer is left in the lane array.
     - run eco-3 (arrival change per moved buffer, lane buffers left)
   * - L2
     - The ECO added 179 hold buffers for a 10 ps margin on a global-route
       estimate, with the fast-corner hold at +5.9 ps before them.
     - low
     - Hold is repaired only below 1 ps on the ECO's extracted timing.
     - run eco-3 (no hold buffer, hold +5.5 ps at sign-off)
   * - L3
     - Mutants 26, 90 and 93 were called harmless by argument and by a proof
       that was not kept.
     - medium
     - Each invariant is an RTL assertion that every bench run checks, and
       its proof is kept with its command. The three stay survivors.
     - ``make proofs``, ``make proofs-bad``
   * - L4
     - The routed picture showed neither the ten macros nor the lane array.
     - low
     - The picture draws the macro outlines with their names and the lane
       array's region over the routed layout.
     - ``make eco-image``, the README picture

Release 1.1 layout and release run
----------------------------------

The signed-off levels and the release run of release 1.1 were read in the
same way. Two findings were fixed in release 1.2, and one figure is still
unexplained.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - case
     - severity
     - fix
     - covered by
   * - L5
     - The frozen check of ``cpr_top_rev_b`` reports ``cells_added`` 1,
       although the start and final layouts hold the same 242,270 cells.
     - low
     - None found. The check's items with ``-v`` are all ``0 changes``, and
       its own listings of both layouts (instances, masters, places,
       orientations, pins) and the netlists that it writes hold the same
       cells, by name and by master. The figure is not a failing item and
       stays listed.
     - run released-1 (the check read again)
   * - L6
     - The release run's clean checkout stood outside the folder that holds
       the lock, so the lock check did not run there.
     - medium
     - The release run's clean checkout is placed beside the working
       checkout, where the lock check finds the lock.
     - run release-1.2 (lock at every level)
   * - L7
     - The ``RESULTS`` counter's margin at 889 ps rested on which gates
       repair happened to remap (25.6 ps in signoff-5).
     - low
     - The 1.25 GHz grade registers the handshake and counts it a cycle
       later, so the counter's path starts at a register. The released
       levels stay as they are.
     - runs fast-1 and fast-2 (counter path +55.8 ps from the port in the
       trial, +59.3 ps register to register)

Release 1.2 layout and release run
----------------------------------

The signed-off levels and the release run of release 1.2 were read in the
same way. The grade is released, so its files stay as they are, and each
finding is fixed in the derivative and in the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - case
     - severity
     - fix
     - covered by
   * - L8
     - The grade's one short M4 edge, below the gap between north banks 1
       and 2, was cured by holding back 15% of every layer in place of 20%.
     - low
     - The grade keeps the setting, and the Llanrwst-CPR results give its cause. The
       derivative keeps the 20% and plans that strip locally (R24).
     - runs small-1 and small-2
   * - L9
     - In the grade's layout picture the ``RESULTS`` label was written over
       ``LANE ARRAY``.
     - low
     - The picture moves the lane array's name below the middle when the
       results arrow stands near its usual place. The grade's picture was
       drawn again, and the derivative's labels stand clear.
     - ``doc/images/layout_fast.png``, ``doc/images/layout_small.png``
   * - L10
     - The grade's make rules opened with a paragraph that summarised the
       level, where the team's style gives files other than RTL no header.
     - low
     - The paragraph was removed, and new files have none.
     - the files of release 1.3
   * - L11
     - The grade's pins were said to be those of ``cpr_top`` in places and
       order. The pins stage placed each edge's ports by wire length within
       the same regions, so 240 of the 246 pins of the grade's released
       layout stand elsewhere and the order differs on every edge (the east
       ports at y 67.0 to 85.5 um against 34.1 to 58.9 um).
     - medium
     - The grade's layout is released and stays. The documents now give
       the grade the same pin edges with places of its own, taken from its
       hand-off LEF. The derivative places its ports in ``cpr_top``'s order,
       and its floorplan check compares the order (R25).
     - the pin-order comparison of the grade's final DEF with ``cpr_top``'s
       (run release-1.3), the derivative's floorplan check

Release 1.3 plan
----------------

The plan of the cost-down derivative ``cpr_top_small`` was reviewed in the
same way. Its four findings are fixed in the specification, section
Cost-down derivative, in the level's settings and in the floorplan check.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - case
     - severity
     - fix
     - covered by
   * - R24
     - The congestion plan looked in front of phase table 0's pins. The
       1.25 GHz grade's one short M4 edge lay elsewhere, in the strip below
       the gap between north banks 1 and 2 (x 48.5, y 66.1 um), where the
       combiner takes the read data of all four banks of a row. All 6.2 um
       of height that the derivative gives up come out of that strip, 28.04
       to 21.85 um between keep-outs and 584 to 455 M4 tracks, so local M4
       demand over capacity rises about 1.28 times.
     - high
     - The strip is named as the level's first routing risk and its
       capacity is planned before the first route. The west ports share M4
       with M6, and placing the bank select's first 2:1 level in each pair's
       pin channel is held in reserve. The first global route judges the
       edge below the gap.
     - the level's first placement and global routes in runs small-1 and
       small-2 (tightest area in the strip at 102%, no overflow), detailed
       routing without violations
   * - R25
     - The plan promised ``cpr_top``'s pin order, but the pins stage did
       not place it and no check compared it.
     - medium
     - Each edge keeps ``cpr_top``'s order, which the pins stage reads from
       ``cpr_top``'s pin placement. The level's floorplan check compares the
       order on every edge and fails on a swapped pair (``make
       small-pin-order-check-bad``).
     - the floorplan check on the level's placed and final layouts, the bad
       case in CI
   * - R26
     - The derivative's checks still held the base's 56%, with a window of
       54.5 to 62%, while its outline gives 62.5% at the floorplan and about
       64.7% routed.
     - medium
     - The floorplan check takes its outline and utilisation window from
       the level's settings (62.5%, 61.0 to 68.5%). The README gives the
       outlines of both products.
     - the floorplan check on the level's placed and final layouts
   * - R27
     - The plan understated the rise in density and kept the placement
       density at 0.60. With halos and cut rows the rows shrink from about
       11,200 to 9,100 um2, so the cell density in them rises about 23%, to
       about 55% at global placement and 59% after repair.
     - medium
     - The figure is corrected. The placement density is a level setting
       derived from the sites that placement may fill, the rows after
       keep-outs with the lane array's part held to the block's density:
       the cells fill 71% of them, and the level sets 0.73. A first setting
       of 0.66 from the rows alone was raised to 0.71 by the placer.
     - the floorplan report (rows after keep-outs) and the placement logs
       in runs small-1 and small-2

Release 1.3 layout and release run
----------------------------------

The signed-off levels and the release run of release 1.3 were read in the
same way. The derivative is released, so its files stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - case
     - severity
     - fix
     - covered by
   * - L12
     - The ordered pin placement put the east pins between 30% and 50% of
       the die height and made every pin 84 database units long, both in
       code and without a reason.
     - low
     - The pins stage takes each layer's pin length from ``cpr_top``'s
       pins, which are 84 nm long on every layer, the minimum area of M4
       and M5 over their width. The east span is a setting of the
       derivative, 30% to 50% of its height, from ``cpr_top``'s east pins
       at 29.4% to 50.7% of its own. The derivative's pins come out the
       same.
     - the released-file check on the derivative's DEF and GDS

Release 1.4 plan
----------------

The plan of the power-recovery level ``cpr_top_lp`` was reviewed in the
same way, against the proposed limits, the lane, search and reduction RTL,
the flow and sign-off files and the per-instance power report of
``cpr_top``. Its five findings are fixed in the specification, section
Power recovery, in the locked limits and in CI.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - case
     - severity
     - fix
     - covered by
   * - R28
     - The power figure takes its activity from a simulation without
       delays, so it counts no glitches. Dropping the lane's square partials
       (700 flip-flops, 1.57 mW) and delaying the residual instead shows
       about 0.9 mW less, while the 12 by 12 squarer then settles every
       cycle on random residuals, uncounted.
     - high
     - The plan says that the figure counts no glitches, and glitch
       balancing is no lever. A lever that removes a register ahead of
       logic or deepens a cone stands only where a delay-annotated
       simulation of one lane, with the routed layout's delays and the
       virus window's lane inputs, shows fewer toggles with glitches
       counted than revision B's lane (``make lane-toggles``). The same
       count covers the reduction's isolated first stage and the gated
       bank pins.
     - the lane, tree and bank counts in runs lp-1 and lp-2 (the lane
       pipeline refused at 451 against 390 toggles a cycle; the bank
       gating kept on the count weighted by capacitance, listed in the
       Llanrwst-CPR results, section Misses and weaknesses)
   * - R29
     - The power mode, workload, window and corner stood in the project's
       common sign-off file. At SS the unchanged revision B reads about
       12.2 mW, and a window that ends where the virus starts catches the
       lanes gated for half of it. Both pass 13.55 mW.
     - high
     - The locked limits of ``cpr_top_lp`` set ``func``, TT, the workload
       test and the virus window. A project file that sets another value
       is an error.
     - the locked limits
   * - R30
     - Operand isolation of the lanes in a batch's last pass reaches 16 of
       20 lanes for 32 of 1,664 cycles, at most about 0.11 mW, and an
       isolated lane's cost differs from revision B's, so a miter at the
       lane's outputs fails by design. Squaring the residual's magnitude
       keeps 12 bits (r = -2048), and the ones' complement shortcut squares
       -1 to 0.
     - medium
     - Both are dropped.
     - the unit proofs of the changed lane and search unit
   * - R31
     - Floors of +15 and +5 ps sat at revision B's ECO figures, while every
       fresh layout reached at least +19.2 ps setup and +10.2 ps hold.
       Downsizing to them would pass every goal while giving up 4.2 and
       5.3 ps.
     - medium
     - Setup at least +19 ps and hold at least +10 ps, as ``cpr_top``, the
       power baseline.
     - the goals in the locked limits
   * - R32
     - CI's function checks ran on ``cpr_top``, whose design JSON sets no
       define, so every ``CPR_LP`` line was compiled out of its mutants and
       coverage, and a survivor in the new lane would first show in ``make
       signoff``.
     - medium
     - CI runs this level's lock, design, bench, mutants and coverage. Its
       time is measured again against the 20-minute aim.
     - ``.ci/run``

Release 1.5 plan
----------------

The plan of the wide-bank derivative ``cpr_top_wide`` was reviewed in the
same way. Its four findings are fixed in the specification, section
Wide-bank derivative, in the RTL under ``CPR_WIDE``, in the proofs and in
CI.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - case
     - severity
     - fix
     - covered by
   * - R33
     - With a peer's ready flags set only once its last word had left the
       word register, the first beat of a new forward packet could clear
       the flags before the delayed set of ``R``. The new forward then
       paired with the old reverse, the fault of R1.
     - high
     - The flags change in the cycle of the beat that causes them, as in
       revision B. A combine's first read is held while the word register
       holds a word of its peer.
     - ``exchange_order``, ``writer_flags_wide``, the assertion
       ``read_meets_no_waiting_word``
   * - R34
     - Selecting the tones of a wide word after the operand registers put
       the select into the multiplier stage, the combiner's tightest.
     - medium
     - The operand registers stay at the multipliers and take the low
       tones from the bank select, while holding registers take the high
       tones for the next cycle.
     - the combiner class in the level's paths by class, +24.8 ps against
       revision B's +21.3 ps (run wide-2)
   * - R35
     - CI ran in 942 s against its 20-minute aim. With the level's function
       checks added beside every other level's, it would run past the aim.
     - medium
     - Every level's function checks stay in CI. The aim becomes 25 minutes
       on an idle machine, and the time is measured before the level lands.
     - the CI time in the README
   * - R36
     - A mutant that survives in the new code could get no better test,
       since the bench reaches neither a held read nor a failing bank.
     - medium
     - Each such survivor is closed by an RTL assertion that every bench
       run checks or by a proof with ``CPR_WIDE`` set. The writer's proofs
       run with and without the define. The command simulates mutants
       without assertions, so the assertions close nothing there, and the
       level's count of 25 of 30 stays a listed miss.
     - ``make proofs`` (``writer_flags_wide``, ``mutant_26_wide``,
       ``wide_bist``, ``wide_no_hold``, ``wide_mutant_19``), the level's
       mutant figures (runs wide-2 and wide-3)

Release 1.5 layout and release run
----------------------------------

The release 1.5 run, its bench and the wide-bank derivative's layout were
read in the same way. The six released levels keep their files, so every
fix below is in the bench, the models, the proofs or the derivative's
layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - case
     - severity
     - fix
     - covered by
   * - L13
     - No bench run at any level had made a memory fail. BIST's compare was
       seen only on clean macros, so a compare bit that sees nothing, such
       as read bit 96 of wide bank 2 in the all-zero check (the wide
       level's survivor 6), passed every run.
     - high
     - The macro models take a stuck-at fault that plusargs or the bench
       name, absent unless named. The ``bist`` run walks one fault a macro
       through every bit of every macro in both polarities, at both ends
       and inside each array, and checks every flag, the cycle count and
       the clean pass after it.
     - the ``bist`` run at every level, its two bad cases in CI, the
       mutant figures of run bench-1
   * - L14
     - The wide level's first and last west pins stood 0.060 and 0.072 um
       from the south and north edges, in the block's corners, where the
       chip's router meets the neighbouring edge.
     - medium
     - Every west pin shape keeps 1 um from both edges, in ``cpr_top``'s
       order and the same strips and layers. The floorplan check holds the
       distance.
     - the floorplan check's pin-corner item on the placed and final
       layouts, ``wide-corner-pin-check-bad`` in CI, run wide-3
   * - L15
     - The worst path from a bank through the 2:1 select into an operand
       register (+382.1 ps) was read once from a timing session and stood
       in no committed report.
     - low
     - The path-class report has a class named by both ends, bank reads
       into the combiner, searched between its own cells.
     - the level's paths by class in run wide-3
   * - L16
     - The wide level's survivor 26 (the combiner's read counter's top bit
       inverted) was said to delay a read within the CORDIC's slack, and
       had neither a test nor a proof.
     - medium
     - Traced cycle by cycle, the inverted bit toggles while a group is
       open and lines up with the original at every read request, so no
       read moves in any run the bench makes. It would differ only after a
       held first read or a held group, and neither happens. The proof
       ``wide_mutant_26`` compares the combiner and the CORDIC with and
       without it.
     - ``make proofs`` (``wide_mutant_26`` with its bad case, a first read
       held for a cycle)

Release 1.7 plan
----------------

The plan to re-spin the 1.25 GHz grade with ``cpr_top``'s pins was reviewed
in the same way, against the grade's limits, its run records and the
released-file check. Its five findings are fixed in the specification,
section Speed grade 1.25 GHz, in the grade's settings, in the released sums
and in CI. Each cover names the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - case
     - severity
     - fix
     - covered by
   * - R37
     - With ``cpr_top``'s pins the estimate stream's input class reads
       +42.1 ps at 889 ps and a 356 ps budget, about -11 ps at 800 ps and
       320 ps, while the plan named the result stream. Setup repair ran
       with no margin, and the flow reads setup about 6.6 ps under
       sign-off, so a repaired path would sign off near +7 ps, under the
       +19 ps floor, and never show as short in the flow.
     - high
     - The writer's input side is named as the cost, and a path is short
       when it would sign off under the floor. Setup repair takes a level
       margin of 13 ps. The expected cost did not appear (estimate stream
       +95.2 ps against +23.7 ps), and the RTL did not change. The
       writer's guidance, tried at placement, cost more than it gained
       and was not kept.
     - runs fast-3, fast-4 and fast-5, the level's setup goal (+33.6 ps
       in run fast-4)
   * - R38
     - The grade kept the flow's 10 ps hold margin, and the flow reads hold
       up to 0.5 ps over sign-off, so a repaired path would sign off near
       +9.5 ps, under the +10 ps floor.
     - medium
     - Hold repair takes a level margin, 11.5 ps as planned. The first
       trial of run fast-4 signed off at +9.95 ps on a combiner scan path,
       since the detailed routes lost about 0.9 ps after the last repair
       and sign-off read 0.65 ps under the flow, so the margin was raised
       to 13 ps.
     - the level's hold goal (+11.5 ps in run fast-4)
   * - R39
     - The released-file check held 16 files of releases 1.1 to 1.4 and
       none of the wide-bank derivative's, while the re-spin changes shared
       stages. A re-sum of every file from the current build would also
       accept drift in the other files.
     - medium
     - The wide-bank derivative's netlist, DEF and GDS were added with
       release 1.6's sums, and the check runs after that level is built.
       The grade's DEF and GDS lines were replaced by hand with the
       re-spin's. ``make released-sums`` writes the current sums into the
       build folder for comparison and never into the sums file.
     - the released-file check (19 of 19 on the working build) and its bad
       case
   * - R40
     - Run fast-2's class figures come from a routed layout with extracted
       parasitics and a built tree, while a first placement has ideal
       clocks and estimated wires, so comparing the two would mix the
       placement-to-route difference into the pins' cost.
     - medium
     - The paths by class also read a placed layout on estimated wires. The
       grade was placed with its own pins and with ``cpr_top``'s and
       compared class by class, and the routed re-spin was compared with
       run fast-2.
     - runs fast-3 and fast-4
   * - R41
     - CI places the grade for the floorplan check's bad case, yet its
       early sign-off still read the synthesised netlist, where no tap is
       judged.
     - medium
     - CI's early sign-off of the grade reads its placed layout, as at the
       power-recovery and wide-bank levels.
     - ``.ci/run``: steps ``early-fast``, ``fast-pin-place-check-bad``,
       ``drop-in`` and ``drop-in-bad``; 30 steps in 1,406 s on a clean
       clone of 00f1f08, within the 25-minute aim

One item of release 1.6 was still open. The wide level's control survivors
100 and 105, both in the combiner's read counter, had neither a test nor a
proof. The proofs ``wide_mutant_100`` and ``wide_mutant_105`` now cover
them, each with its bad case (run wide-4). Like those of 19 and 26, they
rest on the sequencer's start rule, which the bench checks and no proof
discharges. The command's mutant figures stay 26 of 30 and 16 of 20, since
it reads no proof.

Release 1.7 hand-off
--------------------

The release 1.7 hand-off (README, committed views, run records) was read
as an integrator and a physical design engineer taking the block over
would read it. The layouts do not change, so every fix is in the documents
and the hand-off rules.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - case
     - severity
     - fix
     - covered by
   * - L17
     - The README had grown to about 50,000 characters. Five per-level
       target tables and 25 paragraphs of misses and weaknesses hid what is
       closed and what is open.
     - medium
     - The README keeps the design, one table of all seven levels, the
       make targets and what is closed and open. The per-level tables move
       unchanged into the Llanrwst-CPR results, and the misses and
       weaknesses stand there as a table, one row each, with level,
       figure, run and reason.
     - the README's length, the results' section Misses and weaknesses
   * - L18
     - No document said why sign-off reports ``antenna``, ``frozen``,
       ``levels`` and ``faults`` as not applicable, so a reader could not
       tell a check that does not apply from one that was left out.
     - medium
     - The README gives each such check with the report's line, the
       reason and the source read: the kit's technology LEF has no antenna
       rule on any layer and no cell pin has antenna data; only the ECO and
       revision B start from a database; no sub-block is hardened; no
       configuration plants faults, and the project's bad cases run
       instead.
     - the README's section Checks that do not apply
   * - L19
     - ``make handoff-views-LEVEL`` copied the placement's chain table,
       which any later trial placement in the same build folder rewrites,
       and ``make committed-views`` copied whatever the build folder held.
       The power-recovery level's table reached ``handoff/`` stale, and
       release 1.7's first release run failed on it.
     - medium
     - Each tapeout's chain table is traced from its final database, as
       its LEF and Liberty views are. ``make committed-views`` copies
       nothing unless every tapeout's netlist, final DEF and GDS equal the
       released sums and its views were written from that DEF. The six
       traced tables equal the committed ones byte for byte.
     - the command's rebuilt check in run release-1.8,
       ``committed-views-bad`` in CI
   * - L20
     - The re-spun grade's ``hclk`` insertion at SS rose from 159 to 166 ps
       to 194 to 198 ps, and no record said why.
     - low
     - Read from the tree's reports: eight write-data registers of the AHB
       slave were placed about 35 um further east, and the tree answered
       the wider spread with a root 42 um from the pin and one more level
       for 10 sinks. ``hclk`` has no insertion limit, and the AHB-Lite
       budgets keep more than 470 ps, so nothing changes.
     - run fast-4, section Fabric clock insertion

Release 1.9 order of service
----------------------------

A run of the power-virus order over 48 searches showed that the first rule
left peers unranged, and the new rule was reviewed in the same way, against
the interface's Order of service and Timing, with a cycle model of the rule
as written. The fixes are in the interface, section Order of service, and in
the specification, section Combine.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - case
     - severity
     - fix
     - covered by
   * - R42
     - Input at full rate in the order F0 to F15 then R0 to R15, for 48
       searches at 20 lanes. A combine took the first ready peer at or
       after the pointer in the cycle its table turned free, once a search.
       The first-beat wait locked the input's phase to the search, so the
       ready sets at those instants repeated, and 11 of 16 peers were never
       ranged. The workload run lasted nine beats and checked only that
       successive beats differ.
     - high
     - Each combine waits for the target, the first active peer at or after
       the pointer, while it can still end before the running search, and
       the pointer moves past the target.
     - ``fwd_then_rev``, ``few_peers``; run order-1
   * - R43
     - The same order with 72 idle cycles before every packet. A peer is not
       ready for 2,239 cycles at a time, longer than a wait of 1,248
       cycles, and with the pointer moving past it after a miss, the phase
       lock repeated the miss in every turn: two peers never ranged in the
       review's model.
     - high
     - The pointer stays on a target that another peer's combine passed
       over, so the next wait, at most 416 cycles later, meets it. After
       eight such combines the target is dropped until it is next ready.
       Release 1.10 replaces the pointer and the drop (R49, R50).
     - run order-1 (every peer ranged at 72, 150 and 400 idle cycles)
   * - R44
     - Whether the third search's wait still holds when a target turns ready
       depends on the first combine's length, which the ports do not show,
       so the peer of a beat could not be predicted.
     - medium
     - The interface dates the end of each wait from the beat of the search
       that it overlaps (at most 10 cycles after its last cycle), and gives
       how soon a peer turns ready and a table turns free, so a testbench
       checks each beat's peer against the waits it can date.
     - ``fwd_then_rev``, ``few_peers``
   * - R45
     - The interface claimed that at most 1,088 cycles pass from a peer's
       forward first beat to its reverse last beat at full rate. First-beat
       waits stretch this to 1,343 to 1,471 cycles, longer than a wait.
     - low
     - The claim is removed. The rule no longer needs a peer to be ready
       within one wait.
     - none needed
   * - R46
     - STATUS bit 4 and the meetings table did not say what a combine that
       waits for its target shows.
     - low
     - Bit 4 reads 0 while a combine waits. The meetings table says that
       neither peer is taken during the wait.
     - none (the interface only)
   * - R47
     - At reduced input rate a wait can end with no peer ready, after a
       ready peer earlier in the wait lost its exchange to its next forward
       packet. The next search then starts late.
     - low
     - None. The interface states it, since waiting is what keeps every peer
       ranged. With 400 idle cycles before every packet the mean gap was
       1,672 against 1,664 cycles.
     - run order-1
   * - R48
     - After reset or BIST the first combine has no target and left the
       pointer at 0, so the next combine waited for the same peer, which was
       ranged twice in a row while other ready peers waited behind a full
       result queue (``backpressure``).
     - medium
     - A combine taken while no peer is active moves the pointer past its
       own peer and does not count towards dropping a target. In release
       1.10 a combined peer goes to the end of the order of service (R49).
     - ``backpressure``

Release 1.10 order of service
-----------------------------

Release 1.9's rule left streaming peers out for dozens of results while
peers came and went. Its successor was reviewed in the same way, against the
interface's Order of service, with a cycle model of the rule as written. The
fixes are in the interface, section Order of service, and in the
specification, section Combine.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - case
     - severity
     - fix
     - covered by
   * - R49
     - Peers 0 to 7 in 1,024-cycle blocks of forwards then reverses, and
       after 40% of the blocks one exchange of a peer of 8 to 15 that then
       stays silent. A peer stayed active after its combine, so the pointer
       sat on silent peers for eight searches each, and the combines after
       each wait took the same peers: peer 7 left out of 65 results in a
       row. With peer 14 silent after streaming alone, peers 4 to 6 were left
       out of 11.
     - high
     - A peer is pending from the cycle after it is ready until its combine
       starts, and the peers are served in the order of their last combine,
       least recently combined first. While a peer stays ready at most 15
       combines of other peers start before its own.
     - ``fwd_then_rev``, ``few_peers``, ``exchange_order``; run order-2
   * - R50
     - The first form of that rule kept the eight-pass drop and ordered the
       pending peers by the time they turned pending. Peers 0 to 7 streaming
       and peer 10 ready for 4 searches with 24 searches from forward to
       reverse: peer 10 was dropped before each exchange and ranged 0 times
       in 25 exchanges.
     - high
     - No drop. A target that is not ready when another peer is taken is
       passed over until it is next ready, and keeps its place in the order
       of last combines.
     - the far-exchange part of the testbench; run order-2
   * - R51
     - Under the same first form, peers 8 to 15 exchange once, then each
       sends a forward and goes silent, then Case A's blocks: each lost peer
       held the waits for eight searches, and peers 4 and 5 were left out of
       50 results.
     - high
     - The fix of R50: a lost peer holds one wait only.
     - the lost-peers part of the testbench; run order-2
   * - R52
     - The rule did not say whether a peer stays pending when a malformed
       packet clears its flags, claimed that a silent peer is dropped after
       eight searches, and did not say what the ports can show where a peer
       turns ready within the band in which the end of a wait can be dated.
     - low
     - The interface says that a peer stays pending whatever its flags do
       until its combine, and that either outcome can be seen within that
       band.
     - none (the interface only)

Release 1.11 power-recovery gates
---------------------------------

Release 1.11 gives the power-recovery level two clock gates of its own, one
for the statistics counters and one for the result queue. Each case below
was worked through against the interface's register and result stream
rules before the level was laid out again. The fixes are in the
specification, section Power recovery.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - case
     - severity
     - fix
     - covered by
   * - R53
     - The queue's gate opened by a new beat from the range stage only. A
       beat is taken while no new beat comes: ``out_valid`` keeps its value,
       so the same beat leaves a second time.
     - high
     - The gate opens on a taken beat too.
     - ``lp_queue`` and its bad case
   * - R54
     - The counters' gate opened by a packet end only. ``RESULTS`` then
       stays at its reset value while beats are taken.
     - medium
     - The gate opens on a taken beat too.
     - ``lp_count`` and its bad case
   * - R55
     - A gate closed in reset. The counters keep their values through a
       core reset, so ``PACKETS`` reads 77 after a reset in mid-traffic
       where 25 packets have ended since.
     - medium
     - Both gates are open in reset, as the block's other gates are.
     - the testbench's ``core_reset`` and ``reset_both`` at this level,
       which fail on a gate without the reset
