.. ===========================================================================
.. interface.rst : Woodruff-CEM ports, registers and access rules
.. ===========================================================================

=======================================
Woodruff-CEM Interface Specification
=======================================

1 Overview
==========

Woodruff-CEM takes one complex drive sample per station sample on its west edge
and returns eight cavities' forward, reflected and probe signals on its east
edge. A host configures it over AHB-Lite on the fabric clock. Numbers are signed
Q1.15 unless stated, and the datapath is described in the block specification
(Woodruff-CEM RF Plant Emulator). Every input is registered on the rising edge of
its clock, and every output is driven from a register.

2 Ports
=======

The ports are listed by interface.

========================  ====  =====  ==========  ==============================================
port                      dir   bits   clock       function
========================  ====  =====  ==========  ==============================================
clk_core                  in    1                  core clock, 115 MHz
clk_fabric                in    1                  fabric clock, 50 MHz, asynchronous to clk_core
rst_core_n                in    1      async       core reset, active low
drive_i                   in    16     clk_core    drive, real part
drive_q                   in    16     clk_core    drive, imaginary part
drive_valid               in    1      clk_core    drive sample present
emuP_fwd_i, _fwd_q        out   16+16  clk_core    measured forward wave of cavity emuP_cavity
emuP_refl_i, _refl_q      out   16+16  clk_core    measured reflected wave
emuP_probe_i, _probe_q    out   16+16  clk_core    probe signal
emuP_cavity               out   3      clk_core    cavity index, 4P + local cavity
emuP_valid                out   1      clk_core    outputs of one cavity, one cycle
ahb_hresetn               in    1      clk_fabric  fabric reset, AHB-Lite HRESETn
ahb_hsel                  in    1      clk_fabric  slave select
ahb_haddr                 in    16     clk_fabric  byte address
ahb_htrans                in    2      clk_fabric  transfer type
ahb_hwrite                in    1      clk_fabric  write
ahb_hsize                 in    3      clk_fabric  transfer size
ahb_hready                in    1      clk_fabric  previous transfer complete
ahb_hwdata                in    32     clk_fabric  write data
ahb_hrdata                out   32     clk_fabric  read data
ahb_hreadyout             out   1      clk_fabric  transfer done
ahb_hresp                 out   1      clk_fabric  ERROR response
scan_en                   in    1                  scan shift enable
test_mode                 in    1                  test mode, bypasses the core reset synchroniser
scan_in                   in    8                  scan chain inputs (chain 7 on clk_fabric)
scan_out                  out   8                  scan chain outputs
========================  ====  =====  ==========  ==============================================

P is 0 or 1. In functional mode ``scan_en`` and ``test_mode`` must be 0.
Each ``scan_out`` bit then shows the last register of its chain, which has a
reset, so it is 0 while the chain's domain is in reset and after it, until the
first functional clock that changes that register. Its value carries no meaning
in functional mode and should not be used by the chip.

2.1 Drive and emulated signals
------------------------------

A ``drive_valid`` is accepted or dropped by the rule of the block specification,
section 3.1: 16 or 32 cycles after the last accepted sample, or with no sample
in flight, and never while the core is frozen, has seen an update request, or is
in reset. ``drive_i`` and ``drive_q`` are read only with an accepted
``drive_valid``.

For an accepted sample registered at edge 0, pipeline P outputs local cavity c
(c = 0 to 3, ``emuP_cavity`` = 4P + c) with ``emuP_valid`` high for one cycle,
observable at edge 32 + 4c. The data outputs hold their values until the next
valid, and so does the cavity output, except that a core reset sets it to 4P.
``emuP_valid`` is 0 in reset, while frozen, and in every cycle without an
output. The data outputs are not defined before the first output after power-up.

3 Register Map
==============

Registers are 32 bits wide and word aligned. Reads of the fabric registers are
served with no wait state, and a CTRL write has one wait state, in which the
write data is judged. Core-domain registers and memories are reached through the clock
crossing, so a transfer to them has wait states. The table lists every mapped
address.

=============  ==========  ======  ======  ===========================================
address        name        access  domain  content
=============  ==========  ======  ======  ===========================================
0x0000         ID          R       fabric  0x5743_0002 (release 1.0: 0x5743_0001)
0x0004         CTRL        R/W     fabric  bit 0 UPDATE_REQ, bit 1 CLEAR_STATE; reset 0x3
0x0008         STATUS      R       fabric  bit 0 FROZEN, bit 1 CORE_RESET, bit 2 OVERRUN,
                                           bit 3 SATURATED (release 1.0: 0)
0x000C         DROPS       R/W     core    bits 15:0 drop count; a write clears it
0x0100 + 4c    CAVITY c    R/W     core    bits 7:0 delay d, bits 21:16 round trip r
0x0800-0x0FFC  TABLE       R/W     core    klystron gain, entry (address - 0x0800) / 4
0x1000-0x11FC  COEF0       R/W     core    pipeline 0 coefficients
0x1200-0x13FF  COEF1       R/W     core    pipeline 1 coefficients
=============  ==========  ======  ======  ===========================================

Unused bits read as 0 and are ignored on writes. c runs from 0 to 7.

* CTRL reads back UPDATE_REQ and CLEAR_STATE. Its writes follow section 4.
* STATUS.FROZEN is the fabric's synchronised copy of the core's acknowledge.
  STATUS.CORE_RESET is 1 while the fabric sees the core in reset. STATUS.OVERRUN
  is the synchronised sticky overrun flag. STATUS.SATURATED is the synchronised
  sticky saturation flag of release 1.1 (section 3.1).
* ID tells the releases apart: 0x5743_0001 is release 1.0 and 0x5743_0002 is
  release 1.1. Release 2.0, the compact layout of the block specification
  (section 12), keeps this interface unchanged, its ID included.
* DROPS counts dropped drive samples, saturating at 65,535. A write of any value
  clears the count, the overrun flag and the saturation flag.
* CAVITY c holds the delay d (1 to 255) and round trip r (1 to 32) of cavity c,
  both 1 after a core reset. A write with d = 0, r = 0 or r > 32 gets ERROR and
  changes nothing.
* TABLE entry i is the complex gain for index i, real part in bits 31:16.
* COEFn holds the 64-bit coefficient words of pipeline n. Word w (0 to 63) is at
  0x1000 + 0x200n + 8w: its bits 31:0 at the lower address and its bits 63:32 at
  the next. A write changes only its own half. The word layout is in the block
  specification, section 3.5.

3.1 Saturation flag
-------------------

In release 1.1 the core sets its saturation flag when the quantiser saturates on
a result that the datapath keeps, in a pass of an accepted sample: the klystron
output K, or a pipeline's v_f, cavity state, v_r, probe, forward or reflected
output. Each saturation counts only when the register that keeps the result
loads it, so idle cycles, unused combine slots and cycles while frozen never set
the flag. The block specification (section 10) lists the results and their
registers. The flag is cleared by a DROPS write and by a core reset, and a fabric
reset leaves it as it is.

The core's flag is set at the second rising ``clk_core`` edge after the edge that
registers the clipped result, which for the forward and reflected outputs is the
first edge after ``emuP_valid`` rises for the cavity. A STATUS read whose address
phase is registered on the fourth rising ``clk_fabric`` edge after that, or later,
returns SATURATED = 1. A read registered on an earlier edge may return 0 or 1.

After ``ahb_hresetn`` rises, a STATUS read whose address phase is registered on
the first or second rising ``clk_fabric`` edge returns FROZEN = 0, CORE_RESET = 0,
OVERRUN = 0 and SATURATED = 0, because the status synchronisers restart as for a
running core with no flag set. Later reads follow the core.
Release 1.0 behaves the same way.

4 Access Rules
==============

4.1 Transfers
-------------

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1
(NONSEQ or SEQ). IDLE and BUSY transfers get a zero-wait OKAY. A transfer gets a
two-cycle ERROR (``ahb_hresp`` = 1 with ``ahb_hreadyout`` low in the first cycle
and high in the second) and changes nothing when any of these holds:

* ``ahb_hsize`` is not 2 (32 bits);
* ``ahb_haddr[1:0]`` is not 0;
* the address is not mapped;
* a write to ID or STATUS;
* the rules below refuse it.

A refused read returns 0 on ``ahb_hrdata``. A CTRL write refused by section 4.2,
and a CAVITY write refused for its fields, gets the two-cycle ERROR after one OKAY
wait state.

4.2 CTRL and the update
-----------------------

A CTRL write with bit 0 = 1 is a request. It is accepted only while UPDATE_REQ is
0 and FROZEN reads 0. It sets UPDATE_REQ and loads CLEAR_STATE from bit 1.

A CTRL write with bit 0 = 0 is a release. It is accepted only while UPDATE_REQ is
1 and FROZEN reads 1. It clears UPDATE_REQ and leaves CLEAR_STATE unchanged.

Any other CTRL write gets ERROR, and so does every CTRL write while
STATUS.CORE_RESET reads 1, when UPDATE_REQ and CLEAR_STATE are held at 1. A request therefore cannot be withdrawn before
FROZEN reads 1, and a new request cannot be made until FROZEN reads 0 after a
release.

4.3 Core-domain access
----------------------

CAVITY, TABLE, COEF0 and COEF1 are accessible, for reads and writes, only while
UPDATE_REQ is 1, FROZEN reads 1 and the core is out of reset. DROPS is accessible
whenever the core is out of reset. Otherwise the transfer gets ERROR without
starting a crossing. A DROPS access taken on the first or second rising
``clk_fabric`` edge after ``ahb_hresetn`` rises waits until the core's reset state
has crossed, and ends with ERROR after up to two wait states if the core was in
reset at the first of those edges.

An accepted core-domain transfer holds ``ahb_hreadyout`` low until the crossing
completes, and then gives OKAY with the read data. It may first wait for the
acknowledge of the previous crossing to return low. A core reset during the
transfer ends it with ERROR.

5 Meeting Requests
==================

Requests can meet on one address or resource in the cases below. The table gives
the outcome or states that the order is free.

==================================================  ===============================================
case                                                outcome
==================================================  ===============================================
table, coefficient, delay access and the release    ERROR unless UPDATE_REQ and FROZEN read 1 when
                                                    the transfer is taken; one taken before the
                                                    release write completes finishes normally
access in the cycle after the release write         ERROR, because UPDATE_REQ is 0
request while FROZEN still reads 1 after a release  ERROR, because FROZEN must read 0
CTRL write while UPDATE_REQ is 1 and FROZEN is 0    ERROR, the request cannot be withdrawn
DROPS read and a drop in the same core cycle        the read returns the count before or after that
                                                    drop; the order is free
DROPS write and a drop in the same core cycle       the count is cleared and that drop is lost
DROPS write and a saturation in the same core       SATURATED is cleared and that saturation is
cycle (release 1.1)                                 lost
fabric reset with SATURATED or OVERRUN set          the core keeps its flags; STATUS reads 0 for
                                                    them in the first two cycles after
                                                    ahb_hresetn rises and the flags after that
drive_valid while frozen or requested               dropped and counted
drive_valid off the 16-cycle grid while in flight   dropped, counted and sets the overrun flag
drive_valid in the cycle the request is seen        dropped and counted
second update requested before the next sample      the first release's clear is already done
fabric reset during a frozen keep-state update      CLEAR_STATE becomes 1, so the release clears
fabric reset while a pass is in flight              the core finishes the pass, then freezes
fabric reset during a crossing transfer             the core access is carried out or not; the
                                                    order is free. The transfer is lost
core reset during a crossing transfer               ERROR. The SRAM that the cut write
                                                    addressed is not defined, and every other
                                                    SRAM is kept. A transfer whose acknowledge
                                                    was already crossing may end OKAY
core-domain access while the core is in reset       ERROR
access in the first cycle after ahb_hresetn rises   served normally, except a DROPS access
                                                    while the core is in reset (section 4.3)
access in the first cycle after rst_core_n rises    ERROR until STATUS.CORE_RESET reads 0
fabric reset racing a release write                 the block ends frozen or running by the order
                                                    in which the core sees the request; the order
                                                    is free. A later release clears the state
==================================================  ===============================================

6 Reset Values
==============

The table lists the values that the host can see after each reset.

==================  ===========================  ==========================
item                after ahb_hresetn            after rst_core_n
==================  ===========================  ==========================
CTRL                0x3                          0x3, set by the fabric
STATUS.FROZEN       1 once synchronised          1
STATUS.CORE_RESET   reads 0 for 2 cycles, then   1 during the reset
                    follows the core
DROPS, OVERRUN      kept                         0
SATURATED (1.1)     kept, reads 0 for 2 cycles   0
CAVITY              kept                         d = 1, r = 1
TABLE, COEF         kept                         kept
cavity states       kept until the next release  0
emuP_valid          running until passes end     0
emuP_cavity         kept                         4P
==================  ===========================  ==========================

Each reset must be held for at least 5 ``clk_fabric`` cycles and 8 ``clk_core``
cycles, which is 100 ns at the rated clocks, as derived in the block
specification, section 5.3.

7 Test Modes
============

The block has three modes, set by ``scan_en`` and ``test_mode``. Shift and
capture run both clocks at 40 ns (25 MHz) from the tester. The table gives the
pin settings of each mode.

===================  ===========================  =================  ===========================
pin                  functional                   shift              capture
===================  ===========================  =================  ===========================
``scan_en``          0                            1                  0
``test_mode``        0                            1                  1
``clk_core``         115 MHz                      25 MHz             25 MHz, one clock a cycle
``clk_fabric``       50 MHz                       25 MHz             25 MHz, one clock a cycle
``rst_core_n``       asynchronous                 1                  from the tester, released
                                                                     on ``clk_core``
``ahb_hresetn``      released on ``clk_fabric``   1                  released on ``clk_fabric``
===================  ===========================  =================  ===========================

In capture mode every register loads its functional input and each clock gate
follows its functional enable. ``test_mode`` bypasses the core reset
synchroniser, so ``rst_core_n`` resets the core registers directly from the pin,
and the tester may pulse it, and ``ahb_hresetn``, between shifts. The test program
pulses only one of the two clocks in a capture cycle, because the constraints
time no path between the domains within one cycle (block specification, section
11.1). ``scan_en`` and ``test_mode`` may change up to 10 ns after a clock edge of
the shift period, and each change is timed to reach every register by the next
edge (Woodruff-CEM Integration Notes, section 6.2). Capture runs at the shift
clock only: no at-speed capture is timed.
