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
======  =======  ==================  =========  =======  ======  ========  =====  ==========  ======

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

