.. ===========================================================================
.. integration.rst : Woodruff-CEM hard block notes for chip integration
.. ===========================================================================

================================
Woodruff-CEM Integration Notes
================================

1 Description
=============

Woodruff-CEM is delivered to the chip as one hard block, ``woodruff_cem``, on
IHP SG13G2. It has two asynchronous clocks, ``clk_core`` at 115 MHz and
``clk_fabric`` at 50 MHz, one supply pair (VDD and VSS), and 345 signal pins on
its north, west and east edges. The south edge has no pin. Inside the block,
signals are routed on Metal2 to Metal5 and the supply pins are TopMetal1 straps.
TopMetal2 belongs to the chip, which feeds the block through it.

The function, the ports and the register map are given in the block
specification (Woodruff-CEM RF Plant Emulator) and the interface specification
(Woodruff-CEM Interface Specification). Every figure below names the run that
produced it, as recorded in the run records (Woodruff-CEM Runs). Run C2 is the
release run of release 1.0, and sections 13 to 16 name the runs of the later
releases. Coordinates are block coordinates in um, with the origin at the
lower-left corner of the block boundary.

The table gives the main data of the block.

=======================  =====================================================
item                     value
=======================  =====================================================
block boundary           1,928.16 x 1,296.54 um (2,499,937 um2)
core area                1,908 x 1,273.86 um, lower-left corner at (10.08, 11.34)
SRAMs                    seven, listed in section 9
supplies                 VDD and VSS, 1.2 V typical
sign-off corners         slow_1p08V_125C with maximum RC, typ_1p20V_25C with
                         nominal RC, fast_1p32V_m40C with minimum RC
power, run C2            23.6 mW on the sustained workload at the typical corner
                         (clock network 9.2 mW, SRAMs 2.4 mW)
=======================  =====================================================

The outline is fixed at RTL freeze (block specification, section 8.1). The RTL
was frozen at commit 973c3e0, with this outline in the flow and the
specification, and a later RTL change needs a reason from a report, a review or
a failing test. One change has been made since. Commit 144d926 accepts a drive
32 cycles after the last accepted sample, from finding C5 of the review of the
changed plan (Woodruff-CEM Design Review, section 3).

Release 1.0 is commit 70f9494, built by run C2 from commit df5af75, whose flow,
constraint and RTL inputs are the same. C2 is one ``make signoff RECORD=1`` on a
fresh clone with an empty HOME at 8 threads, which ran synthesis to GDS, three
ECO rounds, every own check, the full sign-off run and the hand-off views, and
ended SIGNOFF PASS (record 2.13 of the run records). Releases 1.1 and 1.2 are
ECO 1 on release 1.0's routed layout, and releases 2.0 and 2.1 are the compact
derivative of sections 15 and 16.

2 Pins
======

2.1 Placement
-------------

``flow/pins.tcl`` places each interface in a region of its edge, on Metal4 on
the north edge and on Metal3 on the west and east edges, at least 2 um apart.
Every pin is a rectangle of 0.20 x 0.72 um whose long side is perpendicular to
the boundary and which touches it. The table gives the regions and, for run C2,
the span that the pins occupy.

=====  ==============================  ======  =====  =====================  =====================  ======
edge   pins                            layer   count  region                 placed, run C2         pitch,
                                                                                                     C2
=====  ==============================  ======  =====  =====================  =====================  ======
north  AHB-Lite, clocks, core reset,   Metal4  112    x 783.08 to 1,145.08   x 785.28 to 1,142.88   2.40
       scan and test controls
west   ``drive_*``                     Metal3  33     y 508.27 to 638.27     y 569.52 to 636.72     2.10
east   ``emu0_*``                      Metal3  100    y 658.27 to 1,108.23   y 659.82 to 867.72     2.10
east   ``emu1_*``                      Metal3  100    y 188.31 to 638.27     y 189.42 to 636.72     2.10 min
south  none                                    0
=====  ==============================  ======  =====  =====================  =====================  ======

Pitch is the distance in um between neighbouring pin centres. The ``emu1_*``
pins are spread over their region, so 2.10 um is their smallest distance.

2.2 Order
---------

The pin placer orders the pins within each region at the floorplan, and no
later stage moves them. In run C2 only the scan pins came out in bit order, and
a new synthesis can change the order. The positions of every pin are therefore
taken from the abstract of the release run (section 11). The north edge holds
three groups, listed from west to east for run C2.

=====  =========================================  =====================  ================================
group  pins                                       x, run C2              order
=====  =========================================  =====================  ================================
1      ``scan_out[0]`` to ``scan_out[7]``         785.28 to 802.08       bit 0 at the west end
2      AHB-Lite except ``ahb_htrans[0]``,         852.48 to 1,075.68     chosen by the pin placer
       ``clk_fabric``, ``rst_core_n``,
       ``scan_en``, ``test_mode`` (94 pins)
3      ``scan_in[7]`` to ``scan_in[0]``,          1,121.28 to 1,142.88   bit 7 at the west end, then
       ``clk_core``, ``ahb_htrans[0]``                                   ``clk_core`` and ``ahb_htrans[0]``
=====  =========================================  =====================  ================================

The west and east pins are in the pin placer's order within their spans. The
clock, reset and test pins are placed as follows in run C2, all on the north
edge at y 1,296.18 (pin centre).

===============  ===========
pin              x, run C2
===============  ===========
``ahb_hresetn``  886.08
``clk_fabric``   910.08
``scan_en``      984.48
``test_mode``    1,025.28
``rst_core_n``   1,039.68
``clk_core``     1,140.48
===============  ===========

3 Clocks
========

3.1 Clock pins
--------------

The two clocks have no phase relation. Every crossing between them is inside the
block and bounded by its constraints, so the chip needs no relation between
them. Clock gates (``sg13g2_slgcp_1``) are inside the block, and the block has
no clock output. The table gives the clocks as they were signed off.

==============  ==========  ======  ==============  ============  ============  ============
clock           functional  shift   uncertainty     driver        pin load,     pin slew,
                period      period  setup / hold                  C2 slow       C2 slow
==============  ==========  ======  ==============  ============  ============  ============
``clk_core``    8.695 ns    40 ns   0.26 / 0.05 ns  sg13g2_buf_8  99.7 fF       96 ps
``clk_fabric``  20.0 ns     40 ns   0.60 / 0.05 ns  sg13g2_buf_8  50.3 fF       57 ps
==============  ==========  ======  ==============  ============  ============  ============

Pin load is the capacitance of the net behind the clock pin inside the block,
and pin slew is the transition that the driver of the constraints gives it. The chip
must drive each clock pin at least as hard. The jitter of the chip's clocks at
the block's pins must fit within the setup and hold uncertainties.

3.2 Insertion delay and skew
----------------------------

The insertion delay is the mean clock arrival at the block's registers, from the
clock pin. It is the reference of every port budget in section 4. The
port-register skew is the largest distance of a register on a port path from
that mean. The table gives both for run C2 in functional mode. Shift mode has
the same trees.

==========================  ===========  ===========  ===========  =========
figure, run C2              slow         typical      fast         limit
==========================  ===========  ===========  ===========  =========
``clk_core`` insertion      2.213 ns     1.420 ns     0.982 ns
``clk_fabric`` insertion    0.810 ns     0.517 ns     0.356 ns
``clk_core`` port skew      0.179 ns     0.122 ns     0.092 ns     0.5 ns
``clk_fabric`` port skew    0.049 ns     0.034 ns     0.020 ns     0.6 ns
==========================  ===========  ===========  ===========  =========

The skew covers 245 port registers on ``clk_core`` and 96 on ``clk_fabric``. The
limit is the larger of 500 ps and 3% of the period, which is 1.2 ns in shift
mode. The budgets of section 4 hold as stated when the chip's registers at the
block's interfaces are clocked at the block's mean arrival. The chip's clock
must then reach each clock pin earlier than its own registers by the insertion
delay of the table. An offset between them moves into the chip's share of the
budget.

4 Port Budgets
==============

4.1 Budgets by mode
-------------------

Every budget counts from the mean clock arrival at the block's registers
(section 3.2), and every minimum input and output delay is 0 ns. Inputs are
driven by ``sg13g2_buf_4`` in the constraints. The table gives the maximum
delay outside the block for each interface and mode, with the load on outputs.

================  ==================================  ==========  ================  ================  ======
interface         ports                               clock       functional        shift             load
================  ==================================  ==========  ================  ================  ======
drive             ``drive_i``, ``drive_q``,           clk_core    in 3.5 ns         in 3.5 ns
                  ``drive_valid``
emulated signals  ``emu0_*``, ``emu1_*``              clk_core    out 3.9 ns        out 3.9 ns        20 fF
AHB-Lite inputs   ``ahb_hresetn``, ``ahb_hsel``,      clk_fabric  in 9.0 ns         in 9.0 ns
                  ``ahb_haddr``, ``ahb_htrans``,
                  ``ahb_hwrite``, ``ahb_hsize``,
                  ``ahb_hready``, ``ahb_hwdata``
AHB-Lite outputs  ``ahb_hrdata``, ``ahb_hreadyout``,  clk_fabric  out 9.0 ns        out 9.0 ns        10 fF
                  ``ahb_hresp``
core scan         ``scan_in[6:0]``,                   clk_core    in and out        in and out        10 fF
                  ``scan_out[6:0]``                               2.174 ns          10.0 ns
fabric scan       ``scan_in[7]``, ``scan_out[7]``     clk_fabric  in and out        in and out        10 fF
                                                                  5.0 ns            10.0 ns
test controls     ``scan_en``, ``test_mode``          both        held at 0         held at 1
core reset        ``rst_core_n``                      none        4.348 ns to the   held at 1
                                                                  synchroniser
================  ==================================  ==========  ================  ================  ======

The scan budgets are 25% of the period of their clock. ``ahb_hresetn`` is held
at 1 in shift mode. The bound on ``rst_core_n`` is half a core period from the
pin to the core reset synchroniser, with no hold check, because the pin is
asynchronous.

4.2 What the chip provides
--------------------------

The chip provides the following on each interface.

================  ===========================================================
interface         the chip provides
================  ===========================================================
drive             ``drive_i``, ``drive_q`` and ``drive_valid`` from registers
                  on ``clk_core``, at the pins within 3.5 ns, with one
                  accepted sample every 16 cycles (block specification,
                  section 3.1)
emulated signals  capture registers on ``clk_core`` that need at most 3.9 ns
                  from the pin, their setup and the chip's clock offset
                  included, and at most 20 fF on each pin
AHB-Lite          a master or interconnect on ``clk_fabric`` whose signals
                  reach the inputs within 9.0 ns and which needs at most 9.0 ns
                  from the outputs, ``ahb_hsel`` from its address decoder,
                  ``ahb_hready`` from the bus, and at most 10 fF on each output.
                  HBURST, HPROT and HMASTLOCK are not ports, and
                  ``ahb_htrans[0]`` is not read
clocks            ``clk_core`` and ``clk_fabric`` as in section 3
resets            ``rst_core_n`` and ``ahb_hresetn`` as in section 5
test controls     ``scan_en`` and ``test_mode`` at 0 in functional mode, and the
                  scan pins as in section 6
================  ===========================================================

4.3 Slack at the ports
----------------------

The table gives the slack that run C2 left at the ports in functional mode,
from the worst paths that sign-off reports for each path group and check. The
scan inputs are not among those paths, so their slack is taken from the slack
that sign-off gives for every endpoint.

======================  ==========================  =================  =================  ===========
check, run C2           worst port                  slow               typical            fast
======================  ==========================  =================  =================  ===========
input setup, AHB-Lite   ``ahb_haddr[10]``           +6.098 ns          +7.797 ns          +8.746 ns
output setup            ``emu1_fwd_i[12]``          +3.207 ns          +3.753 ns          +4.057 ns
input hold, AHB-Lite    ``ahb_hwrite``              +0.336 ns          +0.183 ns          +0.094 ns
input hold, scan        ``scan_in[4]``              +0.351 ns          +0.189 ns          +0.085 ns
output hold             ``ahb_hrdata[4]``           +0.415 ns          +0.234 ns          +0.141 ns
removal                 ``ahb_hresetn``             +0.356 ns          +0.194 ns          +0.096 ns
reset bound             ``rst_core_n``              +3.949 ns          +4.109 ns          +4.193 ns
======================  ==========================  =================  =================  ===========

The ``drive_*`` inputs are not among the listed paths at any corner. Their setup
slack is at least the worst ``clk_core`` slack, +0.106 ns at the slow corner.

5 Resets
========

Each reset acts on its own clock domain, and the values after each are given
in the interface specification, section 6. The minimum lengths are derived in
the block specification, section 5.3. They count cycles of both clocks, so both
clocks must run while either reset is asserted. Both clocks may run slower than
rated, and may stop while no reset is asserted. Each reset must be held for at
least 5 ``clk_fabric`` cycles and 8 ``clk_core`` cycles, which is 100 ns at the
rated clocks. The table gives what the chip must provide.

===============  ==============  =============================  ==============  ====================================
reset            assertion       deassertion                    minimum length  timed as
===============  ==============  =============================  ==============  ====================================
``rst_core_n``   asynchronous    asynchronous, synchronised     100 ns          maximum delay of 4.348 ns from the
                                 inside by two ``clk_core``     (5 fabric and   pin to the synchroniser, no hold
                                 stages                         8 core cycles)  check
``ahb_hresetn``  asynchronous    synchronous to ``clk_fabric``  100 ns          AHB-Lite input of 9.0 ns, with
                                 by the chip, as AHB-Lite       (5 fabric and   recovery and removal checked
                                 HRESETn                        8 core cycles)
===============  ==============  =============================  ==============  ====================================

With ``test_mode`` at 1 the core reset synchroniser is bypassed, so
``rst_core_n`` resets the core registers directly. In shift mode both resets
must be held at 1.

6 Scan
======

6.1 Chains
----------

Every register of the block is on one of 8 scan chains, 7 on ``clk_core`` and 1
on ``clk_fabric``. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. No chain
mixes clock domains, and in run C2 none inverts its data. ``flow/scan.tcl``
orders each domain's registers by location and cuts them into chains of equal
length, so the lengths follow from the register count (3,555 on ``clk_core``
and 96 on ``clk_fabric``). The table gives the chains of run C2 and the result
of the shift simulation through the final netlist.

=====  ==============  ======  ===============  ================  ===================
chain  clock           length  scan-in          scan-out          shift, run C2
=====  ==============  ======  ===============  ================  ===================
0      ``clk_core``    507     ``scan_in[0]``   ``scan_out[0]``   3,044 bits, 0 wrong
1      ``clk_core``    508     ``scan_in[1]``   ``scan_out[1]``   3,050 bits, 0 wrong
2      ``clk_core``    508     ``scan_in[2]``   ``scan_out[2]``   3,050 bits, 0 wrong
3      ``clk_core``    508     ``scan_in[3]``   ``scan_out[3]``   3,050 bits, 0 wrong
4      ``clk_core``    508     ``scan_in[4]``   ``scan_out[4]``   3,050 bits, 0 wrong
5      ``clk_core``    508     ``scan_in[5]``   ``scan_out[5]``   3,050 bits, 0 wrong
6      ``clk_core``    508     ``scan_in[6]``   ``scan_out[6]``   3,050 bits, 0 wrong
7      ``clk_fabric``  96      ``scan_in[7]``   ``scan_out[7]``   578 bits, 0 wrong
=====  ==============  ======  ===============  ================  ===================

6.2 Shift
---------

The chains are shifted at 25 MHz. The table gives the pin settings of shift
mode, in which the scan budgets of section 4.1 are 10 ns in and out.

=====================================  =================================
pin                                    shift mode
=====================================  =================================
``clk_core``, ``clk_fabric``           40 ns (25 MHz)
``scan_en``                            1
``test_mode``                          1
``rst_core_n``, ``ahb_hresetn``        1
=====================================  =================================

Loading the longest chain takes 508 shift cycles, 20.32 us. Capture with
``scan_en`` at 0 and ``test_mode`` at 1 is constrained and signed off from
release 1.2 on (section 14).

The test program changes ``scan_en`` between shift and capture cycles, and
``test_mode`` on entry to and exit from test. The shift-mode constraints leave
both pins free, so each change is timed at the shift period. Either pin may
change up to 10 ns after a clock edge, its scan budget, and must then reach
every register by the next edge. ``test_mode`` reaches ``clk_core`` registers
only and is timed against ``clk_core``. ``scan_en`` has its budget against both
clocks, and a maximum delay of 40 ns from the pin stands in for its setup
check, because its delay against one clock would otherwise be held to the
8.695 ns crossing bound at the registers of the other. Hold from each pin is
checked against the clock of its registers.

The table gives the settle time of each pin, the longest delay from the pin to
the registers and clock gates that it reaches, at the slow and fast corners with
sign-off's extraction (run R6). ``scan_en`` reaches the scan enable of every
scan register and clock gate, and ``test_mode`` the asynchronous reset of the
core registers through the bypass of the core reset synchroniser.

=============  ===========  ==================  ====================  ====================
pin            release      endpoints           settle time, slow     settle time, fast
=============  ===========  ==================  ====================  ====================
``scan_en``    1.2          3,702               3.948 ns              1.493 ns
``scan_en``    2.1          3,706               5.100 ns              1.850 ns
``test_mode``  1.2          504                 3.214 ns              1.250 ns
``test_mode``  2.1          504                 2.015 ns              0.796 ns
=============  ===========  ==================  ====================  ====================

6.3 Scan outputs in functional mode
-----------------------------------

In functional mode ``scan_en`` and ``test_mode`` are 0, and each ``scan_out``
pin shows the output of the last register of its chain. The scan stitch ends
every chain on a register with reset. In run C2 each of these registers resets
to 0, so after reset each ``scan_out`` pin is 0 until the first functional clock
edge changes its register.

Chain 6 ends on the second stage of the core reset synchroniser
(``u_reset_sync.stage2``). That stage rises at the second ``clk_core`` edge after
``rst_core_n`` is released, so ``scan_out[6]`` is 1 from then on until the next
core reset.

The four-state reset simulation of the final netlist of run C2 passes. With both
resets released together, it sampled ``emu0_valid``, ``emu1_valid``,
``ahb_hreadyout``, ``ahb_hresp`` and every ``scan_out`` pin for 919 core and 400
fabric cycles and found no unknown value. The value of ``scan_out`` carries no
meaning in functional mode, and the chip must not use it.

7 Power Connection
==================

7.1 Supply pins
---------------

The supply pins are the block's TopMetal1 straps. They run south to north over
the whole core, 2.2 um wide, with each supply every 75.6 um and VDD and VSS
straps 37.8 um apart. The table gives the straps of run C2 by their centre x.

======  =================================  ========================================
supply  strap centres x                    extent in y
======  =================================  ========================================
VDD     61.48 + 75.6 k, k = 0 to 24        11.12 to 1,285.42 (1,285.83 for some)
VDD     15.14                              11.12 to 189.63, 611.73 to 892.71 and
                                           1,103.13 to 1,285.83
VDD     1,902.98                           11.12 to 189.63 and 1,103.13 to 1,285.83
VSS     23.68 + 75.6 k, k = 0 to 25        11.12 to 1,285.42 (from 10.71 for some)
======  =================================  ========================================

7.2 Feed from TopMetal2
-----------------------

The chip feeds the block where its TopMetal2 straps cross the block's
TopMetal1 straps of the same supply, through TopVia2. The chip's TopMetal2
straps must run west to east over the block, each supply every 75.6 um or
closer, with the two supplies half a pitch apart. The static IR figure of
section 7.3 assumes exactly the rows in the table, with an ideal supply at each
crossing (``flow/power_sources.tcl``).

======  ==================================  =================  ===================
supply  TopMetal2 rows assumed (y)          pitch              feed points, run C2
======  ==================================  =================  ===================
VDD     30.24 + 75.6 k, k = 0 to 16         75.6 um            439
VSS     68.04 + 75.6 k, k = 0 to 16         75.6 um            442
======  ==================================  =================  ===================

With other rows or a wider pitch the block's drop must be analysed again.

7.3 Static IR-drop budget
-------------------------

The static drop limit is 3% of the supply on each rail, from the chip's supply
to the block's cells (block specification, section 8.4). The drops of the chip's
grid and of the block's grid add, so the block takes its own drop from the
budget and leaves the rest to the chip. The table gives the split for run C2,
at 1.2 V with the power of the sustained workload at the typical corner.

=========================  ==================  ==================
share, run C2              VDD                 VSS
=========================  ==================  ==================
limit                      3% (36 mV)          3% (36 mV)
block, to its feed points  0.119% (1.43 mV)    0.100% (1.20 mV)
left to the chip           2.881% (34.6 mV)    2.900% (34.8 mV)
=========================  ==================  ==================

The chip's share is measured from its supply to the TopMetal2 crossings of
section 7.2.

8 Keep-outs and Routing over the Block
======================================

The block uses every layer up to TopMetal1, as the table shows.

==========  ================================================================
layer       use inside the block
==========  ================================================================
Metal1      standard-cell rails and pins, SRAM internals
Metal2      signal routing, SRAM internals
Metal3      signal routing, west and east pins, SRAM internals
Metal4      signal routing, north pins, SRAM internals and supply pins
Metal5      signal routing, which crosses the SRAMs, and supply straps over
            each SRAM, 2.0 um wide every 15 um
TopMetal1   supply pins (section 7.1)
TopMetal2   not used
==========  ================================================================

The chip may route over the block on TopMetal2 only, and lands TopVia2 only on
the block's TopMetal1 straps of the same supply. Inside the boundary the chip
places no cell and no wire below TopMetal2.

The block's halos are its own. Every SRAM has a 40 um halo without cells, and
the two coefficient SRAMs stand 10 um apart under a hard placement blockage
(block specification, section 8.2). The block keeps its cells inside its core,
10.08 um from its west and east boundary and 11.34 um from its south and north
boundary. The waveguide and circulator SRAMs reach the core's north and south
edges, 11.34 um from the boundary. The block sets no halo outside its boundary.

9 SRAM Ties
===========

Each SRAM sits behind its own wrapper module, which ties its BIST inputs to 0
and its delay setting to 1. The SRAM datasheets of the kit make the tie of
``A_DLY`` and ``B_DLY`` to 1 mandatory on the two-port macros and recommended on
the single-port ones. The table lists the ties.

===============================  ================================  ===================  ======================
instance                         macro                             delay pins           bit mask
===============================  ================================  ===================  ======================
klystron table                   RM_IHPSG13_1P_512x32_c2_bm_bist   ``A_DLY`` = 1        all ones
pipeline p waveguide             RM_IHPSG13_2P_256x32_c2_bm_bist   ``A_DLY``,           all ones on A,
                                                                   ``B_DLY`` = 1        B reads only
pipeline p circulator            RM_IHPSG13_2P_256x32_c2_bm_bist   ``A_DLY``,           all ones on A,
                                                                   ``B_DLY`` = 1        B reads only
pipeline p coefficients          RM_IHPSG13_1P_64x64_c2_bm_bist    ``A_DLY`` = 1        host write mask
===============================  ================================  ===================  ======================

p is 0 or 1, so the block has seven SRAMs. In the final netlist of run C2 each
of the 11 delay pins is driven by its own ``sg13g2_tiehi``. The array supply
VDDARRAY of every SRAM is joined to VDD. The chip has no connection to make to
any SRAM.

10 Hold Margin
==============

The hold slack of run C2 is the margin left when the block is timed in the chip
with the budgets of section 4. The table gives the worst hold slack of each mode
and corner, with 50 ps of hold uncertainty included.

=====  ========  ==========  ==================================================================
mode   corner    hold, C2    worst path
=====  ========  ==========  ==================================================================
func   slow      +0.246 ns   ``g_pipeline[1]`` ``u_first_unit.product_real[12]`` to the scan
                             input of ``token[8]``
func   typical   +0.147 ns   ``g_pipeline[1]`` circulator SRAM capture ``read_data[15]`` to the
                             scan input of ``main_result[30]``
func   fast      +0.064 ns   ``g_pipeline[1]`` ``u_first_unit.product_imag[2]`` to the scan
                             input of the coefficient SRAM capture ``read_data[7]``
shift  slow      +0.246 ns   as in functional mode
shift  typical   +0.147 ns   as in functional mode
shift  fast      +0.064 ns   as in functional mode
=====  ========  ==========  ==================================================================

Every worst path lies inside the block, between two registers of pipeline 1,
and ends at a scan data input. The margins at the ports are in section 4.3.

11 Hand-off Views
=================

The views are taken from the final database of the release, the one that
sign-off judges: ``7_3_eco`` in release 1.0, and ECO 1's ``9_1_eco`` from
release 1.1 on. ``make handoff`` builds them into ``build/handoff/``, and
``make signoff`` builds them from the current release after its sign-off run.
The table lists them with their source and corner, where MODE is ``func``,
``shift`` or ``capture`` and CORNER is ``slow``, ``typ`` or ``fast``.

=====================  ==================================  ====================================  ==================
view                   file                                source                                corner
=====================  ==================================  ====================================  ==================
layout                 ``woodruff_cem.gds``                final layout, with the standard-cell
                                                           and SRAM layouts
abstract               ``woodruff_cem.lef``                final pins, every used layer
                                                           obstructed above y 10.71 um
timing model           ``woodruff_cem_MODE_CORNER.lib``    final database with the parasitics    one a file
                                                           of its corner, one mode's
                                                           constraints
netlist                ``woodruff_cem.v``                  final netlist, without fill cells
netlist with supplies  ``woodruff_cem_pg.v``               final netlist, with VDD and VSS pins
parasitics             ``woodruff_cem_slow.spef``          extraction, maximum RC                slow_1p08V_125C
parasitics             ``woodruff_cem_typ.spef``           extraction, nominal RC                typ_1p20V_25C
parasitics             ``woodruff_cem_fast.spef``          extraction, minimum RC                fast_1p32V_m40C
constraints            ``woodruff_cem_MODE_CORNER.sdc``    one mode as read on the final         one a file
                                                           database
=====================  ==================================  ====================================  ==================

Release 1.0 had one functional timing model a corner (``woodruff_cem_CORNER.lib``)
and constraints of the functional and shift modes only. Each timing model is
written in a session of its own with one corner loaded, from its mode's
constraints without their driving cells and loads, because
``write_timing_model`` counts the clock port's driver into every arc.

The committed constraints take the reference register of each port budget from
the layout when they are read (section 3.2). The standalone files state every
budget against its clock pin instead. The clock arrival of the reference
register at their corner is added to each input delay and taken from each
output delay, so they need no script of the sign-off tool. The timing models
at the fast corner use the SRAM views at fast_1p32V_m55C, the kit's only fast
SRAM corner.

The views have the following known limits.

* The Liberty models carry no on-chip variation, because ``write_timing_model``
  leaves the derates of the constraints out of its arcs. Section 14.3 gives
  what the chip must add.
* In the shift-mode models ``scan_en`` has setup and hold arcs against both
  clocks and ``test_mode`` against ``clk_core``. The functional and capture
  models have no arcs for them, because those modes hold both pins constant.
* The supplies VDD and VSS appear in the Liberty models as plain pins, not as
  ``pg_pin``.
* The abstract obstructs Metal1 to TopMetal1 over the full width from the
  lowest of the block's shapes (y 10.71 um) to the north boundary. The strip
  along the south edge below y 10.71 um carries no obstruction on any layer.
  The chip must still keep its wires below TopMetal2 out of the block's
  boundary, as section 8 states.
* The abstract carries no antenna data.

The following were not checked in run C2.

* DRC ran the kit's main, front-end, back-end and well rule sets with no marker.
  The kit's extra rule sets were not run, which is the sign-off setting for a
  design of over 10,000 cells. Metal density was not checked, and the block
  holds no metal fill.
* DRC and LVS treat the SRAMs as black boxes, since their layouts are the kit's.

12 Technology Set-up
====================

12.1 Generator
--------------

The flow's technology set-up is generated at build time from the installed kit
by ``flow/platform/make_platform.py``, which ``make platform`` runs. It reads
the flow's stock ihp-sg13g2 platform, checks that every cell it names is in the
slow standard-cell Liberty of that platform, links the stock views, and writes
its own versions of the files in the table to
``build/flow/platform/ihp-sg13g2/``. Every other file is the stock one.

======================  ===============================================================
file                    content
======================  ===============================================================
``config.mk``           stock settings, then the cell lists, routing and grid layers
``settings.tcl``        the same settings for the flow's own Tcl stages
``make_tracks.tcl``     routing tracks
``fastroute.tcl``       signal layers and global-route capacity adjustment
``setRC.tcl``           per-layer, via and wire RC
``pdn.tcl``             standard-cell grid and the TopMetal1 supply pins
======================  ===============================================================

12.2 Cell lists
---------------

The cell lists only remove cells from use or narrow the stock platform's
choice. The table gives them.

===================  ==============================================================
list                 cells
===================  ==============================================================
don't use            the stock list (``sg13g2_lgcp_1``, ``sg13g2_sighold``,
                     ``sg13g2_slgcp_1``, ``sg13g2_dfrbp_2``), and ``sg13g2_buf_1``,
                     ``sg13g2_ebufn_2/4/8``, ``sg13g2_einvn_2/4/8``,
                     ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
                     ``sg13g2_dlygate4sd3_1``, ``sg13g2_antennanp``
clock tree buffers   ``sg13g2_buf_4``, ``sg13g2_buf_8``, ``sg13g2_buf_16``, root
                     ``sg13g2_buf_16``, at most 8 sinks per cluster
hold repair          ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd3_1``,
                     ``sg13g2_buf_1``, ``sg13g2_buf_2``, those on the don't-use list
                     released for hold repair alone
fill                 ``sg13g2_fill_1``, ``sg13g2_fill_2``, without decap cells
tie cells            ``sg13g2_tiehi``, ``sg13g2_tielo``
===================  ==============================================================

The cluster size follows the kit's fanout limit of 8, which binds clock nets
too. The clusters bound the leaf nets only, so once the SRAM clock pins have
joined the tree, every clock net with more than 8 loads, antenna diodes
aside, gets one more level: its loads are cut by place into the fewest groups
of at most 8, each behind a buffer of the driver's cell at its group's centre
(``clkbuf_fanout_<n>``). Decap cells are left out of fill because they break the kit's rule M1.b.

12.3 Layers
-----------

Signals are routed on Metal2 to Metal5, and the grid uses Metal1 and TopMetal1.
The table gives the layer settings.

==========  ========================  ===============  =========================================
layer       tracks x / y (um)         capacity held    grid
==========  ========================  ===============  =========================================
Metal1      0.48 / 0.42                                rails 0.44 um wide on every row boundary
Metal2      0.48 / 0.42               65%
Metal3      0.48 / 0.42               50%
Metal4      0.48 / 0.42               15%
Metal5      0.48 / 0.42               15%
TopMetal1   2.28 / 2.28, offset 1.46                   straps 2.2 um wide, each supply every
                                                       75.6 um, offset 13.6 um, the supply pins
TopMetal2   none                                       none, left to the chip
==========  ========================  ===============  =========================================

Capacity held is the share of each layer's global-route capacity that the
router does not use. The Metal5 straps across the SRAMs belong to the block's
own grid script (``flow/pdn.tcl``), not to the set-up.

12.4 Wire RC
------------

The per-layer and via RC of the set-up are a least-squares fit on the 57,393
nets of the routed layout of run S2 whose pins were the same at global routing.
Extracted C (the kit's extraction rules, nominal corner) is fitted against the
global-route estimate's own length per layer, each net weighted by its driver's
strength squared so that the fit follows stage delay rather than capacitance.
Extracted R is fitted against the same lengths and the estimate's cut count per
via layer. R² is 0.955 for C and 0.962 for R. ``flow/platform/rc_probe.tcl``
reads the estimate's lengths and cuts, ``flow/platform/fit_rc.py`` fits them,
and ``make rc-fit`` repeats the fit on the last build. The estimate joins pins
to the global-route grid on Metal2, so Metal2's capacitance per micron is below
the extracted value. Metal1 takes the values of Metal2. The table gives the
values.

==========  ================  ================
layer       R (ohm/um)        C (fF/um)
==========  ================  ================
Metal1      0.5583            0.09567
Metal2      0.5583            0.09567
Metal3      0.5439            0.1564
Metal4      0.4456            0.1393
Metal5      0.4564            0.1574
signal      0.5249            0.1305
clock       0.5329            0.1300
==========  ================  ================

The signal and clock rows weight the layer values by each net class's estimated
length per layer, and serve before global routing. The via resistances are given
per cut in the next table.

==========  ==================
via         R per cut (ohm)
==========  ==================
Via1        14.64
Via2        12.84
Via3        17.70
Via4        18.96
==========  ==================

The set-up also holds the spread of the kit's extraction corners, which
sign-off applies to every capacitance: 1.12 at the slow corner and 0.88 at the
fast corner. The flow's estimates at those corners carry the same factors.

Two error classes remain that no per-layer value can follow. Nets shorter than
25 um read up to twice their routed length, because the estimate joins each pin
to the centre of its 7.2 um routing tile. Long, isolated Metal5 wires extract
near 0.09 fF/um against a median of 0.14 fF/um.

The correlation compares, on the 500 worst setup paths of the routed layout
before its ECO rounds at the slow corner, the data-path delay from the
global-route estimate with extraction. A path's delay runs from the arrival at
its launching clock pin, so that clock-to-output and the SRAM read delay count,
or from an input port after its input delay, to the endpoint. The table gives
the mean and worst error of run R6.

=======================================  ===========  ===========
layout                                   mean error   worst error
=======================================  ===========  ===========
limit                                    3%           10%
release 1.0, run R6                      2.04%        7.64%
release 2.1, run R6                      2.00%        -8.73%
=======================================  ===========  ===========

The worst path of release 2.1 reads 0.598 ns short. Four nets of 141 to 350 um
on it, mostly on Metal5, extract 21% to 31% above their estimate.

12.5 Use by another block
-------------------------

Another block on this kit runs ``make platform`` and uses the generated folder
unchanged. Its stages source ``settings.tcl`` for the technology files, the cell
lists and the layers, and ORFS synthesis reads the generated ``config.mk``
through ``PLATFORM_DIR``. The block brings the following itself:

* its flow settings, RTL, constraints by mode, corners, and the LEF, GDS and
  Liberty views of its macros
* its outline, macro places, halos, pin regions and scan settings
* a grid script for its macros, such as the Metal5 straps across the SRAMs'
  Metal4 supply pins in ``flow/pdn.tcl``
* a clock gate wrapper, because ``sg13g2_slgcp_1`` is on the stock don't-use
  list and is used only where the RTL instantiates it
* the IR feed points for the TopMetal2 pitch of its chip
* an RC correlation run on its own routed layout, which shows whether the
  fitted RC holds for it

13 Release 1.1
==============

Release 1.1 is ECO 1 (block specification, section 10) on the routed layout of
release 1.0. It adds the saturation flag and changes the ID. The pins, their
order, the outline, the macros and every placed cell of release 1.0 are
unchanged, so the abstract, the pin placement and the power connection above
hold for both releases.

Release 1.0's RTL, reference model and testbench stay locked. The change is the
patch series in ``eco/``, which ``make eco1-src`` applies to a copy under
``build/eco1/src``, synthesised with the released settings. The layout scripts
in ``flow/eco1/`` copy the cones of the new and changed registers from that
netlist into release 1.0's final database ``7_3_eco``, then place, stitch and
route them incrementally (stages ``8_1`` to ``8_4``). In release 1.1 the
layout ends with the released last ECO round (setup by resizing, and hold) and
fill (``9_1_eco``), because the full round stopped with RSZ-0074 on a released
net that the ECO does not touch. ECO 1 is signed off with a configuration of
its own, with release 1.0's limits, goals of its own and a frozen table.
Release 1.1 is commit 7f92e11, built and signed off by run R2 (record 2.17 of
the run records).

13.1 Register changes
---------------------

The table gives the two register changes that software sees. The interface
specification, section 3.1, gives the flag's function and bound.

==========  ===================  ==========================================
register    release 1.0          release 1.1
==========  ===================  ==========================================
ID          0x5743_0001          0x5743_0002
STATUS[3]   reads 0              SATURATED, sticky, cleared by a DROPS
                                 write and by a core reset
==========  ===================  ==========================================

13.2 Scan chains
----------------

The ECO adds 16 scan registers on ``clk_core`` and 2 on ``clk_fabric``. Each is
stitched ahead of a register of its own clock near it, so the chain count stays
8 and each chain still ends on the same register with reset. The table gives the
chain lengths and the shift simulation of the ECO's netlist in run R2 (release run of 1.1).

=====  ==============  =============  =============  ===================
chain  clock           release 1.0    release 1.1    shift, run R2 
=====  ==============  =============  =============  ===================
0      ``clk_core``    507            507            3,044 bits, 0 wrong
1      ``clk_core``    508            513            3,080 bits, 0 wrong
2      ``clk_core``    508            509            3,056 bits, 0 wrong
3      ``clk_core``    508            510            3,062 bits, 0 wrong
4      ``clk_core``    508            509            3,056 bits, 0 wrong
5      ``clk_core``    508            513            3,080 bits, 0 wrong
6      ``clk_core``    508            510            3,062 bits, 0 wrong
7      ``clk_fabric``  96             98             590 bits, 0 wrong
=====  ==============  =============  =============  ===================

Loading the longest chain takes 513 shift cycles, 20.52 us, in release 1.1.

13.3 Figures that moved
-----------------------

The table gives each integration figure of release 1.0 (run C2) that the ECO
changed, as sign-off measured it on the ECO's layout in run R2. Figures not in
the table are unchanged.

==============================  ===================  ===================
figure                          run C2 (1.0)         run R2 (ECO 1)  
==============================  ===================  ===================
registers on ``clk_core``       3,555                3,571
registers on ``clk_fabric``     96                   98
standard-cell area              785,546 um2          787,774 um2
utilization                     55.6%                55.7%
setup WNS, shift, slow corner   +6.935 ns            +6.792 ns
power on the workload           23.6 mW              23.7 mW
hold WNS, typical corner        +0.147 ns            +0.146 ns
==============================  ===================  ===================

Setup and hold at the slow and fast corners, clock pin slew, port skew and
insertion delay are within 2 ps in both runs. Run R2 rebuilt release 1.0 with
every figure of C2 unchanged, and built the hand-off views of section 11 from
release 1.1's database: the abstract is written again with release 1.0's
pins, outline and obstructed layers, and the GDS, netlists, parasitics, timing
models and constraints are release 1.1's.

14 Release 1.2
==============

Release 1.2 keeps the function, the ID, the pins and the outline of release
1.1. It adds a scan capture mode, signed off with ECO 1's configuration at the
slow, typical and fast corners, and timing models of every mode. Release 1.2 is
commit ba02c41, built and signed off by run R3 (record 2.19 of the run
records).

ECO 1 now ends with the released full ECO round. In release 1.1 that round
stopped with RSZ-0074, because timing repair switches a fully routed round to
routed parasitics, and the next slew and load repair then builds each net's
tree from global routes that the round never loads. ECO 1's round now keeps
placement trees for that repair, and release 1.0's rounds are unchanged
(record 2.18). In run R3 the round upsized one of ECO 1's own cells and added
one antenna diode, and no cell of release 1.0 changed.

14.1 Capture mode
-----------------

Capture mode is constrained by ``constraints/woodruff_cem_capture.sdc``. The
table gives its pin settings. The block specification, section 11.1, gives the
mode and the assumption that the test program pulses one clock in a capture
cycle.

=====================================  =========================================
pin                                    capture mode
=====================================  =========================================
``clk_core``, ``clk_fabric``           40 ns (25 MHz), one of them a capture
                                       cycle
``scan_en``                            0
``test_mode``                          1
``rst_core_n``                         from the tester, released on ``clk_core``
                                       within 10 ns after the mean clock arrival
``ahb_hresetn``                        from the tester, released on
                                       ``clk_fabric`` within 9.0 ns
=====================================  =========================================

Every other budget is the functional one of section 4.1 in ns, and the scan
budgets are 10 ns in and out. The capture mode runs at the shift clock. No
at-speed capture mode is signed off, so an at-speed test of the block's
functional paths is not supported by these constraints.

14.2 Capture timing
-------------------

The table gives the worst capture paths that sign-off timed in run R3.

===================  =============================  ==============================================
check, capture       slow / typical / fast          worst path
===================  =============================  ==============================================
setup                +6.792 / +7.590 / +8.013 ns    ``access_read_data[0]`` to ``ahb_hrdata[0]``,
                                                    the crossing bound
hold                 +0.244 / +0.146 / +0.065 ns    as in functional mode
recovery             +26.022 / +27.472 / +28.301    ``rst_core_n`` through the bypass to
                     ns                             ``g_state[3].value[28]``
removal              +0.101 / +0.043 / +0.003 ns    ``rst_core_n`` to ``u_reset_sync.stage1``
gating setup         +26.601 / +28.090 / +28.938    ``ahb_haddr[10]`` to ``u_address_gate``
                     ns
gating hold          +0.802 / +0.477 / +0.306 ns    ``access_step[3]`` to ``u_read_gate``
===================  =============================  ==============================================

The removal margin of ``rst_core_n`` at the synchroniser's own stages is thin,
because the pin's buffer drives both stages directly and the budget counts from
the mean clock arrival. The tester must not release ``rst_core_n`` earlier than
the mean clock arrival of the block (section 3.2) after a ``clk_core`` edge.

14.3 Timing models and on-chip variation
----------------------------------------

Each Liberty model holds the block's arcs in one mode at one corner, without
on-chip variation. A model written with the 5% derates of the constraints and
one written without them are equal (record 2.18 of the run records), so the
derates are not inside the arcs. Each model says so in its header and its
``comment`` attribute, and the chip must add the following.

* A derate of 0.95 early and 1.05 late on the block's delay arcs
  (``set_timing_derate -cell_delay`` on the block's instance), which gave the
  flat derated slack on every output within 0.1 ps.
* On each input setup and hold check of the model, a margin of 5% of the sum of
  the arc value and twice the ``max_clock_tree_path`` of its clock, because the
  derate does not reach those checks. The margin was above the flat timing's
  cost on the 12 input checks compared, in functional mode at the slow corner
  only.

15 Release 2.0
==============

Release 2.0 is the compact derivative of release 1.2 for a chip with less room
for the emulator (block specification, section 12). The function, the ID
(0x5743_0002), the ports, the clocks, the modes and the constraints are those
of release 1.2, so sections 3 to 6 and 9 to 12 hold for it as written, with the
figures of this section in place of those of run C2. Its layout is new, on an
outline 13% smaller, and its figures are those of run R4, the release run at
commit 97a8e0f (record 2.23 of the run records). Run K3 in the project's
checkout (record 2.22) built the same databases and gave the same figures.

15.1 Outline and pins
---------------------

The table compares the outline and the pin regions of the two layouts, in
block coordinates.

=====================  ==================================  ==================================
item                   release 1.2                         release 2.0, run R4
=====================  ==================================  ==================================
die                    1,928.16 x 1,296.54 um              1,800.48 x 1,209.60 um
core                   1,908.00 x 1,273.86 um              1,780.32 x 1,186.92 um
utilization            51.9% placed, 55.7% routed          59.7% placed, 63.7% routed
north pins, Metal4     x 785.28 to 1,142.88, 2.40 um       x 783.84 to 1,016.16, 1.92 um
                       apart                               apart or more
west pins, Metal3      y 569.52 to 636.72                  y 527.52 to 594.72
east pins, Metal3      y 189.42 to 867.72                  y 189.42 to 823.62
=====================  ==================================  ==================================

The north pins lie in the gap between the pipeline 0 waveguide and
circulator, which is 254.66 um wide on release 2.0, so the chip's routes to
them must reach the block's north edge between x 783 and 1,017. The pin placer
orders the pins within each region (section 2.2), and the order of release 2.0
differs from that of release 1.2. Its positions are therefore taken from its
own abstract (section 15.4). The table gives the clock, reset and test pins of
run R4, all on the north edge at y 1,209.24 (pin centre).

===============  ===========
pin              x, run R4
===============  ===========
``rst_core_n``   831.84
``test_mode``    887.52
``ahb_hresetn``  966.24
``clk_fabric``   981.60
``scan_en``      985.44
``clk_core``     1,014.24
===============  ===========

As on release 1.2, ``scan_out[0]`` to ``scan_out[7]`` stand at the west end of
the north pins (x 783.84 to 797.28, bit 0 west), and ``scan_in[7]`` to
``scan_in[0]`` near the east end (x 998.88 to 1,012.32, bit 7 west).

15.2 Power connection
---------------------

The block's supply pins are its TopMetal1 straps, at the same x places as on
release 1.2 but over the shorter core. The table gives them and the TopMetal2
rows that the IR analysis assumes.

======  ========================================  ==============================  ===========
supply  TopMetal1 strap centres x                 TopMetal2 rows assumed (y)      feed points
======  ========================================  ==============================  ===========
VDD     61.48 + 75.6 k, k = 0 to 22; 15.14 and    30.24 + 75.6 k, k = 0 to 15     381
        1,782.14 in pieces
VSS     23.68 + 75.6 k, k = 0 to 23; 1,777.58 in  68.04 + 75.6 k, k = 0 to 14     364
        pieces
======  ========================================  ==============================  ===========

The straps run from y 11.12 to 1,198.48. With these rows the block's own static
drop is 0.118% on VDD (1.42 mV) and 0.098% on VSS (1.17 mV), at the typical
corner with the power of the sustained workload, 22.4 mW (run R4). The chip
keeps 2.882% and 2.902% of the 3% budget.

15.3 Figures beside release 1.2
-------------------------------

The table gives the figures that chip integration uses, as sign-off measured
them.

==============================================  ====================  ====================
figure                                          release 1.2, run R3   release 2.0, run R4
==============================================  ====================  ====================
``clk_core`` insertion, slow / typical / fast   2.21 ns (slow)        2.129 / 1.367 /
                                                                      0.946 ns
``clk_core`` port skew, slow                    0.179 ns              0.257 ns
``clk_fabric`` port skew, slow                  0.049 ns (run C2)     0.046 ns
clock pin slew, typical                         135 ps                117 ps
setup WNS, functional, slow                     +0.108 ns             +0.059 ns
hold WNS, functional, fast                      +0.065 ns             +0.060 ns
removal of ``rst_core_n`` at the core reset     +0.003 ns             +0.235 ns
synchroniser, capture, fast
worst removal, ``ahb_hresetn``, fast            +0.102 ns             +0.087 ns
power on the workload, typical                  23.7 mW               22.4 mW
==============================================  ====================  ====================

The removal of ``rst_core_n`` at the synchroniser now has margin by design,
because the flow repairs hold in capture mode too (block specification,
section 12.7). The tester's release rule of section 14.2 still applies, with
0.235 ns of margin in place of 0.003 ns.

15.4 Hand-off views
-------------------

``make compact-handoff`` builds the same views as section 11 for release 2.0
under ``build/compact/handoff``: GDS, LEF abstract, netlists, SPEF at three
corners, Liberty for the three modes at three corners with the derate
statement of section 14.3, and a constraint file for every mode and corner.
``check_views.py`` reads them back as for release 1.2.

16 Release 2.1
==============

Release 2.1 is release 2.0 with 33 islands of spare cells in its core, so that
a fault found after tape-out can be fixed in a later release by a change to the
metal and via layers alone (block specification, section 13). The function,
the ID (0x5743_0002), the ports, the outline, the pins, the power grid, the
clocks, the modes and the constraints are those of release 2.0. The floorplan,
with the pins and the power grid, is built before the islands are placed, so
section 15 holds for release 2.1 as written, except for its figures, which
section 16.3 gives. ``make compact-handoff`` builds release 2.1's views as
section 15.4 describes.

16.1 Spare cells
----------------

The island table, with the place of each island, is in the block
specification (Woodruff-CEM RF Plant Emulator), section 13.1, and the cells of
an island are in its section 13.2. Each of the 33 islands holds 16 spare cells
and 5 tie-low cells, 693 instances in all. The hand-off netlists contain them
as instances of the block that connect to no port. Every spare input is on a
tie net of its island, every spare output is unconnected, and the spare
flip-flops are held in reset, on no scan chain and on no clock tree. The spares
draw leakage current only. The table gives their names.

=============  =============================  =====================
object         name                           example
=============  =============================  =====================
spare cell     ``spare_<island>_<role><n>``   ``spare_c3r1_nand1``
tie cell       ``spare_<island>_tie<n>``      ``spare_c3r1_tie2``
tie net        ``spare_<island>_tie<n>_low``  ``spare_c3r1_tie2_low``
=============  =============================  =====================

A later release of the block may reconnect spares by a metal-only ECO. Such a
release keeps every cell of release 2.1 with its master and place, and its
pins and outline, so a chip that takes it changes only the metal and via masks
over the block.

16.2 What the chip must keep
----------------------------

The spares can serve a later fix only while they stay in the block as
delivered. The chip must:

* keep every spare cell, tie cell and tie net in each netlist of the block that
  it uses, for LVS, timing, test or a flattened chip netlist. A netlist
  clean-up that removes unloaded or constant logic deletes them as dead logic,
  and LVS against the block's GDS then fails.
* leave the spare and tie cells unsized, unmoved and tied as delivered, and
  take their tied inputs and unconnected outputs as intended, not as faults
  to repair.
* leave the spare flip-flops out of the chip's scan chains and clock trees.
* class the faults of the spare cells in its test generation as untestable,
  because their inputs are tied and no output is observed, rather than as
  untested logic of the block.

16.3 Figures beside release 2.0
-------------------------------

The islands add 10,598 um2 of cells, computed from the kit's abstract, which
raises the utilization by 0.5 points over release 2.0 (block specification,
section 13.5). The table gives the figures that chip integration uses, as
sign-off measured them.

==============================================  ====================  ====================
figure                                          release 2.0, run R4   release 2.1, run R5
==============================================  ====================  ====================
utilization after placement, routed             59.7%, 63.7%          60.2%, 64.2%
``clk_core`` insertion, slow / typical / fast   2.129 / 1.367 /       2.172 / 1.394 /
                                                0.946 ns              0.963 ns
``clk_core`` port skew, slow                    0.257 ns              0.291 ns
``clk_fabric`` port skew, slow                  0.046 ns              0.052 ns
clock pin slew, typical                         117 ps                103 ps
setup WNS, functional, slow                     +0.059 ns             +0.053 ns
hold WNS, functional, fast                      +0.060 ns             +0.067 ns
removal of ``rst_core_n`` at the core reset     +0.235 ns             +0.256 ns
synchroniser, capture, fast
worst removal, ``ahb_hresetn``, fast            +0.087 ns             +0.092 ns
power on the workload, typical                  22.4 mW               22.5 mW
==============================================  ====================  ====================

17 Release 2.2
==============

Release 2.2 is release 2.1 with an antenna diffusion beside each SRAM input
and a diode beside each cell input that an SRAM drives (block specification,
section 14). The function, the ID (0x5743_0002), the ports, the outline, the
pins, the power grid, the clocks, the modes, the constraints and the spare
islands are those of release 2.1, so sections 15 and 16 hold for it, except
for the figures that section 17.2 gives. ``make compact-handoff`` builds its
views.

17.1 Diodes and moved ties
--------------------------

The block holds 533 diodes named ``macro_diode_<m>_<p>`` across from the
driven SRAM inputs, and the load diodes ``macro_load_diode_<stage>_<n>``
beside the read-data registers. The 1,411 tie cells of the tied SRAM inputs
keep their names and stand across from their pins. Each diode's only pin is
on a signal net, so the hand-off netlists contain the diodes as instances
with one connected input. A netlist clean-up that removes cells without an
output deletes them, and LVS against the block's GDS then fails, so the chip
must keep them in every netlist of the block that it uses.

17.2 Figures beside release 2.1
-------------------------------

The diodes add 4,468 um2 of cells, 533 at the SRAM inputs and 288 at their
loads, and the moved tie cells add none. The table gives the figures that
chip integration uses, as sign-off measured them.

==============================================  ====================  ====================
figure                                          release 2.1, run R5   release 2.2, run R8
==============================================  ====================  ====================
utilization after placement, routed             60.2%, 64.2%          60.2%, 64.3%
``clk_core`` insertion, slow / typical / fast   2.172 / 1.394 /       2.236 / 1.435 /
                                                0.963 ns              0.994 ns
``clk_core`` port skew, slow                    0.291 ns              0.237 ns
``clk_fabric`` port skew, slow                  0.052 ns              0.037 ns
clock pin slew, typical                         103 ps                95 ps
setup WNS, functional, slow                     +0.053 ns             +0.065 ns
hold WNS, functional, fast                      +0.067 ns             +0.059 ns
removal of ``rst_core_n`` at the core reset     +0.256 ns             +0.248 ns
synchroniser, capture, fast
power on the workload, typical                  22.5 mW               22.5 mW
==============================================  ====================  ====================
