.. ===========================================================================
.. runs.rst : table of flow runs and their records
.. ===========================================================================

====================
Woodruff-CEM Runs
====================

1 Table of Runs
===============

Each row is one run of the flow on the full design (``PIPELINES`` = 2, all seven
SRAMs) at the slow corner (1.08 V, 125 C), 8 threads. Slack is the worst setup
slack of ``clk_core`` after the stage named, against the stage margin of the
specification (0.870 ns after placement, 0.435 ns after the clock tree). TNS
counts only endpoints under that margin. Hold is not repaired before the clock
tree, so it is not given for placement runs. Area is standard-cell area without
fill and decap.

======  =======  ==================  =========  =======  ======  ========  =====  ==========  ======
run     commit   stage reached       clk_core   TNS      hold    overflow  DRC    area (um2)  util
======  =======  ==================  =========  =======  ======  ========  =====  ==========  ======
P1      06fd5a9  detailed placement  +0.890 ns  0        n/a     n/a       n/a    694,948     55.8%
P2      see 2.2  detailed placement  +0.926 ns  0        n/a     n/a       n/a    695,659     51.9%
P3      4af554b  global placement    +0.948 ns  0        n/a     n/a       n/a    697,642     52.0%
F1      4af554b  detailed placement  +0.861 ns  0        n/a     n/a       n/a    697,644     52.0%
F1      4af554b  clock tree          +0.602 ns  0        +0.027  n/a       n/a    759,210     54.5%
F1      4af554b  global route        -0.029 ns  -0.032   +0.030  0         n/a    n/a         55.1%
F1      4af554b  final, sign-off     -0.707 ns  -15.92   +0.008  0         0      772,699     55.1%
F2      f8f9dbb  final, sign-off     -0.410 ns  -3.441   -0.081  0         0      783,794     55.5%
E1      6f28709  ECO on F2           pass       0        -0.035  0         0      n/a         n/a
F3      6f28709  detailed placement  +1.295 ns  0        n/a     n/a       n/a    692,284     51.8%
F3      6f28709  clock tree          +0.942 ns  0        +0.030  n/a       n/a    761,554     54.6%
F3      6f28709  global route        +0.012 ns  0        +0.030  0         n/a    773,034     55.1%
F3      18985f8  two ECO rounds      -0.134 ns  -0.134   +0.059  0         0      n/a         n/a
S1      18985f8  two ECO rounds      -0.131 ns  -0.131   +0.058  0         0      776,821     55.2%
S2      5c3f0be  three ECO rounds    +0.054 ns  0        +0.058  0         0      776,908     55.2%
T1      trial    routed, sign-off    -0.011 ns  -0.011   +0.058  0         n/a    n/a         n/a
C1      890484d  detailed placement  +1.037 ns  0        n/a     n/a       n/a    694,893     51.9%
C1      890484d  clock tree          +0.695 ns  0        +0.080  n/a       n/a    771,670     55.0%
C1      890484d  global route        +0.209 ns  0        +0.080  0         n/a    784,773     55.6%
C1      890484d  routed, sign-off    +0.106 ns  0        +0.021  0         n/a    n/a         n/a
C1      df5af75  three ECO rounds    +0.106 ns  0        +0.064  0         0      785,546     55.6%
C2      df5af75  three ECO rounds    +0.106 ns  0        +0.064  0         0      785,546     55.6%
X2      44600c9  ECO 1, no rounds    +0.106 ns  0        +0.064  0         0      787,457     55.7%
X3      416fa49  ECO 1, no rounds    +0.106 ns  0        +0.064  0         0      787,774     55.7%
======  =======  ==================  =========  =======  ======  ========  =====  ==========  ======

Rows E1, F3 after the ECO, S1, S2, T1 after routing and C1 and C2 after routing
are sign-off's figures, as are X2 and X3, ECO 1 on C2's database. C1's last row is its clone continued at commit df5af75
after make stopped it (record 2.12). S1 is the clean-checkout
``make signoff``, whose DRC column is KLayout's deck. P3 is the clean-checkout CI
run at 4 threads, F1 the full pass at 8 threads on
the RTL with the changed acceptance rule (commit 144d926). Hold is the worst of
the slow and fast corners. The final row is sign-off's extraction at the slow
corner with its maximum RC (``signoff run --only timing,placement,macros,grid,
routing,antenna``). DRC is the router's own count; KLayout's DRC had not ended
when these records were written.

2 Records
=========

2.1 P1, trial outline
---------------------

The first full run placed the design on the plan's trial outline of 1,840 x 1,228
um. Timing met the placement margin on both clocks (``clk_core`` +0.890 ns,
``clk_fabric`` +6.889 ns against 2.0 ns). The floorplan check failed on
utilization:

.. code-block:: text

   stage                        3_1_global_place
   standard cells               54646
   standard cell area (um2)     694946
   macro area (um2)             565765
   utilization (%)              55.8

Synthesis gave 94,998 cells, of which 48,337 were synthesis buffers that the
floorplan stage removes, so the design has 46,659 logic cells including 3,651
flip-flops, 28 clock gates and seven SRAMs. The plan had estimated 33,000 cells
and 610,000 um2 after scan. The pipelines are larger than planned because each
16 x 16 product is reduced to two rows in its first stage, which the stage budget
needs (block specification, section 9), and because every flip-flop of the kit
has a reset pin, so 3,273 flip-flops without reset get a tie cell.

Fix: the outline was recomputed from the measured area at 52%, giving 1,908 x
1,272 um (block specification, section 8.1). The circulators keep 60 um from the
east edge, and the coefficient SRAMs move east by half the added width.

2.2 P2, outline from the measured area
--------------------------------------

The same RTL on the 1,908 x 1,272 um outline. The commit is the one that adds this
record. Utilization is 51.9%, within the 52% target, and the placement margins
hold on both clocks.

.. code-block:: text

   stage                        3_2_detail_place
   standard cells               54687
   standard cell area (um2)     695659
   utilization (%)              51.9
   clock            margin        wns        tns under margin
   clk_core          0.870      0.926      0.000          0
   clk_fabric        2.000      6.970      0.000          0

======================  =============  =============
figure                  P1             P2
======================  =============  =============
core (um)               1,840 x 1,228  1,908 x 1,272
utilization             55.8%          51.9%
clk_core slack, placed  +0.890 ns      +0.926 ns
clk_fabric slack        +6.889 ns      +6.970 ns
======================  =============  =============

Not run in P1 or P2: clock tree, routing, extraction and every sign-off check
after placement.

2.3 H1, cell count per unit
---------------------------

Run H1 synthesized the RTL of run P2 with the hierarchy kept, the slow-corner
library and the core period, to read each unit's share of the cells against the
plan (``yosys -c flow/unit_cells.tcl`` with the library, SRAM views and design
file list in its environment). Nothing is optimised across unit boundaries, so
its total is larger than the flat synthesis of the flow.

=======================  ==========
unit                     cells
=======================  ==========
klystron model           9,055
pipeline 0               29,760
pipeline 1               29,760
control and host         1,167
total                    69,742
=======================  ==========

The shares scaled to the flat count are in the block specification, section 3.8.

2.4 F1, first pass to GDS
-------------------------

Run F1 took the design from synthesis to GDS at 8 threads: clock trees, hold
repair at the fast corner, global routing with no overflow, detailed routing with
no violation and no antenna violation, fill and GDS. Its own stage reports met the
margins after the clock tree, but missed the placement margin by 9 ps:

.. code-block:: text

   FAIL  3_2_detail_place   clk_core    slack   0.861 ns, margin 0.870 ns
   PASS  4_1_cts            clk_core    slack   0.602 ns, margin 0.435 ns

Global routing reported no overflow (Metal2 55%, Metal3 52%, Metal4 and Metal5
13% used). The clock tree of ``clk_core`` has 1,004 buffers and an insertion delay
of 1.88 ns at the slow corner, with 0.52 ns of skew including the SRAM clock pins.

Sign-off on the final database passed placement, macros, grid, routing,
antenna, corners, parasitics, sdc, constrained and exceptions, and port skew
(0.252 ns against 0.5 ns on ``clk_core``). It failed setup at the slow corner:

.. code-block:: text

   fail setup/func/slow_1p08V_125C -0.70685 ns (at least 0),
        g_pipeline[0].u_pipeline.main_result[19]$_DFF_P_/Q to
        g_pipeline[0].u_pipeline.u_first_unit.real_real_sum_q[17]$_DFF_P_/D;
        51 of 7851 endpoints miss, by 15.92 ns in all

The same path has +2.95 ns at the typical corner, and the flow's own extraction
of the same database read +1.387 ns at the slow corner, so the flow and sign-off
disagree by about 2 ns. The flow's final report extracts with one RC corner and
without the maximum-RC scaling that sign-off applies at the slow corner, so it
serves only as a trend; the rest of the gap is not traced yet. The failing paths all start
at the combine register, which feeds both multiply units. The worst path shows
the cause of most of the miss:

.. code-block:: text

   2.2500 v main_result[19]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   2.9365 v hold14374/X (sg13g2_dlygate4sd3_1)
   3.5932 v hold13430/X (sg13g2_dlygate4sd3_1)
   4.2425 v hold14375/X (sg13g2_dlygate4sd3_1)
   5.6058 ^ _128868_/Y (sg13g2_inv_1)          254 fF load

Hold repair after global routing put three delay cells (2.0 ns) on the
register's output net, which also feeds a state register's scan input, a
shift-mode hold path. The next run must keep hold buffers off setup-critical
nets: delay cells at the scan input pin only, and hold repair bounded by the
setup margin. Electrical limits also
fail: SRAM data input slew from the host holding registers (1.57 ns against
0.595 ns), two gated clock roots with a fanout of 16, and 280 ports with no
buffer. The logic checks (size, equiv, rtl, structure, crossings) and gate-level
simulation on the synthesized and final netlists passed. The own checks gave:

=====================  ================================================  ======
check                  figure                                            result
=====================  ================================================  ======
scan shift             8 chains (507 or 508 flops, 96 on clk_fabric)     pass
stage margins          clk_core +0.861 ns after placement (0.870)        fail
RC correlation         20.9% mean and 47.3% worst, estimate high         fail
=====================  ================================================  ======

Not run on F1: power, IR drop, rebuilt views, goals, faults and record. DRC and
LVS were started on the F1 GDS; LVS was seen to pass in the run's log, and DRC
had not ended (its finished rule sets showed no marker), so neither has a
sign-off report. No ECO has been applied.

2.5 F2, port and SRAM input buffers
-----------------------------------

Run F2 repeated F1 with the fixes its sign-off called for: buffers on every port,
an own buffer for each SRAM input that shares its net with logic (so that hold
repair delays only the SRAM branch), slew and load repair after the tree and at
global routing, and a cluster diameter for the clock tree. Sign-off of the final
database:

======================  =====================  =====================
figure                  F1                     F2
======================  =====================  =====================
setup, slow corner      -0.707 ns, 51 ends     -0.410 ns, 26 ends
hold, worst corner      +0.008 ns              -0.081 ns, 9 ends (fast)
fanout limit            3 pins over            pass
port buffers            280 ports without      pass
clock slew (typical)    172.4 ps, 1 pin        169.3 ps, 2 pins
router violations       0                      0
======================  =====================  =====================

The remaining setup misses start at the same combine register. The hold misses
are all at scan inputs. Decks, power, IR drop and the own checks were not run on
F2.


2.6 E1 and E2, ECO trials on the F2 database
--------------------------------------------

The gap of about 2 ns between the flow's final report and sign-off (record 2.4)
was traced to the flow's extraction: with the slow and fast corners defined,
``extract_parasitics`` annotated neither, so the final report and the RC
correlation check timed every path without wires (``report_parasitic_annotation``
found 58,639 unannotated drivers). Both now write the extraction as SPEF and
read it back. The same cause made the correlation check's figures meaningless.
Against the extraction read back, the stock per-layer RC read 5.4% mean and
10.6% worst error, and a least-squares fit of each net's extracted R and C
against the estimate's own length per layer and via count (53,878 nets, R² of
0.95 for C and 0.96 for R) read 1.7% and -7.1% on the F2 databases. The fitted
values are now the flow's.

Trial E1 ran one round of the new ECO stage on the F2 database, repairing
against the SPEF that sign-off extracted from it. With those parasitics the flow
read exactly sign-off's figures (-0.410 ns setup, -0.081 ns hold at the fast
corner). The repair added 8 buffers, 4 resized cells, 2 clock buffers beside
registers hung on upper tree levels, and 149 hold cells, and rerouted 166 nets in
15 minutes. Sign-off of the result (``--only timing,routing,antenna``):

======================  =====================  =====================
figure                  F2                     E1
======================  =====================  =====================
setup, slow corner      -0.410 ns, 26 ends     pass
hold, fast corner       -0.081 ns, 9 ends      -0.035 ns, 1 end
clock slew (typical)    169.3 ps, 2 pins       pass
electrical slew         3.28 ns, 5 pins        0.71 ns (0.595), 3 pins
electrical load         372 fF, 13 pins        82 fF (64), 10 pins
routing, antenna        pass                   pass
======================  =====================  =====================

The one hold miss is at the scan input of a register whose clock the ECO had
buffered: the new clock net was timed on estimates until routed. The electrical
misses are at coefficient SRAM outputs, whose capture registers stand up to
500 um from the pins, and at two SRAM inputs. The resizer judges a split net by
its own estimate and saw none of these over the limit. Trial E2 added an explicit
buffer beside each pin still over a limit in the extracted view, but timing
repair removed every one of them again, so the buffers are now kept from it, and
a second round settles what the first one moved.

2.7 F3, calibrated RC and two ECO rounds
----------------------------------------

Run F3 (commit 6f28709 for the stages to GDS, 18985f8 for the ECO) used the
fitted wire RC from placement on, 8 threads to the GDS and 4 for the ECO. With
estimates that match extraction, every stage margin was met with room, where F1
had missed the placement margin:

==================  ===========  =========  =========
stage               clk_core     margin     clk_fabric
==================  ===========  =========  =========
global placement    +1.302 ns    0.870 ns   +7.438 ns
detailed placement  +1.295 ns    0.870 ns   +7.377 ns
clock tree          +0.942 ns    0.435 ns   +7.112 ns
global route        +0.012 ns    n/a        +6.806 ns
==================  ===========  =========  =========

Global routing reads 0.8 ns below the tree stage, and hold repair there added
630 delay cells. The routed database read -0.223 ns in the flow's own extraction
(nominal RC) and -0.754 ns on 447 endpoints with sign-off's parasitics (maximum
RC at the slow corner), so the ECO stage carried the closure:

==========================  ==================  ==================  ==================
figure (sign-off's view)    before the ECO      after round 1       after round 2
==========================  ==================  ==================  ==================
setup, slow corner          -0.754 ns           -0.132 ns           -0.134 ns, 1 end
hold, fast corner           +0.004 ns           +0.058 ns           +0.059 ns
cells added or resized      n/a                 118 hold, 13 buf,   1 hold, 9 buf,
                                                21 split, 68 sized  1 split, 7 sized
nets rerouted               n/a                 286                 19
run time (4 threads)        n/a                 32 min              23 min
==========================  ==================  ==================  ==================

Sign-off of the F3 result (``--only timing,routing,antenna,placement``) passed
hold at every corner, clock slew, every slew, load and fanout limit, routing and
antennas, and failed setup only:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.13412 ns (at least 0),
        u_klystron.u_table.read_data[30]$_DFF_P_/Q to
        u_klystron.g_product[3].partial_gain_high[14]$_DFF_P_/D;
        1 of 7851 endpoints miss

The second round had read +0.059 ns on this path. The nets an ECO round changes
are timed without wires until the next extraction (the resizer has no parasitic
estimate next to the SPEF it read), so its view is optimistic on exactly the
nets it touched. The RC correlation check on F3 passed (500 paths, 1.84% mean
error, 9.93% worst). Power was 23.3 mW on the workload. The IR analysis stopped
on a feed point beside a VDD strap that ends at a macro, which the feed-point
generator now handles.

2.8 S1, make signoff on a clean checkout
----------------------------------------

Run S1 is ``make signoff`` at 8 threads on a clean clone of commit 18985f8 with
an empty home folder. Its stages to the routed database gave the same reports
as F3, figure for figure, since a run repeats at a fixed thread count. The two
ECO rounds ran at 8 threads (16 and 13 minutes) and differ from F3's in detail.
Before the sign-off step the clone was brought to commit 61c6074, which changes
only the pending list, the decks setting and the IR feed points, and the
sign-off step was started again with ``make -o 7_2_eco.gds signoff`` after the
first attempt, without a home folder at all, crashed Magic in LVS and used the
feed points that 61c6074 corrects. Synthesis to the GDS took 42 minutes, the
ECO with its two extractions 34, sign-off 17.

The verdict was ``SIGNOFF OPEN woodruff_cem (not signed off): 27 passed; open:
slack``. The worst paths of each mode and corner:

=====  ======  ============  ==============================================================
mode   corner  slack (ns)    worst path
=====  ======  ============  ==============================================================
func   slow    setup -0.131  u_klystron.u_table.read_data[30] to g_product[3].partial_gain_high[14]
func   slow    hold +0.212   circulator RAM capture read_data[15] to vf_late[14]
func   typ     setup +3.307  same as the slow corner
func   typ     hold +0.113   same as the slow corner
func   fast    setup +4.098  g_pipeline[1] fwd_i[13] to the port emu1_fwd_i[13]
func   fast    hold +0.058   scan_in[6] to g_pipeline[0] main_result[20]
shift  slow    setup +7.003  host read data crossing, access_read_data[1] to ahb_hrdata[1]
shift  slow    hold +0.212   as in func
shift  typ     setup +7.693  as at the slow corner
shift  typ     hold +0.113   as in func
shift  fast    setup +8.074  as at the slow corner
shift  fast    hold +0.058   as in func
=====  ======  ============  ==============================================================

The one failing path ends in an xnor2_1 driving 146 fF with a 1.86 ns slew into
the product register, which stands far from its cone. Both ECO rounds left it,
because the nets they changed on it were timed without wires. Other figures:
DRC 0 markers (main, front-end, back-end and well rule sets), LVS clean, IR drop
0.09% (1.07 mV) with 439 VDD and 442 VSS feed points, power 23.3 mW (clock
8.9 mW, macros 2.4 mW), clock pin slew 69 ps at the typical corner, port skew
0.201 ns, insertion delay 2.14 ns at the slow corner, utilization 55.2% with the
repair cells. The own checks gave:

=====================  ================================================  ======
check                  figure                                            result
=====================  ================================================  ======
scan shift             8 chains of the final netlist, 0 wrong bits       pass
four-state reset       RTL: no unknown; final netlist: scan_out[4:0]     fail
stage margins          +1.295 / +0.942 ns on clk_core (0.870 / 0.435)    pass
RC correlation         1.85% mean, 9.98% worst, 500 paths                pass
=====================  ================================================  ======

The reset simulation of the final netlist fails because five core chains end on
registers without reset, whose scan outputs stay unknown in functional mode.
The synthesized netlist, which has no chains, passed in F1. The next scan stitch
must end each chain on a reset register.

2.9 F3 third-round trials
-------------------------

Three variants of a third ECO round were tried on the F3 round-two database,
each judged by sign-off's timing checks:

=======================================  =================  ==============
third round                              setup, slow        other checks
=======================================  =================  ==============
full round, as the first two             -0.545 ns, 5 ends  pass
full round, setup by sizing only         -0.545 ns, 5 ends  pass
resizing for setup and hold repair only  pass               pass
=======================================  =================  ==============

In both full rounds the margin-driven slew and load repair rebuffered the net
behind the failing path's source register (a buf_2 became a buf_4 driving a new
buf_2), which the round read as +0.026 ns and routing turned into -0.545 ns. The
round that only resizes changed four cells and one hold buffer, read +0.035 ns,
and passed setup, hold, clock and electrical limits, routing and antennas after
routing. The flow's third round is now of that kind.

2.10 S2, the third ECO round on the S1 checkout
-----------------------------------------------

Run S2 continued the S1 clone, brought to commit 5c3f0be, with an empty home
folder: ``make -o 7_2_eco.odb -o 7_1_eco.odb signoff`` at 8 threads. Only the
third ECO round (8 resized cells, 2 hold buffers, 6 minutes), the GDS, the
sign-off run (16 minutes) and the own checks ran. The first two rounds' scripts
are unchanged since 18985f8, so S1's databases stand for them. The verdict was
``SIGNOFF PASS woodruff_cem: 28 passed; not applicable: lock, frozen, rebuilt,
levels, faults, record``. The lock check has nothing to compare beside a clone;
in the project's own checkout it passed (``signoff run --only lock``). The
worst paths:

=====  ======  ============  ==============================================================
mode   corner  slack (ns)    worst path
=====  ======  ============  ==============================================================
func   slow    setup +0.054  g_pipeline[0] main_result[25] to u_first_unit.imag_real_sum_q[24]
func   slow    hold +0.212   circulator RAM capture read_data[15] to vf_late[14]
func   typ     setup +3.332  same as the slow corner
func   typ     hold +0.113   same as the slow corner
func   fast    setup +4.098  g_pipeline[1] fwd_i[13] to the port emu1_fwd_i[13]
func   fast    hold +0.058   scan_in[6] to g_pipeline[0] main_result[20]
shift  slow    setup +7.003  host read data crossing, access_read_data[1] to ahb_hrdata[1]
shift  slow    hold +0.212   as in func
shift  typ     setup +7.693  as at the slow corner
shift  typ     hold +0.113   as in func
shift  fast    setup +8.074  as at the slow corner
shift  fast    hold +0.058   as in func
=====  ======  ============  ==============================================================

Other figures are those of S1 within their last digit: DRC 0 markers, LVS clean,
IR drop 0.09% (1.07 mV), power 23.3 mW, clock pin slew 69 ps at the typical
corner, port skew 0.201 ns, insertion delay 2.14 ns, utilization 55.2%, 0 router
violations. ``runs/signoff.csv`` is S2's record.

The own checks of S2 on the final layout:

=====================  ================================================  ======
check                  figure                                            result
=====================  ================================================  ======
scan shift             8 chains of the final netlist, 0 wrong bits       pass
four-state reset       RTL: no unknown; final netlist: scan_out[4:0]     fail
stage margins          +1.295 / +0.942 ns on clk_core (0.870 / 0.435)    pass
RC correlation         1.83% mean, 9.98% worst, 500 paths                pass
floorplan and scan     every item                                        pass
=====================  ================================================  ======

``make signoff`` therefore ended with an error, for the reset simulation alone.

2.11 T1 to T3, trials of the repair changes
-------------------------------------------

The S2 database missed by 0.754 ns under sign-off's extraction before the ECO,
and the ECO's three rounds bought it back. Three trials from synthesis, in
scratch copies of the working tree ahead of commit 065ac63, took the recorded
causes one at a time. T1 ran at 8 threads to the routed database, T2 and T3 at
4 threads to global routing.

T1 timed the slow corner with every wire capacitance 12% above nominal and the
fast corner 12% below, as sign-off's maximum and minimum extraction do,
repaired slew and load to 60% and 30% inside their limits, and placed each SRAM
capture register beside its pin. At detailed placement, 288 capture registers
had moved and ``clk_core`` read +1.023 ns (S2's +1.295 ns without the 12%).
Sign-off's extraction of its routed database read -0.011 ns before the ECO.
Global routing had read -0.077 ns, but its setup repair had spent itself on the
scan enable:

.. code-block:: text

   0* | ... |   -0.231 |  -10.1 |  -20.1 |  208 | g_pipeline\[1\].u_pipeline.g_state\[2\].value\[27\]$_DFF_PN0_/SCE
 final| ... |   -0.008 |   -9.9 |   -0.0 |    7 | g_pipeline\[0\].u_pipeline.u_coefficient_ram.read_data\[63\]$_DFF_P_/SCE

``scan_en`` and ``test_mode`` are constant in functional mode and switch only in
shift mode, where sign-off times them at 40 ns (+7.0 ns in S2), so T2 left their
setup out of the flow's repair. Placement then read +1.245 ns and the tree
+0.901 ns. Global routing read -0.028 ns, and its worst path carried four delay
cells that hold repair had put on a register's output ahead of the fork to the
next scan input:

.. code-block:: text

   g_pipeline[1].u_pipeline.main_result[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)   0.373    2.877
   hold15015/X (sg13g2_dlygate4sd3_1)                                     0.642    3.519
   hold13888/X (sg13g2_dlygate4sd3_1)                                     0.642    4.161
   place12092/X (sg13g2_buf_8)                                            0.203    4.364
   hold15016/X (sg13g2_dlygate4sd3_1)                                     0.671    5.034
   hold13889/X (sg13g2_dlygate4sd3_1)                                     0.654    5.689

T3 put a delay cell at each scan input short of hold before the general hold
repair (268 and then 17 after the tree, 31 after global routing), and repaired
hold after global routing with the setup margins in place, as after the tree.
Global routing then read +0.134 ns against the new 0.150 ns margin, with hold at
+0.080 ns at the fast corner.

=====  ==================  ==============  ===============  ================
trial  after placement     after the tree  global route     routed, sign-off
=====  ==================  ==============  ===============  ================
S2     +1.295 ns           +0.942 ns       +0.012 ns        -0.754 ns
T1     +1.023 ns           +0.751 ns       -0.077 ns        -0.011 ns
T2     +1.245 ns           +0.901 ns       -0.028 ns        not routed
T3     as T2               +0.901 ns       +0.134 ns        not routed
=====  ==================  ==============  ===============  ================

The slack after placement and the tree reads lower than in S2 because the slow
corner now carries the 12% that sign-off adds. T1's route was not taken through
the ECO. The per-layer RC refit (commit 890484d) came after the trials and was
first used in run C1.

2.12 C1, closure run at commit 890484d
--------------------------------------

C1 ran ``make signoff RECORD=1`` on a fresh clone of commit 890484d with an empty
HOME at 8 threads, with every change of record 2.11 and the refitted wire RC.
Synthesis, placement, the tree, routing and three ECO rounds ended in 75
minutes, and then make stopped before the GDS:

.. code-block:: text

   make: *** No rule to make target '.../build/flow/platform/ihp-sg13g2/sg13g2.lyt',
   needed by '.../build/flow/gds/woodruff_cem.lyt'.  Stop.

The file existed by then. Make had read the platform folder before the platform
was generated in the same call, and its folder cache did not see the file. In
runs S1 and S2 the platform already stood from an earlier call. The layer file
rule now depends on the platform's settings alone (commit df5af75), and run C2
was started on a fresh clone of that commit. C1's clone was brought to df5af75
and continued from its ECO database at 4 threads, to give the figures early: the
GDS, every own check and a sign-off run without ``--record``. Every check passed
but record, which compared with run S2's figures (wire length 2.2% above S2's,
and ``core_aspect``, which S2's record lacks).

The stage and ECO tables (``make run-table``), clk_core and clk_fabric setup WNS
at the slow corner in ns:

.. code-block:: text

   stage              timed with                   clk_core  clk_fabric
   placement          placement estimate           1.037     7.311
   clock tree         placement estimate           0.695     6.316
   global route       global-route estimate        0.209     5.878
   detailed route     flow extraction, nominal RC  0.454     6.238
   after route        sign-off extraction          0.106     6.098
   after ECO round 1  sign-off extraction          0.106     6.098
   after ECO round 2  sign-off extraction          0.106     6.098
   after ECO round 3  sign-off                     0.106     6.098

Placement, the tree and global routing are the flow's estimates only, because
sign-off judges a routed database. The flow's own extraction after detailed
routing uses nominal RC and reads above sign-off's maximum RC, as expected. The
setup before and after each ECO round under sign-off's extraction, with hold at
the fast corner:

=======================  ==========  ==========  ===================
clk_core, slow corner    setup WNS   setup TNS   hold WNS, fast
=======================  ==========  ==========  ===================
S2 before round 1        -0.754 ns   -9.254 ns   +0.004 ns
C1 before round 1        +0.106 ns   0           +0.021 ns
C1 after round 1         +0.106 ns   0           +0.023 ns
C1 after round 2         +0.106 ns   0           +0.064 ns
C1 after round 3         +0.106 ns   0           +0.064 ns
=======================  ==========  ==========  ===================

The ECO added one clock-pin slew buffer and hold cells. Its first round repaired
hold to 60 ps as it estimated, which read +0.023 ns extracted, since its new
nets are timed without wires; the second round finished it. Setup was not
touched.

Own checks on the final layout:

=====================  ====================================================  ======
check                  figure                                                result
=====================  ====================================================  ======
scan shift             8 chains of the final netlist, 0 wrong bits           pass
four-state reset       RTL and final netlist, 0 unknown                      pass
datapath clock gate    0 edges frozen and idle, 27 in one pass               pass
stage margins          +1.037 / +0.695 ns on clk_core (0.870 / 0.435)        pass
RC correlation         1.52% mean, 5.61% worst, 500 paths                    pass
floorplan and scan     every item, every chain ending on a reset register    pass
=====================  ====================================================  ======

The worst RC error stays on the multiplier paths from ``main_result[27]`` to
``u_first_unit``, whose last net is a long, isolated Metal5 wire.

2.13 C2, release run at commit df5af75
--------------------------------------

C2 ran ``make signoff RECORD=1`` on a fresh clone of commit df5af75 with an empty
HOME at 8 threads, from 08:46: synthesis to GDS, three ECO rounds, every own
check, the full sign-off run and the hand-off views, in 110 minutes. Its reports
and its final database are those of C1: every placement, tree, ECO and sign-off
report is byte-identical, the final DEF has the same MD5, and every sign-off
figure is equal but the RTL simulation time. The tables of record 2.12 are
therefore C2's. The verdict:

.. code-block:: text

   SIGNOFF PASS woodruff_cem: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Lock has no copy beside a clone, nothing is frozen or rebuilt, the block holds no
hardened block, and record wrote ``runs/signoff.csv``, committed from this run.
Faults caught 8 of 8 planted entries, and mutants read 93.3% and 95%. Every own
check passed as in C1, and ``make handoff`` built the 20 views with every check
of ``check_views.py`` passed. ``make signoff`` exited 0.

======================  ==========================================  ======
mode and corner         setup / hold WNS (ns)                       result
======================  ==========================================  ======
func slow               +0.106 / +0.246                             pass
func typical            +3.423 / +0.147                             pass
func fast               +4.057 / +0.064                             pass
shift slow              +6.935 / +0.246                             pass
shift typical           +7.654 / +0.147                             pass
shift fast              +8.042 / +0.064                             pass
======================  ==========================================  ======

DRC 0 markers (main, front-end, back-end and well rules), LVS 12 of 12, IR drop
0.119% (1.43 mV), power 23.6 mW on the workload, clock pin slew 135 ps at the
typical corner, port skew 0.179 ns, insertion delay 2.21 ns, utilization 55.6%,
0 router violations, 0 antenna violations, RC correlation 1.52% and 5.61%. The
IHP extra rule sets and the density rules were not run.

After ``runs/signoff.csv`` was committed (commit 70f9494), ``signoff run --release``
ran on C2's build in its clone brought to that commit, whose flow, constraint and
RTL inputs equal df5af75's:

.. code-block:: text

   SIGNOFF PASS woodruff_cem: 30 passed; not applicable: lock, frozen, rebuilt, levels

Record compared every figure with the committed file and passed 18 of 18 items.
Release 1.0 is commit 70f9494, built by run C2.

2.14 X2, ECO 1 on the released database
---------------------------------------

X2 built ECO 1 (block specification, section 10) in the project checkout on the
release 1.0 database of run C2, at 8 threads, with the layout scripts of commit
cbd84e9 and the fill stage of commit 44600c9. It is not the clean release run
that release 1.1 needs, which has not been run.

The patched RTL was resynthesised with the released settings (95,247 cells with
synthesis buffers, against 95,023). The net matcher found 18 new registers and 3
changed ones (``ahb_hrdata[0]``, ``[1]`` and ``[3]``), tapped 78 released nets
below the fanout limit and copied 87 cells from the resynthesised netlist. The
edit stage created 105 cells, fixed every released instance and marked it
dont_touch, placed the new cells beside their logic, stitched the new scan
registers and joined clock leaves with room, and routed 235 nets incrementally
(15 minutes). The first released ECO round then stopped:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_119116_/Y'
   and net '_024747_' at grid (1386000, 298800): found route to 1 pins, expected 4

The net is a released one whose global route in the routed edit database does
not reach its loads, and the round's repair_design needs it. Setup and hold
repair had found no violation before it. The routed edits were therefore filled
(``8_5_fill``) and signed off as they are. The verdict:

.. code-block:: text

   SIGNOFF FAIL woodruff_cem_eco1 (not signed off): 25 passed; failed: gatesim,
   equiv, rtl, frozen, power, ir; not applicable: rebuilt, levels, record

Equivalence and the RTL comparison found one register wrong,
``u_host_fabric.ahb_hrdata[0]``. Its new data input was built on a released net
that equalled the needed read enable on every one of 2,048 random patterns, but
it drops the term that returns STATUS.FROZEN, which needs a rare address decode.
The gate-level simulation of the final netlist then reads FROZEN as 0 after
power-up in every run, and power and IR, which need the workload's activity,
could not run. Frozen failed only on its listed exception for fill, which
matched no change: fill was placed in the same sites, so the exception is
removed. A matcher run with 16,384 patterns gave the same edit list, so more
random patterns do not reach the condition. The fix is to copy the fan-in cones
of changed registers exactly, or to prove each tap, and the layout has not been
rebuilt. The table compares C2 with X2.

===========================================  ===================  ===================
figure                                       C2 (release 1.0)     X2 (ECO 1)
===========================================  ===================  ===================
cells added, removed, resized, moved         none                 105, 0, 0, 0
nets rerouted                                none                 296
setup WNS, func slow / typical / fast        +0.106 / +3.423 /    +0.106 / +3.423 /
                                             +4.057 ns            +4.057 ns
setup WNS, shift slow                        +6.935 ns            +6.735 ns
setup TNS                                    0                    0
hold WNS, slow / typical / fast              +0.246 / +0.147 /    +0.245 / +0.146 /
                                             +0.064 ns            +0.064 ns
clock pin slew, typical                      135 ps               135 ps
port skew, clk_core insertion                0.179 ns, 2.21 ns    0.179 ns, 2.21 ns
utilization                                  55.6%                55.7%
DRC, LVS                                     0, 12 of 12          0, 12 of 12
static IR drop                               0.119%               not run (workload)
equivalence with the synthesised netlist     pass                 fail, ahb_hrdata[0]
===========================================  ===================  ===================

The worst new path, from sign-off's parasitics of X2 timed by the flow
(``flow/eco1/new_paths.tcl``): setup +0.258 ns at the slow corner, from
``g_pipeline[1].u_pipeline.token[7]`` to ``main_real_overflow``, and hold
+0.173 ns at the fast corner on the new synchroniser. No slew, load or fanout
limit is broken, and the worst register clock slew is 162 ps at the slow
corner. Scan shift through all 8 chains of the ECO netlist passed (chains of
507 to 513 registers on ``clk_core`` and 98 on ``clk_fabric``), and the
four-state reset simulation passed on the patched RTL and on the ECO netlist.

Not checked in X2: the released ECO rounds, the clean rebuild of release 1.0 and
ECO 1 from one commit, ``signoff --release`` on either configuration, the
hand-off views of the ECO, power and IR of the ECO. The stage margins and the RC
correlation belong to the placement, tree and global-route stages, which the ECO
does not run: release 1.0's figures of run C2 stand for them.

2.15 X3, ECO 1 with the changed registers' cones copied
-------------------------------------------------------

X3 repeated X2 at commit 416fa49, in which the matcher copies the whole
combinational fan-in of each changed register from the resynthesised netlist
instead of tapping released nets inside it. The edit list grew to 123 copied
cells and 95 taps, and the edit stage created 141 cells and routed 288 nets (15
minutes at 8 threads). The released ECO rounds were not run (RSZ-0074, record
2.14), and the routed edits were filled and signed off (``-j 12``). The verdict:

.. code-block:: text

   SIGNOFF FAIL woodruff_cem_eco1 (not signed off): 26 passed; failed: gatesim,
   equiv, rtl, power, ir, record; not applicable: rebuilt, levels

Equivalence with the resynthesised patch, the RTL comparison, the gate-level
runs of the synthesised and final netlists, power and IR passed every item of
their own. Each of them still reads FAIL in this run, because its pending row
from X2 was still listed and sign-off fails a row under which nothing fails; the
rows are removed. Record failed because ``runs/signoff.csv`` has no row for the
ECO, which the release run is to write. Frozen (pins, pin order, outline,
placement), goals (141 cells added against 200, 0 moved), faults, DRC and LVS
passed. The table compares C2 with X3.

===========================================  ===================  ===================
figure                                       C2 (release 1.0)     X3 (ECO 1)
===========================================  ===================  ===================
cells added, removed, resized, moved         none                 141, 0, 0, 0
nets rerouted                                none                 360
setup WNS, func slow / typical / fast        +0.106 / +3.423 /    +0.108 / +3.424 /
                                             +4.057 ns            +4.057 ns
setup WNS, shift slow                        +6.935 ns            +6.792 ns
setup TNS                                    0                    0
hold WNS, slow / typical / fast              +0.246 / +0.147 /    +0.245 / +0.146 /
                                             +0.064 ns            +0.065 ns
clock pin slew, typical                      135 ps               135 ps
port skew, clk_core insertion                0.179 ns, 2.21 ns    0.179 ns, 2.21 ns
utilization                                  55.6%                55.7%
DRC, LVS                                     0, 12 of 12          0, 12 of 12
static IR drop                               0.119% (1.43 mV)     0.119% (1.43 mV)
power on the workload                        23.6 mW              23.7 mW
===========================================  ===================  ===================

The worst new path, from sign-off's parasitics of X3 timed by the flow: setup
+0.247 ns at the slow corner, from ``g_pipeline[1].u_pipeline.token[7]`` to
``main_real_overflow``, and hold +0.176 ns at the fast corner on the new
synchroniser. No slew, load or fanout limit is broken, and the worst register
clock slew is 162 ps at the slow corner. Scan shift through all 8 chains and the
four-state reset simulation of the patched RTL and of the ECO netlist passed.

Not checked in X3: the released ECO rounds, the clean rebuild of release 1.0 and
ECO 1 from one commit, ``signoff --release`` and the hand-off views of release
1.1. The stage margins and the RC correlation do not apply to the ECO, and run
C2's figures stand for them.


2.16 R1, clean run of both releases at commit 37d9f4e
-----------------------------------------------------

R1 is ``make signoff ECO1_RECORD=1`` on a fresh clone of commit 37d9f4e with an
empty HOME at 8 threads, on a machine with no earlier build: release 1.0 from
synthesis to GDS through its three ECO rounds (about 60 minutes), its own checks
and its sign-off run compared with ``runs/signoff.csv``, ECO 1's layout beside
them, ECO 1's own checks and sign-off, and the hand-off views of the ECO's
database. The clone stood beside the locked files, so lock was judged. The
verdicts:

.. code-block:: text

   SIGNOFF PASS woodruff_cem: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS woodruff_cem_eco1: 31 passed; not applicable: rebuilt, levels, record

Release 1.0's record compared 18 of 18 figures unchanged (setup +0.106 ns,
hold +0.064 ns, 23.6 mW), so the locked files rebuild release 1.0. ECO 1's layout
(edits, placement, scan and incremental route, 16 minutes) gave the figures of
X3 to the last digit: 141 cells added (goal 200), 0 moved, removed or resized,
360 nets rerouted, setup WNS +0.108 ns and hold WNS +0.065 ns. Its first
released full round stopped as in X2:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_119116_/Y'
   and net '_024747_' at grid (1386000, 298800): found route to 1 pins, expected 4

so the ECO was signed off on the filled edits (``8_5_fill``), and the new-path
report, which named the last of the three rounds, failed for want of its
database. ``make signoff`` exited 1 for these two, with both verdicts PASS and
``check_views.py`` passing every hand-off view of the ECO's database.

Four probes at 4 threads on R1's databases, outside the flow, found the cause
of the stop:

==================================================  ===============================
round                                               result
==================================================  ===============================
full, on ECO 1's ``8_4_route``                      RSZ-0074 on ``_024747_``
full, on release 1.0's own ``7_3_eco.odb``          RSZ-0074 on ``_024747_``
full, ECO 1, released nets without a new cell       RSZ-0074 on ``net10188``
dont_touch                                          (8 pins, one of them new)
full, ECO 1, slew and load margins 0                RSZ-0074 on ``_024747_``
full, ECO 1, every global-route guide removed       RSZ-0074 on ``_024747_``
last-round kind (setup by resizing, hold)           clean: no violation, router 0
                                                    violations, 269 s
==================================================  ===============================

The stop is in the full round's second repair_design, after setup and hold
repair found nothing, and it comes as well on release 1.0's own database, on a
net that the ECO does not touch: it is not caused by the edits. The net, its
driver (``sg13g2_a21oi_2``) and its nine guides are the same in ``6_final`` and
``7_3_eco``; why the tree built from them reaches one load was not found. Commit
7f92e11 therefore runs the released last round on the routed
edits, which ends the ECO at ``9_1_eco``, and points the new-path report at it.
