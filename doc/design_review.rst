.. ===========================================================================
.. design_review.rst : findings of the plan reviews and their cover
.. ===========================================================================

=============================
Woodruff-CEM Design Review
=============================

1 Scope
=======

The architecture plan was reviewed before design work by reviewers who had no
part in it and were given only the requirements and the plan. Each finding was
worked as a concrete failing case. A second reading of the plan against the
requirements added three cases (R1 to R3). The plan was corrected as stated, and
the block specification carries the corrections. Severity is high where the
block gives wrong outputs or violates a requirement, medium where a limit is
missed in some sequences, and low for a check or a layout detail.

2 Findings
==========

The table lists each finding with its fix and the test or run that covers it.
Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - O1
     - With d = 1 the probe was taken from the state before the update, so
       K[n] reached it one step late, 68 cycles after the drive against 56.
     - high
     - The state is updated first, and the reflected wave and the probe use
       the new state (specification 3.3). Latency is 44 cycles.
     - bench ``workload`` (``latency_cycles`` on all three outputs) and
       ``update`` (step response against the model)
   * - O2
     - The keep-or-clear choice was read from the release write. At power-up
       the host releases with CTRL = 0, so the block ran on unwritten,
       unreset history entries.
     - high
     - CLEAR_STATE is written with the request, reset to 1, and left unchanged
       by the release write (specification 4.1, 4.2).
     - bench ``update``
   * - O3
     - A drive 17 cycles after the last one asked one multiplier for two
       products in one cycle.
     - medium
     - A sample is accepted a multiple of 16 cycles after the last one or on
       an idle pipeline, and dropped and counted otherwise. The issue table is
       in specification 3.6.
     - bench ``drops``
   * - L1
     - A coefficient write just after the release was accepted on a stale
       FROZEN and reached the SRAM while the pipeline read it. A request
       withdrawn near the freeze had two outcomes.
     - high
     - The fabric checks its own CTRL and its copy of FROZEN, and a request
       cannot be withdrawn (interface 4.2, 4.3).
     - bench ``errors``
   * - L2
     - After a core reset alone the core saw the request low and resumed with
       cleared delays.
     - high
     - The core's copy of the request resets to 1, and the fabric sets
       UPDATE_REQ and CLEAR_STATE while it sees the core in reset
       (specification 5.2).
     - bench ``reset_core``
   * - L3
     - With an internal synchroniser on the fabric reset, a write in the first
       cycle after HRESETn rose completed OKAY with no effect.
     - high
     - ``ahb_hresetn`` is used directly, with recovery and removal timed
       (specification 5.1).
     - bench ``reset_fabric``; recovery and removal slack at sign-off
   * - L4
     - Delays reset to 0, so a tap read the entry written in the same step.
     - medium
     - d and r reset to 1, and d = 0, r = 0 and r > 32 get ERROR (interface 3).
     - bench ``errors`` and ``reset_core``
   * - L5
     - The pass of sample n started at the next drive, so a late drive moved
       the latency.
     - medium
     - The pass starts 16 cycles after its own drive (specification 3.6).
     - bench ``drops`` (late and missing drives)
   * - B1
     - The size limit of 66,000 cells lets synthesis reach 99,000 cells, far
       over the trial outline.
     - medium
     - None. The limit is twice the estimate because synthesis settings move
       the count by half. Area is held by the outline fixed at RTL freeze and
       the 52% utilization check.
     - CI floorplan check; outline goal at sign-off
   * - B2
     - The back-to-back coefficient SRAMs sat inside each other's 40 um halos.
     - low
     - 10 um between their pinless edges under a hard placement blockage,
       known to the floorplan check (specification 8.2).
     - CI floorplan check; DRC at sign-off
   * - B3
     - The stage margins were stated for ``clk_core`` only.
     - low
     - The margins apply to each clock's own period (specification 9).
     - stage margin script on the signed-off run
   * - R1
     - After a clear, one sample count could not mask both histories. With
       r = 1 a stale reflected wave entered the first step, or with the count
       at 0 the valid K[n] was read as zero. A live counter could also be one
       ahead of the pass.
     - high
     - Steps after a clear are numbered m = 1, 2 and so on, m travels with
       its pass, and the masks are d > m and r >= m (specification 3.1, 3.3).
     - bench ``clears``
   * - R2
     - A clear waited for the next drive sample and was lost when a second
       update with keep was requested before it.
     - high
     - The clear is carried out when the core sees the release, before FROZEN
       falls (specification 4.1).
     - bench ``clears``
   * - R3
     - A fabric reset during a frozen keep-state update set CLEAR_STATE, but
       the core had already sampled it at the freeze and kept the states.
     - high
     - CLEAR_STATE is synchronised and sampled at the release, and the
       release write leaves it unchanged (specification 4.1, 5.1).
     - bench ``clears``

3 Review of the Changed Plan
============================

The outline recomputed from the first placement, the corrected size and the
acceptance rule's treatment of a missing drive were given, with the requirements
alone, to a reviewer who had no part in them. The table lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - With the circulators on the east edge, the tap read data travels up to
       about 1.4 mm from the waveguide pins to the first multiply stage, with
       no register on the way.
     - medium
     - No RTL change. Routed runs needed ECO buffers at SRAM outputs whose
       capture registers stood up to 400 um from the pins (runs F2 to S2).
       The flow now places every SRAM capture register beside its pin after
       global placement, so the register drives the distance (run C1).
     - placed timing (run P2); routed timing at sign-off (run C1)
   * - C2
     - The die is 1.49:1, not 1.5:1, the die area was misprinted, and the
       utilization had no tolerance.
     - low
     - The ratio applies to the core, the area is corrected, and the
       tolerance is 3 points (specification 8.1).
     - CI floorplan check
   * - C3
     - The pin spans did not say whether they are core or die coordinates,
       nor which layer each edge uses.
     - low
     - Core coordinates, Metal4 on the north edge and Metal3 on the east and
       west edges, 2 um apart (specification 8.3).
     - CI floorplan check
   * - C4
     - The coefficient SRAMs had no stated halo on their pin and short edges.
     - low
     - 40 um on every edge but the 10 um gap between them (specification 8.2).
     - CI floorplan check
   * - C5
     - One skipped drive also dropped the next on-time drive, 32 cycles after
       the last accepted one, and set the overrun flag.
     - medium
     - A drive is accepted 16 or 32 cycles after the last accepted sample
       while that sample is in flight. Passes a multiple of 16 cycles apart
       meet no product (specification 3.1).
     - bench ``drops``
   * - C6
     - The overrun rule and its worked example disagreed on a drop 32 cycles
       after the last sample.
     - medium
     - Overrun is set by a drop in flight that is not a multiple of 16 cycles
       after the last accepted sample (specification 3.1).
     - bench ``drops``
   * - C7
     - The size limit was cited without its derivation, and the growth over
       the requirements' 33,000 cells is a change to the owner's estimate.
     - medium
     - The limit is worded as the sign-off limits set it, and the growth is
       reported to the block owner (specification 3.8).
     - size check at sign-off
   * - C8
     - One run name stood for three different runs.
     - low
     - The hierarchy-kept synthesis is run H1 in the run records.
     - run records

4 ECO 1 Findings
================

Section 10 of the plan (saturation status, release 1.1) was reviewed in the same
way, by one reviewer who had no part in it. The table lists each finding with its
fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - A clipped klystron product stays in its gated stage, so an event
       register on the ungated clock that sampled the raw overflow set the
       flag again after a DROPS clear while frozen, in idle cycles and after a
       core reset.
     - high
     - Every saturation, the klystron's included, is qualified by the load of
       the register that keeps the result (specification 10.1).
     - bench ``clears`` and the reset runs; planted fault
       ``klystron_unqualified`` fails ``bench`` (run R2, faults 1 of 1)
   * - E2
     - The overflow logic, an AND with the load strobe, an OR over the units
       and a wire to an ungated leaf would take about 0.5 ns from a combine
       stage planned to its 5.5 ns budget, and the ECO repaired only hold and
       slew.
     - high
     - Each overflow is registered beside its result on the same clock, the
       event is formed one cycle later and that cycle is in the stated bound
       (specification 10.2). The released ECO round repairs setup too.
     - run R2: worst new path +0.247 ns setup at the slow corner
       (``token[7]`` to ``main_real_overflow``); sign-off setup +0.108 ns
   * - E3
     - A STATUS read in the first cycle after a fabric reset returns 0 with
       the core's flag set, and the next read returns 1.
     - medium
     - The two-cycle window is stated for OVERRUN and SATURATED
       (specification 10.3, interface specification 3.1).
     - bench ``reset_fabric`` (run R2, bench 16 of 16)
   * - E4
     - Clipping only the state, one coupler output and K, in one pipeline,
       leaves the other pipeline's event and the units that load v_f, v_r, the
       probe and the other output unobserved.
     - medium
     - Each kept result is clipped alone in each pipeline, and an unused
       combine slot is clipped with the flag staying 0.
     - bench ``extremes``; mutants 28 of 30 and 19 of 20, no survivor in
       the new logic (CI, runs X2, X3 and R2)
   * - E5
     - Upsizing a driver whose load grew, or a hold buffer legalised beside
       its driver, moves a released cell.
     - medium
     - Every released instance is fixed and kept from resizing before
       repair, so only new cells are placed and legalised (specification
       10.5).
     - run R2: frozen 4 of 4 (pins, pin order, outline, placement), goals
       ``cells_moved`` 0; 0 released cells moved, removed or resized, also
       after the released ECO round (runs X2 and X3 alike)

5 Release 2.0 Findings
======================

Section 12 of the plan (release 2.0, the compact derivative) was reviewed by one
reviewer with the requirements and the plan only, who worked its budgets through
with numbers. The table lists each finding with its fix and the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - D1
     - On release 1.2 the removal of ``rst_core_n`` at the core reset
       synchroniser passed by 0.003 ns at the fast corner (run R3), and the
       flow repaired hold with the functional constraints only. A new clock
       tree and new pin places can move the insertion delay at those stages by
       more than 3 ps, and the capture sign-off then fails with no step to
       repair it.
     - medium
     - Hold repair after the clock tree and after routing also loads the
       capture constraints at the fast corner, and the stage-margin check
       reports the capture removal (specification 12.7).
     - capture removal at the fast corner, with its path, in the sign-off of
       release 2.0 (+0.235 ns, run R4)
   * - D2
     - Two flow chains at 8 threads need 16 of the 15 cores, and release 1.x
       repeats its results exactly only at its recorded 8 threads, so a split
       that lowers its count can break its record of 18 of 18 figures.
     - medium
     - Release 1.x keeps 8 threads and release 2.0 runs at 6, which leaves one
       core free. A changed shared script is checked against the floorplan and
       placement databases of release 1.x before a full run.
     - record comparison of the release run for release 1.x, 18 of 18; byte
       comparison of its floorplan and placement databases (run R4: both
       records 18 of 18; record 2.23 gives the byte comparison)
   * - D3
     - At 1.5:1 with the margins of release 1.0, 314 rows give a die of
       2,177,861 um2 and 315 rows one above the 2,180,000 um2 ceiling. An
       outline derived again from a synthesis 1% larger would have crossed it.
     - low
     - The outline is fixed now at 1,780.32 x 1,186.92 um of core, the die
       goal holds the die between 2,175,000 and 2,180,000 um2, and
       utilization is measured within 57% to 63% (specification 12.1).
     - die goal at sign-off; utilization in the floorplan check (run R4:
       2,177,861 um2, 59.7%)
   * - D4
     - Placeable area falls by a factor of 1.25 with the same cells and
       activity, so the static drop rises by about that factor at the same
       strap pitch. The 3% limit would fail if the drop of release 1.x were
       above 2.4%.
     - low
     - None. Release 1.x measured 0.119% per rail (run R3), so about 0.15% is
       expected (specification 12.5).
     - IR check in the sign-off of release 2.0 (run R4: 0.118% VDD, 0.098%
       VSS)

6 Release 2.1 Findings
======================

Section 13 of the plan (release 2.1, spare cells in the derivative) was
reviewed by one reviewer with the requirements and the plan only, who worked
its budgets, limits and mode changes through the flow as built for release
2.0. The table lists each finding with its fix and the test or run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - The project's scripts took every cell with a scan input as a chain
       flip-flop and every register as clocked. With the 66 spare flip-flops
       of 33 islands, whose clock, scan enable and reset are tied, stitching
       stopped on a flip-flop clocked from nothing if the islands came first.
       The floorplan check read 3,669 of 3,735 flip-flops on a chain and failed
       its constrained-endpoint item, and the scan netlist simulation failed
       its rule that every scan flip-flop is on a chain. An island check on the
       placed database alone could not see a clock tree.
     - high
     - Islands are created right after scan stitching. Every own script knows
       a spare flip-flop by its state (clock on a tie net, output unloaded)
       and counts the spares against the island table, and the island items
       also run on the database of the last ECO round (specification 13.6).
     - floorplan check with a spare flip-flop planted as loaded and on no
       chain, which failed on its scan and spare items (run Q2, record 2.24
       of the run records); scan shift simulation through 8 chains with 0
       wrong bits and 66 spares off the chains, and floorplan check with every
       island item, passed on the last ECO round (run R5)
   * - S2
     - A mix taken from the block's cell usage and the don't-use list leaves
       out the hold delay cell and the antenna diode, which a metal-only change
       cannot add. Release 2.0's rounds added 29 hold buffers, ECO 1 needed 6
       diodes for 288 rerouted nets, and at the fast corner ``sg13g2_buf_4``
       gives about 0.06 ns against 0.26 ns for ``sg13g2_dlygate4sd3_1``.
     - medium
     - Each island carries one ``sg13g2_dlygate4sd3_1`` and two
       ``sg13g2_antennanp``, because the don't-use list governs synthesis and
       repair, not spares (specification 13.2).
     - mix item of the floorplan check on the last ECO round, 33 islands of
       16 cells and 5 ties, 0 differences (run R5)
   * - S3
     - An exception for the spares by name (``spare*``) in the frozen table
       of a later ECO applies to every item, so the base-layer check would
       ignore the very cells that a metal-only change touches, and a used
       spare flip-flop resized to a wider master would pass. A scan check that sets spares
       apart by name has the same gap.
     - medium
     - The later ECO keeps ``base_layers`` with no exception and excepts only
       the spares it uses, for the items their use must change. Spare
       flip-flops become ``dont_touch`` once the clock tree is built, and the
       own checks find spares by the island table and their tied state
       (specification 13.4, 13.7).
     - island items on the last ECO round, masters and places as in the
       table, every spare cell fixed and ``dont_touch``, 0 differences (run
       R5); the frozen check belongs to the later ECO and is not run
   * - S4
     - The first estimates of about 235 um2 an island, about 35 islands and a
       reach of about 141 um did not fit the floor. The gates and flip-flops
       alone take about 258 um2, a 200 um grid leaves 26 to 32 points outside
       the macros and halos, and cells below the coefficient pair and beside
       the drive pins stood 211 to 239 um from the nearest grid point.
     - low
     - Count, area and reach are derived from the placed table, with points
       added where the reach passed 200 um. The specification gives 33
       islands of 321.1 um2, 0.50 points of utilization and a reach of
       197.9 um, computed on the placement of release 2.0 (specification
       13.1, 13.5).
     - floorplan check on the placement of release 2.1, reach 197.7 um
       against 210 um and utilization 60.2% (run R5)

7 Release 2.2 Findings
======================

Section 14 of the plan (release 2.2, diffusions at the SRAM inputs and diodes
at their loads) was reviewed by one reviewer with the requirements and the
plan only. The table lists each finding with its fix or the reason for none,
and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - G1
     - A diffusion protects a gate only from the layer whose metal joins it.
       The plan places each diode within 60 um of its pin but does not fix
       the layer of the wire between them, so a branch taken up to Metal4
       across the halo would leave the gate unprotected on Metal3 while both
       floorplan items pass.
     - high
     - No pre-routed branch. The layer is judged where it matters, on the
       GDS: sign-off runs the antenna deck by layer as an own deck of the
       derivative and allows no marker, which catches a high branch as it
       caught release 2.1's faults (specification 14.4).
     - sign-off's drc with the own deck, 0 markers on release 2.2 (run R7), 42 on release 2.1 (run A1)
   * - G2
     - Where repair puts a buffer before an SRAM input, the diode moves to
       the short net from the buffer to the pin, and the long route from the
       driver ends at the buffer's input, a gate that neither floorplan item
       looks at.
     - high
     - The buffer's input is a standard cell's gate, which the router's
       antenna check and its repair see in full, and the deck by layer
       judges it on the GDS like every other gate.
     - sign-off's antenna and drc checks, 0 violations and 0 markers on release 2.2 (run R7)
   * - G3
     - A fail limit of 220 on the deck's own reader would let gates from 200
       to 220 stand, which is a waiver of the kit's rule.
     - high
     - The own reader and its limit were dropped before any run of release
       2.2. Sign-off runs the deck and allows no marker, and a marker would
       stand in signoff/pending with its figure. The wording of the deck's
       changes now says that a gate is judged without a diode only on the
       layers below the one that joins its diffusion.
     - sign-off's drc, the deck's 31 rules, 0 markers (run R7)
   * - G4
     - A metal-only ECO on release 2.2 can neither move nor create diodes,
       so a spare flip-flop made into a new SRAM load would have no diode
       within 30 um.
     - medium
     - Such an ECO is a later release. Its frozen table must except the load
       item for the spares it uses, and the deck by layer judges their nets.
       Listed as open.
     - not run (later release)
   * - G5
     - Reconnecting input diodes at global routing adds wire to the SRAM
       input nets after the margin check of the clock tree.
     - medium
     - Global routing times the block after the reconnection and reroute,
       and sign-off and the RC correlation read the routed layout.
     - global routing +0.158 ns against its 0.150 ns margin, sign-off +0.040 ns, RC correlation 2.52% and -7.76% (run R7)
   * - G6
     - The 11 SRAM clock diodes join after the tree is built, so their load
       is not balanced, and they float on the placed database.
     - medium
     - The tree builder stops on a diode on a clock net (record 2.29). Their
       load is timed at global routing, in the ECO rounds and by sign-off.
       The placed database passes CI's floorplan check and sign-off's early
       run with them floating.
     - sign-off's clocks and slack, every item passing (run R7); CI's floorplan check and early sign-off on the placed database
   * - G7
     - CI does not judge the diodes, so a lost floorplan step would show only
       in ``make signoff``.
     - medium
     - New item ``macro_diode_cells``: every SRAM input has its own fixed cell
       within 60 um, judged on the placed database in CI, with a planted
       fault that removes one diode.
     - CI: the item passing with 1,944 inputs and failing on its planted fault
   * - G8
     - The own GDS target copies a check of sign-off and tests itself, which
       the requirements leave to sign-off.
     - medium
     - The target now only writes the deck's copy, and sign-off runs it.
     - sign-off's drc (run R7)
   * - G9
     - Each planted fault tests one way its item can fail.
     - low
     - The three faults remove a diode, take one off its net and move one
       out of reach. A tie moved away and a clock diode left floating are not
       planted. Listed as open.
     - ``make check-diode-faults`` on the last round of run R7
   * - G10
     - The fixed cells fill about 23% of the four rows nearest the pins, the
       load diodes may fail to find room, and the area sum leaves them out.
     - low
     - The loads and their diodes are locked through every later
       legalization, unless repair widened one into a neighbour, and each
       stage looks again three times. The load reach is 60 um, as for the
       inputs, since at 30 um some loads had no four free sites nearer
       (record 2.29). The load diodes are counted in the measured area.
     - 7 of 288 loads still at 62 to 92 um on release 2.2, a listed miss (run R7)
