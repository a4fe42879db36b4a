.. ===========================================================================
.. spec.rst : Woodruff-CEM block specification
.. ===========================================================================

=========================================
Woodruff-CEM RF Plant Emulator
=========================================

1 Description
=============

Woodruff-CEM emulates the RF plant of one linac station for a hardware-in-the-loop
test of an LLRF controller: the klystron, the waveguides to eight cavities, the
circulator and directional couplers, and the cavities. The controller under test
sends one complex drive sample per station sample. For every accepted sample the
block returns, for each of the eight cavities, the forward, reflected and probe
signals that the controller's receivers would see.

The block is one flat level, ``woodruff_cem``, on IHP SG13G2. Its core clock
``clk_core`` runs at 115 MHz (8.695 ns) and its host interface, AHB-Lite on
``clk_fabric``, at 50 MHz. A station sample takes 16 core cycles, which gives
7.19 MS/s. The block contains the klystron model and two cavity pipelines
(``PIPELINES`` = 2), each serving four cavities. It uses seven SRAMs.

The port list and the register map are given in the interface specification
(Woodruff-CEM Interface Specification). This document is the plan of record for
the datapath, the timing of a sample, the update handshake, the resets, the
clocking and the floorplan.

2 Number Formats
================

Every signal and coefficient is a signed 16-bit two's complement fraction
(Q1.15, range -1 to 1 - 2^-15). A complex value is a pair of such numbers. In
a 32-bit word the real part is in bits 31:16 and the imaginary part in bits
15:0.

A complex product X*Y is formed at full precision, with real part
X.re*Y.re - X.im*Y.im and imaginary part X.re*Y.im + X.im*Y.re. Sums of such
products, and of 16-bit values shifted left by 15, are exact. A result is
brought back to 16 bits by the quantiser Q, applied to the real and imaginary
parts separately:

.. code-block:: text

   Q(x) = saturate((x + 2^14) >> 15)      arithmetic shift, round half up
   saturate(y) = min(max(y, -32768), 32767)

Every result below passes through Q exactly once. No intermediate value is
rounded or saturated.

3 Station Sample and Datapath
=============================

3.1 Sample acceptance
---------------------

``drive_i``, ``drive_q`` and ``drive_valid`` are registered at the port on every
rising edge of ``clk_core``. In this document cycle 0 of a sample is the cycle
after the edge that registered its ``drive_valid``. A registered
``drive_valid`` is accepted when all of the following hold:

* the core is out of reset and not frozen, and it has not seen an update request;
* either a multiple of 16 cycles (16 or 32) has passed since the last accepted
  sample, or no sample is in flight.

A sample is in flight from its cycle 0 to its cycle 42, in which its last
output is registered. Every other ``drive_valid`` is dropped and counted in the
drop count. A drive dropped while a sample is in flight, and not a multiple of 16
cycles after the last accepted sample, also sets the sticky overrun flag. A
controller that skips one sample therefore loses only that sample, because its
next drive, 32 cycles after the last accepted one, is accepted. Drives during a
core reset are not counted. Drives registered on the first two ``clk_core`` edges
after ``rst_core_n`` rises are still in the core reset and are not counted.

The rule keeps the multiplier issue table of section 3.6 free of conflicts.
Passes start a multiple of 16 cycles apart or on an idle pipeline, and the units
issue at offsets 2, 5, 8 and 11 of each four-cycle slot. Two products of passes
16j cycles apart (j of 1 or 2) could only meet if 4c = 16j + 4c' for local
cavities c and c' of 0 to 3, which no j of 1 or more allows.

Each accepted sample n increments two core registers:

* the sample number ``n`` (8 bits, wrapping), which addresses the waveguide
  history;
* the step count ``m`` (8 bits, saturating at 255), the number of samples
  accepted since the last clear. The first sample after a clear has m = 1.

The pass of sample n carries its own n and m down the pipeline, because the next
sample can be accepted before the pass ends.

3.2 Klystron model
------------------

The klystron output K[n] is the drive times a complex gain taken from the
512-entry klystron table:

.. code-block:: text

   power  = drive.re^2 + drive.im^2                 unsigned, at most 2^31
   index  = min(power >> 22, 511)
   G      = table[index]
   K[n]   = Q(drive * G)

A drive of +32767 on one axis gives index 255, and one of -32768 gives 256. Full
scale on both axes saturates the index at 511. The klystron pipeline is listed
below. Its registers are clock gated and load only when a sample is in its stage.

.. code-block:: text

   cycle 0   drive registered at the port
   cycle 0-1 squares, two-stage multiplies
   cycle 2   power sum and table index
   cycle 3   table address register; SRAM samples at the end of the cycle
   cycle 5   gain in the capture register at the SRAM pins
   cycle 5-6 complex multiply, two stages
   cycle 7   sum, round and saturate
   cycle 8   K[n] register
   cycle 9   K[n] copy next to each waveguide SRAM; written at the end of cycle 9

3.3 Cavity equations
--------------------

Each cavity c (0 to 7) has a delay d (1 to 255 samples), a round trip r (1 to
32 samples) and eight complex coefficients: tap weight W, circulator leakage L,
state decay A, input coupling B, output coupling C, probe coupling P and the two
coupler directivities D_rf and D_fr. Its state s is a complex register. For the
step of sample n, with step count m, the cavity computes in this order:

.. code-block:: text

   K_tap  = 0 if d > m, else K[n + 1 - d]
   v_old  = 0 if r >= m, else v_r[n - r]
   v_f    = Q(W * K_tap + L * v_old)
   s      = Q(A * s + B * v_f)
   v_r    = Q(C * s - 2^15 * v_f)
   probe  = Q(P * s)
   fwd    = Q(D_rf * v_r + 2^15 * v_f)
   refl   = Q(D_fr * v_f + 2^15 * v_r)

The reflected wave and the probe use the updated state, so every output of step
n carries K[n + 1 - d]. With d = 1 the step uses K[n], the klystron output of its
own drive. The outputs ``fwd``, ``refl`` and ``probe`` are the measured forward,
measured reflected and probe signals on the east ports. v_r[n] is stored in the
circulator history.

The two masks make the block start from rest after a clear without sweeping the
SRAMs. After a clear, step m has written the waveguide entries of its own and the
m - 1 earlier samples, so an entry d - 1 samples back exists only when d <= m.
The circulator entry r steps back was written by step m - r, which exists only
when r < m.

3.4 Histories
-------------

The waveguide history of each pipeline is a 256 x 32 two-port SRAM. Port A writes
K[n] at address n mod 256 at the end of cycle 9 of sample n. Port B reads each
cavity's tap at address (n + 1 - d) mod 256. Every tap read of step n comes after
the write of K[n], and because d is 1 to 255, no tap read meets the write of a
later sample on the same address.

The circulator history of each pipeline is a 256 x 32 two-port SRAM with 32
entries per cavity, at address {0, c mod 4, n mod 32} (bit 7 unused and zero).
Port B reads v_r[n - r] at offset 0 of the cavity's slot, and port A writes v_r[n]
at the end of offset 11 (section 3.6). With r = 1 the next step reads that entry
at offset 16, so the loop from read to write takes 11 cycles of the 15 allowed.
With r = 32 the read at offset 0 returns the entry written 32 steps earlier,
before the same step overwrites it.

Neither SRAM is reset. The masks of section 3.3 hide unwritten entries.

3.5 Coefficient store
---------------------

Each pipeline has a 64 x 64 single-port SRAM with 16 words for each of its four
cavities. Cavity c of pipeline p (global index 4p + c) uses words 16c to 16c + 3,
ordered by first use. Words 16c + 4 to 16c + 15 are stored and can be read and
written by the host, but the datapath does not read them. The table lists the
used words.

========  ================  ================
word      bits 63:32        bits 31:0
========  ================  ================
16c + 0   W                 L
16c + 1   A                 B
16c + 2   C                 P
16c + 3   D_rf              D_fr
========  ================  ================

Within each 32-bit half, bits 31:16 hold the real part and bits 15:0 the
imaginary part.

3.6 Pipeline schedule
---------------------

Each pipeline serves its four cavities in slots of four cycles. The pass of the
sample accepted in cycle 0 starts in cycle 16. The slot of local cavity c starts
in cycle 16 + 4c, and its offset k is cycle 16 + 4c + k. A pipeline has eight
16 x 16 multipliers in two complex multiply units, CMU0 and CMU1. A complex unit
accepts one complex product per cycle: its four real products take two cycles,
and the complex sum is registered at the end of the second. A combine stage in
the following cycle adds the products and shifted terms, applies Q, and
registers the result.

The issue table gives every action of one cavity by offset. A product issues in
the cycle in which its operands are selected into the multipliers.

======  =======  ============================================================
offset  mod 4    action
======  =======  ============================================================
0       0        tap, circulator and coefficient word 0 read addresses registered
2       2        CMU0 issues W * K_tap, CMU1 issues L * v_old
3       3        coefficient word 1 address registered
4       0        combine v_f
5       1        CMU0 issues B * v_f, CMU1 issues A * s
6       2        coefficient word 2 address registered
7       3        combine s, written to the cavity's state register
8       0        CMU0 issues C * s, CMU1 issues P * s
9       1        coefficient word 3 address registered
10      2        combine v_r and probe
11      3        CMU0 issues D_rf * v_r, CMU1 issues D_fr * v_f; v_r written to
                 the circulator history
13      1        combine fwd and refl
14      2        output registers loaded; visible from offset 15
======  =======  ============================================================

Each unit issues at offsets 2, 5, 8 and 11, whose residues modulo 4 are all
different. The four cavities' slots are four cycles apart, so in steady state
each multiplier works in every cycle and no two products meet. The same holds for
the coefficient reads (residues 0, 3, 2, 1), one per cycle on the single port, and
for the combine stage. A pass that starts on an idle pipeline meets nothing. Each
coefficient word and each SRAM read arrives in its capture register exactly in the
cycle of its use, so no coefficient is held.

v_f is held from offset 5 to 13, v_r from 11 to 13 and the probe from 11 to 14
in registers that shift every four cycles. The state of each cavity is its own
clock-gated register, read at offset 5 and written at the end of offset 7.

3.7 Outputs and latency
-----------------------

Each pipeline has its own east port group (section 2 of the interface
specification). The output registers of local cavity c load at the end of offset
14 and hold until the next load, except that a core reset sets the cavity output
to 4p. The valid output is high for exactly one cycle, cycle 31 + 4c of the
sample, and the cavity output carries the global index 4p + c. Every cavity is
output exactly once per accepted sample, and nothing is output for a dropped
sample.

Latency is counted in rising edges of ``clk_core`` from the edge that registers an
accepted ``drive_valid`` to the first edge at which a port observer can register
cavity 7's outputs. It is 44 cycles for every cavity 7 output, whatever the
coefficients and the spacing of later samples, against the limit of 56. Cavity 3
has the same latency on pipeline 0. Two samples accepted 16 cycles apart give
outputs 16 cycles apart, so the sustained throughput is one sample every 16
cycles.

3.8 Planned size
----------------

The plan estimated 4,000 cells for the klystron model, 13,000 for each pipeline
and 3,000 for control and the host interface, 33,000 in all. The first full
synthesis (run P1 in the run records, the flow's flat synthesis at the slow
corner) gave 46,659 logic cells, including 3,651 flip-flops and 28 clock gates,
besides 48,337 synthesis buffers that the floorplan stage removes. After
placement and repair (run P2) the block has 54,687 standard cells, ties and
repair buffers included. The planned size is therefore corrected to about 47,000
logic cells. The sign-off limits set the planned size at 66,000 cells, twice the
requirements' estimate, and allow a synthesized netlist of 1.5 times that; the
94,996 cells of run P1 with synthesis buffers are within it by 4%. The growth
over the requirements' estimate of 33,000 is reported to the block owner.

A synthesis of the same RTL with the hierarchy kept (run H1) gives the shares of
the units. It does not optimise across unit boundaries, so its total (69,742) is
larger than the flat count, and the last column scales the shares to the flat
total.

=======================  ========  ==========  ===========  ================
unit                     planned   hierarchy   share        scaled to flat
=======================  ========  ==========  ===========  ================
klystron model           4,000     9,055       13.0%        6,060
pipeline 0               13,000    29,760      42.7%        19,910
pipeline 1               13,000    29,760      42.7%        19,910
control and host         3,000     1,167       1.7%         780
total                    33,000    69,742      100%         46,659
=======================  ========  ==========  ===========  ================

The pipelines are larger than planned because every 16 x 16 product is reduced to
two rows in its first stage, which the stage budget of section 9 requires. The
klystron model is larger for the same reason. No logic was added or removed to
meet the estimate.

4 Update Handshake
==================

4.1 Protocol
------------

Tables, coefficients, delays and round trips change only while the block is
frozen, so every coefficient change takes effect at a sample boundary. The update
follows the context-switch protocol of the thesis "Reconfiguración dinámica de
sistemas modulares multi-procesador en dispositivos SoPC" (section 9.1.2, the
handshake between the master and slave Tornado interfaces, and section 10.1.2, its
timing parameters). The table maps the signals.

===================  ==================  ==========================================
thesis               Woodruff-CEM        meaning
===================  ==================  ==========================================
STB_RECONF           CTRL.UPDATE_REQ     the host requests a change of context
PCR and SPR          CTRL.CLEAR_STATE    the state is cleared, not kept, on release
RECONF_ACK           STATUS.FROZEN       the block accepts the change and is frozen
===================  ==================  ==========================================

The sequence maps onto the thesis's four steps:

1. The host writes CTRL with UPDATE_REQ = 1 and CLEAR_STATE at the value it
   wants, in one write.
2. The core sees the request, accepts no new sample, lets every pass in flight
   finish, and sets FROZEN. It sets FROZEN at the end of the first cycle in which
   it has seen the request and no sample is in flight, which is cycle 43 of the
   last accepted sample when one is still in flight. Until then it is refusing the
   request, as the thesis's slave may (the retry time Tpr_ret).
3. The host rewrites the table, coefficients, delays and round trips (the
   application time Tpr_app). The request cannot be withdrawn in the meantime.
4. The host writes CTRL with UPDATE_REQ = 0. When the core sees the request low,
   it samples the synchronised CLEAR_STATE. If it is 1, the core clears every
   cavity state and the step count m in that cycle. FROZEN falls one core cycle
   later, as RECONF_ACK falls one cycle after STB_RECONF in the thesis. The next
   accepted ``drive_valid`` starts from the kept or cleared state.

The release write leaves CLEAR_STATE unchanged, so the value written with the
request, or set by a reset, decides the release. Because the clear is done at
release and not at the next sample, a second update requested before the next
sample cannot lose it. The host interface enforces the order of the steps from
its own CTRL and its synchronised copy of FROZEN. The rules are in the interface
specification.

4.2 Power-up
------------

UPDATE_REQ and CLEAR_STATE reset to 1, and the core's copy of the request resets
to 1. After power-up the block is therefore frozen and acknowledging, and its
first release clears the state and the step count, so it starts from rest with
d = 1 and r = 1 unless the host wrote other values.

5 Resets
========

5.1 Fabric reset
----------------

``ahb_hresetn`` follows AHB-Lite. It is asserted asynchronously and deasserted
synchronously to ``clk_fabric`` by the system, so the fabric logic uses it
directly, and its recovery and removal are timed from its input delay. The first
transfer after it is served.

A fabric reset alone resets the AHB-Lite slave, the crossing's fabric side and
CTRL, which sets UPDATE_REQ and CLEAR_STATE. A running core sees the request,
finishes its passes in flight and freezes. It keeps its tables, coefficients,
delays and states, and waits for a release, which then clears the states because
CLEAR_STATE is 1.

5.2 Core reset
--------------

``rst_core_n`` is asserted asynchronously and synchronised to ``clk_core`` inside
the block (two stages). A core reset alone clears the cavity states, the step
count, the sample number, the delays and round trips (to d = 1 and r = 1), the
sequencer, the drop count, the overrun flag, the valid outputs and the cavity
outputs (``emuP_cavity`` to 4P). The core's copy of the update request resets to
1 and FROZEN to 1, so the core comes out of reset frozen and acknowledging. The
fabric sees the core in reset through a synchroniser, reports it in STATUS, and
sets UPDATE_REQ and CLEAR_STATE, so the core waits for a release and then starts
from rest. A host access that a core reset cuts off ends with ERROR, and
core-domain accesses get ERROR while the core is in reset. A core reset keeps the
klystron table and coefficients. After one that cut off a host write, the SRAM
that the cut write addressed is not defined, and every other SRAM is kept.

5.3 Minimum lengths
-------------------

Both clocks may run slower than rated, and may stop while no reset is asserted.
Each reset must be held for at least 5 ``clk_fabric`` cycles and 8 ``clk_core``
cycles, which is 100 ns at the rated clocks. The table derives the bound.

===========================================================  ======================
what the reset must clear                                    time
===========================================================  ======================
core reset: the fabric synchroniser sees the core in reset   3 fabric cycles, 60 ns
core reset: UPDATE_REQ is set before the core leaves reset   1 fabric cycle, 20 ns
fabric reset: the core sees the crossing request low and     8 core cycles, 70 ns
drops its acknowledge before the fabric's synchroniser
leaves reset
===========================================================  ======================

The first two rows add up to 4 fabric cycles, which is rounded up to 5. A core
that has seen the request rise runs its access for four cycles and raises its
acknowledge before it can drop it. If the fabric reset drops the request just
after the core saw it rise, the acknowledge rises 5 core cycles later and falls 6
core cycles after the drop. It falls 7 core cycles after a drop just before the
synchroniser's second stage rises, and at most 8 when the first stage resolves
late. The block behaves as described for any reset of at least the stated
length, alone or together with the other reset, in any cycle of a crossing
transfer.

6 Host Crossing
===============

Host accesses to core-domain resources cross by a four-phase handshake. The
fabric side loads holding registers (word address, write data and direction;
no reset) and then raises a level request. Every access is a full 32-bit word,
and the half of a 64-bit coefficient word is selected by address bit 2. The core synchronises the
request in two stages and performs exactly one SRAM or register access for each
rising request, then raises its acknowledge, which the fabric synchronises back.
``ahb_hreadyout`` stays low meanwhile. The fabric lowers the request when it sees
the acknowledge, and raises a new request only when the returned acknowledge is
low. Read data is held in a core register that does not change while the
acknowledge is high.

After a core reset the core ignores a request that is already high until it has
seen the request low, so a request from before the reset is never carried out.
The fabric drops its request and ends the access with ERROR as soon as it sees
the core in reset.

Status crosses as levels through two-stage synchronisers: FROZEN, the core's
running state and the overrun flag from core to fabric, UPDATE_REQ and
CLEAR_STATE from fabric to core. The drop count is read through the handshake.

7 Clocks, Scan and Clock Gating
===============================

``clk_core`` and ``clk_fabric`` are asynchronous. Every crossing is bounded in the
constraints with a maximum delay that ignores clock latency and has no hold
check. No clock groups are used. Each domain has its own reset handling. The core
reset synchroniser is bypassed when ``test_mode`` is 1, so scan controls the reset
from the port.

Every register is on one of 8 scan chains, 7 in the core domain and 1 in the
fabric domain. No chain mixes domains, and none ends on a synchroniser's first
stage. Scan flops are swapped in at the floorplan and stitched by location after
global placement. Each chain ends on a register with reset, chosen when the
chains are stitched, so every ``scan_out`` is 0 after reset in functional mode
and follows that register afterwards. Gating ``scan_out`` with ``scan_en`` would
give the same after reset, but it adds a cell to every shift path into a port,
while the choice of end register adds nothing. In shift mode both clocks run at 40 ns (25 MHz), with
``scan_en`` = 1 and ``test_mode`` = 1.

Clock gates are ``sg13g2_slgcp_1`` cells behind a wrapper, with ``scan_en`` on the
test enable (SCE). They gate:

* each cavity's state register, enabled at its write and at a clear;
* each klystron stage, enabled when a sample is in it;
* each pipeline's datapath registers, enabled while a pass is in it, so a frozen
  pipeline does not toggle;
* the host holding registers, enabled when an access is loaded.

8 Floorplan
===========

8.1 Outline
-----------

The core is 1,908 x 1,273.86 um (2,430,525 um2), 1.5:1 with the long side west to
east, sized for 52% utilization. Utilization is standard-cell area after scan and
global placement, without fill and decap, plus macro area, over core area. The
plan's trial outline of 1,840 x 1,228 um rested on an estimate of 610,000 um2 of
standard cells. The first placement on that outline (run P1 in the run records)
measured 694,946 um2, which gave 55.8%, so the outline was recomputed from the
measured area.

=================================================  =====  ============
item                                               count  area (um2)
=================================================  =====  ============
RM_IHPSG13_1P_512x32_c2_bm_bist, 416.64 x 191.34   1      79,720
RM_IHPSG13_2P_256x32_c2_bm_bist, 702.83 x 136.97   4      385,066
RM_IHPSG13_1P_64x64_c2_bm_bist, 784.48 x 64.36     2      100,978
standard cells after scan and global placement            694,946
total                                                     1,260,710
core at 52%                                               2,424,442
=================================================  =====  ============

At 1.5:1 the core is sqrt(2,424,442 / 1.5) = 1,271 um high and 1,907 um wide,
rounded up to 1,908 um and to 337 rows of 3.78 um (1,273.86 um). With a 10 um
margin on each side, rounded to the site grid, the die is 1,928.16 x 1,296.54 um
(2,499,937 um2). The ratio of 1.5:1 applies to the core, and the die is 1.49:1.
Utilization must stay within 3 points of 52%. This outline is fixed at RTL
freeze.

8.2 Macro placement
-------------------

The floor follows the data flow from the drive on the west to the east bus.
Places are core x coordinates in um. The west SRAMs stand 60 um from the west
edge and the circulators 60 um from the east edge. Every
macro keeps its long side west to east (R0 or MX), so none walls off that flow and
signals may cross the macros on Metal5. The SRAM signal pins are on one long edge,
which faces the logic that uses it.

======================================  =====================================  ======
macro                                   place                                  orient
======================================  =====================================  ======
pipeline 0 waveguide                    north edge, x 60 to 763                R0
pipeline 0 circulator                   north edge, x 1,145 to 1,848           R0
pipeline 1 waveguide                    south edge, x 60 to 763                MX
pipeline 1 circulator                   south edge, x 1,145 to 1,848           MX
pipeline 0 coefficients                 above the centre line, x 794 to 1,578  MX
pipeline 1 coefficients                 below the centre line, x 794 to 1,578  R0
klystron table                          above the centre line, x 60 to 477     R0
======================================  =====================================  ======

The two coefficient SRAMs stand back to back with 10 um between their pinless
edges under a hard placement blockage, and have a 40 um halo on their other
edges. Every other macro has a 40 um halo on all edges. Each
pipeline's datapath lies in its own band between its coefficient SRAM and its edge
SRAMs, with the cavity loop beside the circulator's pins. The klystron output is
registered once per pipeline next to each waveguide SRAM, because it fans out
about 500 um north and south.

8.3 Pins
--------

Pin places are in core coordinates. North pins are on Metal4, and east and
west pins on Metal3, at least 2 um apart. The drive pins are on the west edge
from 140 um to 10 um below the centre line, beside the
klystron logic. ``emu0_*`` pins are on the east edge in the north half and
``emu1_*`` in the south half, clear of the corner macros. The AHB-Lite, clock,
reset, scan and ``test_mode`` pins are on the north edge in the gap between the
pipeline 0 waveguide and circulator (x 763 to 1,145).

8.4 Power grid
--------------

The grid has Metal1 rails, Metal5 straps that cross the SRAMs' Metal4 supply pins,
and TopMetal1 straps that are the block's supply pins. TopMetal2 is left to the
chip. Signals are routed on Metal2 to Metal5. The static drop limit is 3% on each
rail, analysed with the supply fed where the chip's TopMetal2 straps cross the
TopMetal1 pins. For that analysis the TopMetal2 straps are taken west to east,
every 75.6 um for each supply and the two supplies half a pitch apart, which
gives 439 VDD and 442 VSS feed points. The chip's grid must feed the block at
least this densely.

9 Timing Budget
===============

Synthesis, placement and repair run at the slow corner (1.08 V, 125 C) with scan
flops and clock gates in place. Every register-to-register stage is planned at
5.5 ns of logic or less, derived as follows.

=====================================  ==========
item                                   ns
=====================================  ==========
clock period                           8.695
setup uncertainty                      -0.260
placement setup margin (10%)           -0.870
5% derate on the path                  -0.435
scan flop setup                        -0.460
clock to output and wires              -1.170
logic                                  5.500
=====================================  ==========

A 16 x 16 multiply takes about 6.8 ns and is split over two stages. The first
stage selects the operands and reduces the partial products to two rows, and the
second adds the rows of the complex sum. A split into two 16 x 8 products does
not fit, because the final adder of a 16 x 8 product is nearly as slow as that of
the full product. SRAM read
data leaves the macros late at the slow corner (2P 256x32 about 5.3 ns, 64x64
5.2 ns, 512x32 6.4 ns after the clock), so every read port is captured by a
register at its pins with no logic between. SRAM inputs come from a register
through at most one 2:1 select. Every port has a register.

The stage setup margins apply to each clock's own period in functional mode. They
are written into the flow's repair steps and must be met in the signed-off run.

=============  ===============  ===============
clock          after placement  after clock tree
=============  ===============  ===============
clk_core       0.870 ns         0.435 ns
clk_fabric     2.000 ns         1.000 ns
=============  ===============  ===============

The flow estimates wires with a resistance and capacitance per layer and a
resistance per via that were fitted by least squares on 57,393 nets of the
routed layout of run S2, every net whose pins were the same at global routing.
Extracted capacitance (the kit's extraction rules, nominal corner) was fitted
against the global-route estimate's length per layer, each net weighted by its
driver's strength squared so that the fit follows stage delay, and extracted
resistance against that length and the estimate's via count (R² of 0.955 and
0.962). The values describe the kit's wires, not this block, and the fit is
repeated by ``make rc-fit``. Every repair step of the flow times the slow
corner with each wire capacitance raised by 12% and the fast corner with it
lowered by 12%, as the kit's maximum and minimum extraction read at sign-off. Slew and load are repaired to 60% and
30% inside their Liberty limits, which keeps weak cells off long wires, where
delay grows fastest with the wire. After global routing, setup is repaired
again to 150 ps on ``clk_core`` and 500 ps on ``clk_fabric``, because the routed
estimate of a path's data-path delay, from its launching clock pin to its
endpoint, reads about 2% from extraction on average and under 9% at worst
(Woodruff-CEM Integration Notes, section 12.4).

Hold is repaired at the fast corner with 50 ps of uncertainty and a margin of
80 ps. No multicycle path is used.

The last violations are repaired on the routed layout in three ECO rounds. Each
round times the layout with the parasitics that sign-off extracts from it, at the
slow, typical and fast corners. The first two repair slew and load to 20% and 25%
inside their limits, setup to 50 ps and hold to 60 ps, and clock pins whose slew
exceeds 170 ps at the slow corner (about 138 ps at the typical corner) get a
buffer beside them. The third only resizes cells for setup and repairs hold,
because a buffer's new nets are timed without wires until the next extraction.
Only new and resized cells move, and only their nets are routed again.

10 Release 1.1: Saturation Status
=================================

Release 1.1 adds a sticky status flag that tells the host that the emulated
plant has left its linear range, because a controller tested against a clipped
plant sees a response that the model does not predict. The change is made as an
engineering change order (ECO 1) on the routed layout of release 1.0, which
stays as it is.

10.1 Function
-------------

The table lists what release 1.1 changes at the host interface. Everything else
is as in release 1.0.

=================  ===============  ==========================================
item               release 1.0      release 1.1
=================  ===============  ==========================================
ID (0x0000)        0x5743_0001      0x5743_0002
STATUS bit 3       reads 0          SATURATED, sticky
=================  ===============  ==========================================

SATURATED is set when Q saturates on a result that the datapath keeps, in a pass
of an accepted sample. The kept results and the registers that keep them are
listed below. Each saturation counts only in the cycle in which its register
loads the result, so a result that no register keeps never sets the flag: idle
cycles, the combine slots whose result is not used, cycles while frozen and a
clipped value that stays in a gated stage.

=================  ==========================  =================================
result             where it is formed          kept by
=================  ==========================  =================================
K                  klystron, cycle 7           K register, at each accepted
                                               sample
v_f                combine, offset 4           v_f hold register, offset 5
s                  combine, offset 7           the cavity's state register
v_r                combine, offset 10          v_r hold register and the
                                               circulator history, offset 11
probe              combine, offset 10          probe hold register, offset 11
fwd, refl          combine, offset 13          output registers, offset 14
=================  ==========================  =================================

Both halves (real and imaginary) of each result count. A state register loaded
with 0 by a clear does not keep a result.

SATURATED is cleared by a DROPS write, exactly as OVERRUN is, and by a core
reset. A DROPS write and a saturation in the same core cycle leave the flag
cleared, as the drop count loses a drop in that case. A fabric reset leaves the
core's flag as it is.

10.2 Bound
----------

The overflow of each combine unit and of the klystron's two quantisers is
registered beside the result, and the saturation event is formed one cycle later
on the ungated core clock. The core's flag is therefore set at the second rising
``clk_core`` edge after the edge that registers the clipped result. For the
forward and reflected outputs that is the first edge after the one at which
``emuP_valid`` rises for the cavity. Every other kept result of a cavity is
registered earlier in the same pass, and a clipped K is registered before any
cavity uses it.

The flag crosses to the fabric through a two-stage synchroniser, like OVERRUN.
The first stage captures it at the first or, if that edge comes too close, the
second rising ``clk_fabric`` edge after the core's flag is set. A STATUS read
whose address phase is registered on the fourth rising ``clk_fabric`` edge after
the flag is set, or on any later edge, returns SATURATED = 1. From the
saturating cavity's output this is 1 core cycle plus 4 fabric cycles, 8.7 ns +
80 ns, at the latest. A read registered on the third edge or earlier may return 0
or 1. Where the first stage captures the flag at the first edge, as in a
simulation without delays, the read on the third edge returns 1.

A DROPS write clears the flag at the core edge at which it clears the drop
count, and a core reset clears it when the reset is asserted.

10.3 Reset window
-----------------

The core keeps its flags through a fabric reset. A STATUS read whose address
phase is registered on the first or the second rising ``clk_fabric`` edge after
``ahb_hresetn`` rises returns FROZEN = 0, CORE_RESET = 0, OVERRUN = 0 and
SATURATED = 0, because the status synchronisers restart as for a running core with
no flag set. Reads from the third edge on follow the core.
Release 1.0 behaves the same way.

10.4 Implementation
-------------------

The ECO adds, in each pipeline, one overflow register beside each of the four
combine units' result registers, on the same gated datapath clock, and one
saturation event register on ``clk_core``. Each overflow term of the event is
qualified by the delayed load strobe of the register that keeps the result. The
klystron gets two overflow registers beside K and an event register qualified by
the delayed load of K. The host's core side keeps the sticky flag beside the
overrun flag, with the same clear, and the fabric side reads it through its own
two-stage synchroniser.

The estimate of the change is 100 cells: about 20 registers, a tie cell for
each register without reset, about 40 gates and up to 30 buffers from repair.
The ECO's sign-off allows twice that.

10.5 Layout change
------------------

The RTL and scripts of release 1.0 are unchanged, so the build of release 1.0
can be repeated. The RTL change is a patch that is applied to a copy of the
sources and synthesised with the released settings, for the equivalence proof.
The layout change is a script on the released routed layout:

1. The new cells are created and connected as edits to the released netlist.
   Every released cell is fixed and kept from resizing.
2. The new cells are placed in free sites beside their logic.
3. The new registers are scan registers, stitched into a chain of their own
   clock domain. No chain ends on a synchroniser's first stage or on a
   register without reset, and the chain count stays 8.
4. Each new clock pin joins a leaf net of its own clock that has room below the
   fanout and clock slew limits.
5. The changed nets are routed incrementally. The released full ECO round then
   repairs slew, load, setup and hold on the parasitics that sign-off extracts
   from the routed edits. Because it adds no cell ahead of timing repair there,
   every net still has wires, and timing repair switches the round to routed
   parasitics. Its second slew and load repair keeps trees from the placement,
   since trees from global routes, which the round does not load, stop it with
   RSZ-0074. Release 1.0's rounds are unchanged.

Release 1.1 is signed off with its own configuration, which holds the same
limits as the block and checks that no released cell has moved, and that the
pins, their order and the outline are unchanged.

11 Release 1.2: Scan Capture Timing
===================================

Release 1.2 keeps the function, the ID and the layout of release 1.1. It adds
a scan capture mode to the constraints and signs it off, and it gives chip
integration timing models of every mode.

11.1 Capture mode
-----------------

Stuck-at test loads the chains in shift mode, then applies one or more capture
cycles, in which every register loads its functional input, and shifts the
result out. The table gives the pin settings and constraints of the three modes.

================================  ==================  ==================  ====================
item                              functional          shift               capture
================================  ==================  ==================  ====================
``scan_en``                       0                   1                   0
``test_mode``                     0                   1                   1
``clk_core``                      8.695 ns            40 ns               40 ns
``clk_fabric``                    20 ns               40 ns               40 ns
``rst_core_n``                    asynchronous,       held at 1           from the tester on
                                  synchronised                            ``clk_core``, bypass
``ahb_hresetn``                   AHB-Lite input      held at 1           AHB-Lite input
clock gates                       functional enable   open (``scan_en``)  functional enable
================================  ==================  ==================  ====================

The clock uncertainty is 0.26 ns on ``clk_core`` and 0.6 ns on ``clk_fabric``
for setup, and 0.05 ns for hold, in every mode.

With ``test_mode`` at 1 the core reset synchroniser is bypassed, so
``rst_core_n`` drives the asynchronous resets of the core registers straight
from the pin. Between shifts the tester may pulse ``rst_core_n`` to test the core
reset and ``ahb_hresetn`` to test the fabric reset. Each is asserted
asynchronously and released synchronously to the clock of its own domain, so
its release is timed as recovery and removal. ``rst_core_n`` has the budget of the other test
controls, 25% of the capture period (10 ns), against ``clk_core``.
``test_mode`` does not change the path of ``ahb_hresetn``, which keeps its
AHB-Lite budget of 9.0 ns against ``clk_fabric``. The drive, emulated-signal and
AHB-Lite budgets keep their functional values in ns, and the scan budgets are
25% of the period.

The constraints assume that the test program pulses only one of the two clocks
in a capture cycle. A path from one clock domain to the other is then never
launched and captured by pulses of the same capture cycle, so the crossings
keep their functional bound (8.695 ns, no hold check), as in the other modes. A
program that pulses both clocks in one capture cycle must treat the values
captured across the domains as unknown.

The shift-mode constraints leave ``scan_en`` and ``test_mode`` free, so that a
change of either pin between test cycles is timed at the 40 ns period from its
10 ns scan budget. ``test_mode`` reaches ``clk_core`` registers only and is
timed against ``clk_core``. ``scan_en`` has its budget against both clocks, and
a maximum delay of 40 ns from the pin replaces its setup check, because its
delay against one clock would otherwise be held to the crossing bound at the
registers of the other.

Recovery and removal of both resets, and the clock-gating checks with
``test_mode`` at 1, are timed at the slow, typical and fast corners. The
capture mode runs at the shift clock. No at-speed capture mode is part of
this release.

11.2 Timing models
------------------

The block is handed off with a Liberty timing model for each mode at the slow,
typical and fast corners, generated from the signed-off layout and its
extracted parasitics, and a standalone constraint file for each mode and
corner. Each model states whether the 5% early and late derates of the
constraints are inside its arcs, and what the chip must add.

12 Release 2.0: Compact Derivative
==================================

Release 2.0 is a derivative of release 1.2 for the next chip of the instrument
line, which has less room for the emulator. It keeps the function, the ID
(0x5743_0002), the pins, the clocks, the modes (functional, shift and capture)
and the constraint files of release 1.2, and it is laid out anew on a smaller
outline. The interface does not change, and the interface specification
(Woodruff-CEM Interface Specification) applies to release 2.0 unchanged.
Release 1.2 stays as released and is still built.

Release 2.0 is built from the RTL of release 1.0 with the patch series of ECO 1
applied to a copy, and synthesised with the released settings. Its netlist is
therefore the one that ECO 1 resynthesises (section 10.5). Releases 1.0 to 1.2
share one layout, which is called release 1.x below.

12.1 Outline
------------

The outline is sized by the sum of section 8.1, for 60% utilization. The
standard-cell area is the 694,946 um2 of release 1.0 (section 8.1) plus the cells
added by ECO 1. The table gives the sum.

=====================================================  ============
item                                                   area (um2)
=====================================================  ============
SRAMs (section 8.1)                                    565,764
standard cells after scan and global placement, about  696,500
total                                                  1,262,300
core at 60%                                            2,103,800
=====================================================  ============

At 1.5:1 the core is sqrt(2,103,800 / 1.5) = 1,184.3 um high, rounded up to 314
rows of 3.78 um (1,186.92 um). The width is 1.5 times that height, which is
3,709 sites of 0.48 um (1,780.32 um). The core is therefore 1,780.32 x 1,186.92
um (2,113,097 um2). With the margins of release 1.0 on each side, 21 sites
(10.08 um) and 3 rows (11.34 um), the die is 1,800.48 x 1,209.60 um
(2,177,861 um2), 13% below the 2,499,937 um2 of release 1.x.

The sign-off limits hold the die area between 2,175,000 and 2,180,000 um2. One
more row, with the width kept at 1.5:1 (3,721 sites), would give a die of
2,191,655 um2, above that ceiling. The outline is therefore fixed now, before
the first placement, because the RTL is already frozen and a new derivation from
a slightly larger measurement would add that row.

Utilization is measured as section 8.1 defines it and must stay within 57% to
63%. On a core of 2,113,097 um2 with 565,764 um2 of SRAMs, that band holds
638,700 to 765,500 um2 of standard cells, and the estimate of 696,500 um2 gives
59.7%. The first placement of release 2.0 (run K1 in the run records) measured
694,124 um2 of standard cells after scan and global placement, which gives 59.6%.

12.2 Macro placement
--------------------

The arrangement of section 8.2 is kept, because it follows the data flow. The
waveguide SRAMs and the klystron table stand 60 um from the west edge, as on
release 1.x, and the circulators 60 um from the east edge. Places are core x
coordinates in um, and the orientations are those of section 8.2.

======================================  =======================================  ======
macro                                   place                                    orient
======================================  =======================================  ======
pipeline 0 waveguide                    north edge, x 60 to 762.83               R0
pipeline 0 circulator                   north edge, x 1,017.49 to 1,720.32       R0
pipeline 1 waveguide                    south edge, x 60 to 762.83               MX
pipeline 1 circulator                   south edge, x 1,017.49 to 1,720.32       MX
pipeline 0 coefficients                 above the centre line, x 736.5 to        MX
                                        1,520.98
pipeline 1 coefficients                 below the centre line, x 736.5 to        R0
                                        1,520.98
klystron table                          above the centre line, x 60 to 476.64    R0
======================================  =======================================  ======

The north gap between the waveguide and the circulator runs from x 762.83 to
1,017.49. At 254.66 um it is narrower than the 382 um of release 1.x, and it
holds the north pins (section 12.4).

The coefficient pair stands back to back on the centre line, 10 um apart under
a hard placement blockage as in section 8.2. Its place is derived along the
centre line. The west margin, the klystron table and its halo end at x 516.64.
The pair and its two side halos take 864.48 um, which leaves 399.2 um of the
width, against 526.88 um on release 1.x. That room is shared between the
klystron logic west of the pair and the east ends of the pipelines in the
proportion of release 1.x (237.36 to 289.52 um). The west share is 179.84 um,
which puts the pair at x 736.48, rounded to 736.5. The pair then spans x 736.5
to 1,520.98, with 179.86 um on its west and 219.34 um on its east.

12.3 Halos and edge distances
-----------------------------

Every macro has a 40 um halo on each edge, except the 10 um between the pinless
edges of the coefficient pair. The signal pins of each SRAM (up to 368 on the
two-port SRAM) are on one long edge. The halo keeps the pin field of that edge
free for the escape routes and for the hold buffers that the SRAM inputs need. A
placement blockage over the halo keeps global placement out of it.

The edge SRAMs are flush with the north and south core edges, to avoid leaving
behind them a strip of rows too narrow for taps (rows under 14 um get no tap
cell). The side distance of 60 um leaves a 20 um strip of full rows between the
halo of each corner SRAM and the side edge of the core. The strip holds taps and
carries routes along the edge past the corner SRAMs.

Halos and edge distances are narrowed only where a report shows that the room is
needed. None has been narrowed.

Placement keeps one free site between neighbouring cells, where release 1.x
keeps two. With two, the padded cells take 77% of the area outside the macros
and halos (61.5% on release 1.x), and the buffers of the clock tree and of
repair then find no room without moving their neighbours far. With one, the
share is 68.5% (runs K1 and K2 in the run records).

12.4 Pins
---------

Pin places are in core coordinates. North pins are on Metal4, and east and west
pins on Metal3. The table gives the pin groups.

================  ==================  =====  ================================  ==================
edge              pins                count  place                             least spacing
================  ==================  =====  ================================  ==================
north             AHB-Lite, clocks,   112    x 772.83 to 1,007.49              1.92 um (4 Metal4
                  reset, scan, test                                            tracks)
east, north half  ``emu0_*``          100    from 10 um above the centre line  2.10 um (5 Metal3
                                             to the north-east circulator's    tracks)
                                             halo
east, south half  ``emu1_*``          100    from the south-east circulator's  2.10 um (5 Metal3
                                             halo to 10 um below the centre    tracks)
                                             line
west              ``drive_*``         33     from 140 um to 10 um below the    2.10 um (5 Metal3
                                             centre line, as on release 1.x    tracks)
================  ==================  =====  ================================  ==================

The 112 north pins are 91 AHB-Lite, 3 clock and reset, and 18 scan and test
pins. They stand 10 um inside the north gap on each side. At four tracks the
span of 234.66 um gives 122 places for the 112 pins. The 2 um rule of release
1.x rounds up to five tracks (2.40 um), which would give only 97 places in that
span. In run K1 the north pins span x 773.76 to 1,006.08. The channel below them
runs south between the halos of the two north SRAMs, from x 802.83 to 977.49
(174.66 um).

Each half of the east edge has 406.5 um between the halo of its corner SRAM and
the point 10 um from the centre line, about 813 um in all. The 100 pins of a
half need 208 um of it at 2.10 um.

12.5 Power grid
---------------

The structure, widths and pitches of the grid are those of section 8.4 (Metal1
rails, Metal5 straps over the SRAMs, and TopMetal1 straps every 75.6 um as the
supply pins). On the new outline the TopMetal1 straps stand at the same die x
places as on release 1.x, with a strap at each edge. The IR analysis feeds the
grid where the chip's TopMetal2 straps cross them, taken west to east every
75.6 um for each supply and the two supplies half a pitch apart. The table gives
the places in die coordinates (um) and the feed points.

======  ======================  =======================  ===========  ===========
supply  TopMetal1 straps, x     TopMetal2 feed rows, y   feed points  release 1.x
======  ======================  =======================  ===========  ===========
VDD     61.48 + 75.6 k          30.24 + 75.6 k           381          439
VSS     23.68 + 75.6 k          68.04 + 75.6 k           364          442
======  ======================  =======================  ===========  ===========

The chip's grid must feed the block at least this densely. The same cells and
activity sit on less placeable area. The core area less the macros and their
halos falls from about 1.55 to 1.24 mm2, so the current per unit of placeable
area rises by about 1.25. Release 1.2 measured a worst static drop of 0.119% per
rail (run R3), and about 0.15% is expected on release 2.0 against the limit of
3%.

12.6 Scan chains
----------------

The scan chains are inserted and balanced afresh by the rules of section 7, with
7 chains in the core domain and 1 in the fabric domain. Run K1 stitched seven
chains of about 510 flops each on ``clk_core`` and one of 98 flops on
``clk_fabric``.

12.7 Timing, test and sign-off
------------------------------

Every target of release 1.x applies to release 2.0. These are the clocks and
their uncertainties with 5% OCV, the port budgets, the stage margins of section
9 after placement and after the clock tree, hold at the fast corner, the static
drop of 3% per rail, the RC correlation on the 500 worst routed setup paths, and
DRC and LVS.

Hold repair after the clock tree and after routing, at global routing and in the
ECO rounds, also loads the capture constraints at the fast corner. Recovery and
removal of ``rst_core_n`` through the test bypass therefore get margin by design.
On release 1.2 the removal at the core reset synchroniser passed by 0.003 ns at
the fast corner (run R3) only by chance, because hold was repaired with the
functional constraints alone. The stage-margin check reports the capture removal
with its path.

Congestion is the main risk of the denser floor, where the standard-cell density
after the clock tree rises from about 51% on release 1.x to about 64%. The
floorplan is therefore judged at global routing, by the overflow, which must be
0, the usage of each layer and the congestion map.

Release 2.0 is signed off at its own level, ``woodruff_cem_compact``, with a
configuration of its own. It holds the limits of release 1.2 with the die goal
of the compact outline (section 12.1). It has no frozen table, because release
2.0 is a new layout and not an ECO.

13 Release 2.1: Spare Cells
===========================

Release 2.1 is release 2.0 with 33 islands of spare cells in its core, so that a
fault found after tape-out can be fixed by a change to the metal and via layers
alone, which leaves the base layers and their masks as they are. The function,
the ID (0x5743_0002), the pins, the outline, the macro places, the power grid,
the modes, the constraints and the limits are those of release 2.0. Release 2.1
is signed off at the same level, ``woodruff_cem_compact``, and the interface
specification applies to it unchanged. A metal-only ECO that uses the spares is
a later release.

13.1 Islands and places
-----------------------

The islands stand on a grid of 200 um pitch in core coordinates, with points at
x = 100 + 200i (i = 0 to 8) and y = 150 + 200j (j = 0 to 5). The point of
column i and row j is named ``c<i>r<j>``. The offset was chosen by a one-off
search, which is not part of the flow, over the offsets on a raster of 20 um in
x and 10 um in y, measured on the placement of release 2.0. With 29 kept points
it leaves no standard cell more than 247 um from the nearest point, the least
of any offset (an x offset of 80 um gives the same). The offsets that keep 35
points leave cells up to 304 um away.

The places were chosen for an island of 43.20 x 7.56 um, the cells alone,
centred on its point. A point is dropped when its island would overlap an SRAM,
a halo, the gap between the coefficient SRAMs, the north pin channel or the
20 um strip along the west or east core edge. The north pin channel lies
between the halos of the two north SRAMs and runs from the south edge of those
halos to the north core edge (section 12.4).
Of the 54 points, 25 are dropped and 29 are kept.

Four points are added where cells of release 2.0 stood more than 200 um from
the nearest kept point. Each takes the name of the nearest dropped grid point.

* ``c0r0`` in the south-west corner, just above the halo of the pipeline 1
  waveguide, for the cells of the west edge strip and above that halo.
* ``c7r0`` above the halo of the pipeline 1 circulator, for the cells of the
  east edge strip and above that halo.
* ``c0r3`` on the west edge just above the halo of the klystron table, for the
  cells in the edge strip beside that halo, north of the drive pins.
* ``c4r5`` at the south end of the north pin channel, for the pin buffers in
  the channel.

Three points are moved 50 um south, from y 950 to 900 (``c1r4``, ``c2r4`` and
``c3r4``), because they stood in the densest tiles of release 2.0's congestion
map at global routing. The same search read their mean usage over the island
and 20 um around it as 74% to 85%, against a median of 70.6% over the map, and
66% to 71% at y 900. ``make spare-sites`` reads the placed islands of release
2.1 against the map over a window of 50 um around each island, where the means
lie between 56.1% and 76.8% on release 2.0's map (run Q2).

The table gives the lower-left corner of each island in core coordinates,
21.60 um west and 3.78 um south of its point and snapped to the nearest site
(0.48 um) and row (3.78 um). With the free sites of section 13.4 an island is
48.00 x 7.56 um, and its centre lies within 4.3 um of its point.

========  ==========  ==========  ==========================
island    x (um)      y (um)      place
========  ==========  ==========  ==========================
``c0r0``  23.52       185.22      added
``c4r0``  878.40      147.42      grid
``c7r0``  1,573.44    185.22      added
``c0r1``  78.24       347.76      grid
``c1r1``  278.40      347.76      grid
``c2r1``  478.56      347.76      grid
``c3r1``  678.24      347.76      grid
``c4r1``  878.40      347.76      grid
``c5r1``  1,078.56    347.76      grid
``c6r1``  1,278.24    347.76      grid
``c7r1``  1,478.40    347.76      grid
``c8r1``  1,678.56    347.76      grid
``c0r2``  78.24       548.10      grid
``c1r2``  278.40      548.10      grid
``c2r2``  478.56      548.10      grid
``c8r2``  1,678.56    548.10      grid
``c0r3``  23.52       835.38      added
``c3r3``  678.24      744.66      grid
``c4r3``  878.40      744.66      grid
``c5r3``  1,078.56    744.66      grid
``c6r3``  1,278.24    744.66      grid
``c7r3``  1,478.40    744.66      grid
``c8r3``  1,678.56    744.66      grid
``c0r4``  78.24       945.00      grid
``c1r4``  278.40      895.86      grid, moved 50 um south
``c2r4``  478.56      895.86      grid, moved 50 um south
``c3r4``  678.24      895.86      grid, moved 50 um south
``c4r4``  878.40      945.00      grid
``c5r4``  1,078.56    945.00      grid
``c6r4``  1,278.24    945.00      grid
``c7r4``  1,478.40    945.00      grid
``c8r4``  1,678.56    945.00      grid
``c4r5``  863.52      997.92      added
========  ==========  ==========  ==========================

13.2 Mix
--------

Each island holds the same 16 spare cells. The logic follows the block's cell
usage. In release 2.0's netlist the two-input NAND is the most common gate
(10,754), followed by the XNOR and XOR (7,696 together), the NOR (5,975), the
inverter (4,774), the buffer (3,816), the a21oi (3,062) and the o21ai (2,906).
An island therefore carries two NAND, two NOR and two inverters and one of each
other gate. XOR and XNOR gates are numerous because the datapath is
arithmetic, and a metal fix seldom reworks an adder or a multiplier. One XOR is
carried, and an XNOR is made from it and a spare inverter. The netlist has only
17 two-input multiplexers, but one spare multiplexer adds a select that would
otherwise take several spare gates.

The block mostly uses the _1 drive, but each spare gate is the _2 drive where
the kit has one (o21ai and xor2 exist only at _1). A spare drives a net that an
ECO adds, which can be as long as the reach of section 13.5, rather than a
neighbouring cell. The buffer is the _4 drive, for a long or heavily loaded net.

The flip-flop is ``sg13g2_sdfrbpq_1``, the scan register of 3,586 of the
block's 3,669 registers in release 2.0 (83 use ``sg13g2_sdfrbpq_2``). A spare
can therefore stand in for a register of either clock domain with the same
scan and reset pins.

Synthesis does not use the hold delay cell or the antenna diode. Hold and
antenna repair place them, but a metal-only change cannot add either, and each
island carries one ``sg13g2_dlygate4sd3_1`` and two ``sg13g2_antennanp`` for
that reason. Release 2.0's repair rounds added 29 hold
buffers, and ECO 1 needed 6 diodes for 288 rerouted nets. At the fast corner
``sg13g2_buf_4`` gives about 0.06 ns of delay and ``sg13g2_dlygate4sd3_1``
about 0.26 ns. One delay cell therefore covers a hold miss that would take four
or five buffers.

The table lists the cells of one island with their widths from the kit's
abstract and their outputs with all inputs low. The 16 spare cells have
35 inputs in all. The roles are part of the names (section 13.4).

======  ========================  =====  ============================  ==========  ===================
role    master                    count  inputs                        width (um)  output, inputs low
======  ========================  =====  ============================  ==========  ===================
inv     ``sg13g2_inv_2``          2      A                             1.92        1
buf     ``sg13g2_buf_4``          1      A                             3.84        0
nand    ``sg13g2_nand2_2``        2      A, B                          2.88        1
nor     ``sg13g2_nor2_2``         2      A, B                          2.88        1
aoi     ``sg13g2_a21oi_2``        1      A1, A2, B1                    3.84        1
oai     ``sg13g2_o21ai_1``        1      A1, A2, B1                    2.40        1
xor     ``sg13g2_xor2_1``         1      A, B                          3.84        0
mux     ``sg13g2_mux2_2``         1      A0, A1, S                     5.28        0
flop    ``sg13g2_sdfrbpq_1``      2      CLK, D, RESET_B, SCD, SCE     16.80       0, held in reset
delay   ``sg13g2_dlygate4sd3_1``  1      A                             4.32        0
diode   ``sg13g2_antennanp``      2      A                             1.44        none
tie     ``sg13g2_tielo``          5      none                          1.92        0
======  ========================  =====  ============================  ==========  ===================

13.3 Ties, reset and clock state
--------------------------------

Every spare input is held low by a tie-low cell of its island, the diode
pins included. A tie holds at most 8 inputs, the kit's fanout limit (the
default maximum fanout of its Liberty), and the inputs of one cell never span
two ties. Taken in the order of section 13.2, the cells of an island need five
ties, as the table shows.

=====  ==================================================  ======
tie    cells held                                          inputs
=====  ==================================================  ======
tie0   inv0, inv1, buf0, nand0, nand1                      7
tie1   nor0, nor1, aoi0                                    7
tie2   oai0, xor0, mux0                                    8
tie3   flop0                                               5
tie4   flop1, delay0, diode0, diode1                       8
=====  ==================================================  ======

The spare flip-flops have CLK, SCE, D and SCD low and RESET_B asserted, and
stay in reset with Q at 0. With the gate outputs fixed by their tied inputs,
every spare output is known from reset on. Spare outputs are left
unconnected. No spare flip-flop is on a scan chain or a clock tree, and no
spare cell switches in any mode.

13.4 Placement, status and names
--------------------------------

The islands are created in the global placement stage, right after scan
stitching, at the points of the table. Each island is two adjacent rows, the
row at the table's y and the row above it. The spare cells in the order of
section 13.2, and then the ties, are placed one at a time at the end of the
shorter row, each followed by one free site, the padding of the placement
rules (section 12.3), which the placement check applies to fixed cells too.
This gives rows of 48.00 and 47.04 um. Each cell is placed on
the site grid in the orientation of its row, checked clear of placement
blockages, SRAMs and other fixed cells (the other islands included), and fixed
at creation. Detailed placement then legalises the logic around the islands.

The gates, the ties and the tie nets are ``dont_touch`` from creation. The
flip-flops become ``dont_touch`` right after the clock tree is built, because
a ``dont_touch`` flip-flop stops the tree builder (ODB-0370).

The table gives the names. They are for reading, and the checks of section
13.6 find the spares by the island table and their tied state.

=============  =============================  =====================
object         name                           example
=============  =============================  =====================
spare cell     ``spare_<island>_<role><n>``   ``spare_c3r1_nand1``
tie cell       ``spare_<island>_tie<n>``      ``spare_c3r1_tie2``
tie net        ``spare_<island>_tie<n>_low``  ``spare_c3r1_tie2_low``
=============  =============================  =====================

13.5 Size and reach
-------------------

The cells of one island are 84.96 um wide in all in the kit's abstract. At a
row height of 3.78 um an island holds 321.1 um2 of cells, and the 33 islands
hold 10,598 um2, which is 1.52% of the 696,500 um2 of standard cells of section
12.1. Utilization, as section 8.1 defines it, rises by 10,598 um2 over the
core's 2,113,097 um2, which is 0.50 points, from release 2.0's measured 59.7%
to about 60.2%, inside 57% to 63%. The table gives the sum.

=============================================  ============
item                                           area (um2)
=============================================  ============
16 spare cells of one island                   284.9
5 ties of one island                           36.3
one island                                     321.1
one island's box, 48.00 x 7.56 um              362.9
33 islands                                     10,598
=============================================  ============

Release 2.1's placement measured 705,486 um2 of standard cells and a
utilization of 60.2% (run R5), 0.5 points above release 2.0.

The reach is the largest distance from the centre of a standard cell to the
centre of its nearest island. With release 2.0's placement (54,558 standard
cells) the search gives 197.9 um, at a cell just above the halo of the pipeline 1
waveguide, and no cell is more than 200 um from an island. On release
2.1's own placement the reach is 197.7 um (run R5), from a cell beside the
south-east circulator's halo to island ``c7r0``.

A net that an ECO adds to a spare is routed mostly on Metal2 and Metal3. The
flow's Metal3 values, the larger of the two in capacitance, are 0.544 ohm and
0.156 fF per um, and the capacitance is raised by 12% at the slow corner
(section 9). The delay that a route of length L adds to its driver is
estimated as R_d C L + 0.5 R C L², with R and C per um of wire. R_d is the
slope of the driver's delay against load in the slow Liberty, at an input slew
of 0.1 ns on the slower edge, which is 1.27 kohm for ``sg13g2_buf_4`` and
2.70 kohm for ``sg13g2_inv_2``. The table gives the estimate for the reach as a
straight line and for the longest Manhattan route between two points at that
distance, which is √2 times as long. The last two columns give the sum for
each driver.

==================  ========  =======  ========  =========  ================  ================
route               length    wire R   wire C,   0.5 RCL²   ``sg13g2_buf_4``  ``sg13g2_inv_2``
                                       slow
==================  ========  =======  ========  =========  ================  ================
straight            197.9 um  108 ohm  34.7 fF   1.9 ps     0.046 ns          0.095 ns
Manhattan           279.9 um  152 ohm  49.0 fF   3.7 ps     0.066 ns          0.136 ns
==================  ========  =======  ========  =========  ================  ================

The worst case, an ``sg13g2_inv_2`` on the Manhattan route, adds 0.136 ns.
That is 1.6% of the 8.695 ns period of ``clk_core`` and about a third of its
0.435 ns stage margin after the clock tree (section 9). An ``sg13g2_buf_4``
adds 0.05 to 0.07 ns, and on Metal2 the figures are about 40% lower. A spare
inserted into an existing net adds up to two such routes, one to the island
and one back, besides the delay of the spare itself. The ECO that uses it is
timed on extracted parasitics at sign-off, as any release is.

13.6 Checks
-----------

Every target and own check of release 2.0 applies to release 2.1. Sign-off
needs no entry for the spare gates or flip-flops.

A spare flip-flop is known to the project's own scripts by its state (clock
pin on a tie net, output unloaded), and the spares are counted against the
island table. A flip-flop that is loaded, clocked or not in the table is a chain
flip-flop and must be on a chain. This holds for scan stitching, for the
floorplan and scan check with its constrained-endpoint item, and for the scan
netlist simulation. The four-state reset simulation runs on the netlist with
the spares in it, and no spare output may be unknown after reset.

The floorplan and scan check has the island items below. They run on the
placed database in CI and, at sign-off, on the database of the last ECO round,
where the clock tree exists. On that database the utilization is reported
only, because its band holds after global placement.

=================  =============================================================
item               rule
=================  =============================================================
``scan_spares``    spare flip-flops found by state and table, as many as the
                   table holds
``spare_mix``      each island holds the 16 spare cells of section 13.2 and its
                   5 ties, and no other cell is named as a spare
``spare_count``    33 islands, 528 spare cells and 165 ties found
``spare_points``   each island in two rows from its point, with one free site
                   after each cell
``spare_inputs``   every spare input on a tie of its own island, at most 8 on a
                   tie
``spare_outputs``  no spare output loaded
``spare_flops``    no spare flip-flop on a scan chain or a clock tree
``spare_masters``  masters as in the table, placement status FIXED, and
                   ``dont_touch`` as in section 13.4
``spare_area``     area of the islands against the table's masters
``spare_reach``    reach as defined in section 13.5, at most 210 um
=================  =============================================================

Every island item passed on release 2.1's placement and on the database of its
last ECO round (run R5). On the last round the reach is 203.3 um, from a port
buffer in the north pin channel to island ``c4r5``, because the flow's buffers
and repair cells are then placed too.

13.7 Use by a metal-only ECO
----------------------------

A fix that uses the spares is made as an ECO on release 2.1's routed layout, as
for ECO 1 (section 10.5), with a sign-off configuration and a frozen table.
The frozen table keeps ``base_layers`` with no exception for the spares,
because a metal-only change leaves every cell, the spares included, with its
master and place. Its exceptions name only the spares that the ECO uses, and
only for the items that their use must change, such as the clock tree for a
spare flip-flop that becomes a sink.

A spare is used by moving its inputs from the tie net to the nets of the fix
and connecting its output. A used spare flip-flop is clocked and loaded, so it
is a chain flip-flop by the rule of section 13.6. It is connected to the reset
of its clock domain and stitched into a chain of that domain, as the new
registers of ECO 1 were. The delay cell is inserted before a hold endpoint,
and a diode is connected to a net whose antenna ratio fails after rerouting.

14 Release 2.2: Diodes at the SRAMs
===================================

Release 2.2 is release 2.1 with a diffusion of its own beside each SRAM input
and a diode beside each cell input that an SRAM output drives, so that the
antenna rule holds on the GDS whatever route a net takes. The function, the ID
(0x5743_0002), the pins, the outline, the macro places, the power grid, the
spare islands, the modes, the constraints and the limits are those of release
2.1. Release 2.2 is signed off at the same level, ``woodruff_cem_compact``,
and the interface specification applies to it unchanged. The flow builds
release 2.1 with ``MACRO_DIODES = 0``.

14.1 Antenna rule at the SRAMs
------------------------------

The kit's antenna rules bound the area of the metal joined to a gate, summed
over the layers, to 200 times the gate's area where no diode protects it. A
diffusion protects the gate only from the layer whose metal first joins it to
that gate, because the metal above is not yet made while the lower layers are
etched. Sign-off's antenna check runs the router's check on the routed wires,
which found no violation on release 2.1 (run R5). The kit's antenna deck, as
shipped, takes any diffusion on a net as a protection on every layer.

A copy of the kit's deck that counts a diffusion only from the layer that
joins it (section 14.4) marked four gates in release 2.1's GDS (run A1). Three
are read-address inputs of pipeline 0's two-port SRAMs, driven from 150 um or
more away, whose route reaches Metal3 before it joins the driver. The fourth is
a hold cell's input on a scan path.

===============================================================  ===========  =====
gate                                                             first layer  ratio
===============================================================  ===========  =====
``g_pipeline[0].u_pipeline.u_waveguide_ram.u_macro/B_ADDR[1]``   Metal3       238.3
``g_pipeline[0].u_pipeline.u_circulator_ram.u_macro/B_ADDR[6]``  Metal3       230.5
``g_pipeline[0].u_pipeline.u_waveguide_ram.u_macro/B_ADDR[6]``   Metal3       213.7
``scan_hold_4_1_cts_10913525/A``                                 Metal2       201.5
===============================================================  ===========  =====

A diode added where the router's check finds a fault cannot cover these, and a
new route moves such faults to other nets. Each SRAM input and each SRAM load
therefore gets a diffusion by construction.

14.2 Diffusions at the SRAM inputs
----------------------------------

Each of the 1,944 signal inputs of the seven SRAMs that have a net gets a
diffusion of its own, placed by the floorplan before any logic: 308 on each
two-port SRAM, 278 on each coefficient SRAM and 156 on the klystron table. The
floorplan takes each SRAM's inputs west to east and puts each diffusion on
the free site nearest across from its pin, in the first four rows outside the
40 um halo on the pin side, with the placement padding beside it and clear of
the spare islands' places. The cells are fixed, so that placement works
around them.

* A tied input keeps the tie cell that the floorplan's tie repair made for it
  alone (1,411 inputs, BIST pins, bit masks, delay settings and unused
  inputs). The tie cell is moved to the input's site, and its output
  diffusion, 0.30 um2 for ``sg13g2_tielo`` and 0.39 um2 for ``sg13g2_tiehi``,
  protects the gate as a diode does: the kit's deck takes a diffusion of more
  than 0.16 um2 as a diode.
* A driven input gets an ``sg13g2_antennanp`` (533 inputs), named
  ``macro_diode_<m>_<p>``, where m numbers the SRAM in the order of its
  instance name and p is the pin's place among its master's terminals. The
  diodes of the 11 SRAM clock inputs join their nets at global routing, since
  a diode on a clock net stops the tree builder's latency balancing.

At the floorplan each cell's centre stands at most 56.7 um from its pin, of
which 40 um is the halo. Placement and the clock tree insert
buffers and hold cells before SRAM inputs, so global routing and each ECO
round reconnect each diode to the net that its pin is on; the net that the
repair left behind loses it. Ties are not split by repair.

The 533 diodes add 2,900 um2 of cells, 0.14 points of utilization. The tie
cells were in the block before and only move.

14.3 Diodes at the SRAM loads
-----------------------------

Each cell input that an SRAM output drives, 288 inputs of read-data registers
after placement, gets a ``sg13g2_antennanp`` on its cell's place after
detailed placement, legalized with only the cells within 20 um free to move.
These loads stand in the crowded rows beside the SRAMs, where the later
legalizations of the clock tree, global routing, antenna repair and the ECO
rounds would move them away from their diodes. Each of those locks the loads
and their diodes in place, except a cell that repair widened into a
neighbour or its padding, which must be free to move. Repair may also put a
buffer before a load. Global routing and each ECO round therefore
place a diode again for a load that has none within 60 um on its net, the
reach of the input diffusions, moving a load diode that serves no load within
60 um before making a new one (``macro_load_diode_<stage>_<n>``), and look
again after legalizing, up to three times. With a reach of 30 um, the first
trials left loads 31 to 110 um from their diodes where no four free sites
stood nearer.

14.4 Checks
-----------

The floorplan and scan check has three items for the diffusions. The first
runs on every database, the placed one in CI included. The other two run on
the database of the last ECO round at sign-off, since repair moves diodes
between nets up to then.

==========================  =======================================================
item                        rule
==========================  =======================================================
``macro_diode_cells``       every SRAM input has its own fixed diode or tie cell,
                            the cell's centre within 60 um of the pin
``macro_diode_inputs``      every SRAM input has a diode or a tie cell's output on
                            its net within 60 um of its pin
``macro_diode_loads``       every cell input that an SRAM output drives has a diode
                            on its net within 60 um
==========================  =======================================================

Distances are taken along x and y, between pin centres for the last two
items. The planted faults of the check remove one input diode, which must
fail the first item. On the last round's database, ``make
check-diode-faults`` plants three faults of its own, which must fail the
three items: it removes one input diode, takes the diodes of one SRAM input
off its net, and replaces those of one SRAM load by the diode farthest from
it.

Sign-off runs a copy of the kit's antenna deck as an own deck of the
derivative's configuration, so its markers are items of the drc check
(``own/antenna_strict/<rule>``), and no marker may stand. ``make
compact-antenna-deck`` writes the copy from the kit's deck at run time, and
``make signoff`` writes it before sign-off. The copy counts a diffusion only
on the layers at and above the one whose metal joins it to the gate, judges
every gate against the ratio without a diode on the layers below, and names
the deck's own folder. The target fails if the copy lacks one of these
changes. On release 2.1's GDS, sign-off's drc failed on the copy's rules
``Ant.b_Metal2`` (2 markers) and ``Ant.b_Metal3`` to ``Ant.b_TopMetal2`` (8
markers each), the gates of section 14.1 (run A1). The deck runs on one
thread there and took 13 minutes.

On release 2.2 (run R8) the antenna deck by layer found no marker, and
``macro_diode_cells`` and ``macro_diode_inputs`` passed, with the nearest
diffusion at most 57.5 um from its pin. ``macro_diode_loads`` failed on 7 of
the 288 loads, read-data registers of pipeline 0's circulator whose diodes
stand 62 to 92 um away, because no four free sites stood nearer after repair.
