<!-- ======================================================================= -->
<!-- README.md : Woodruff-CEM block overview and status                      -->
<!-- ======================================================================= -->

# Woodruff-CEM

Woodruff-CEM is the RF plant emulator of an LLRF hardware-in-the-loop test chip.
It stands in for the klystron, the waveguides, the circulator and couplers and
eight cavities of one linac station. The controller under test sends one complex
drive sample every 16 cycles of the 115 MHz core clock, and the block returns each
cavity's forward, reflected and probe signals on a 200-bit east bus, 44 cycles
after the drive. A host configures it over AHB-Lite at 50 MHz. The block is one
flat level on IHP SG13G2 with two cavity pipelines and seven SRAMs.

![ECO 1 on release 1.0's layout, run R3, new cells marked](runs/woodruff_cem_eco1.png)

The picture shows release 1.2, whose layout is ECO 1 on release 1.0's: the
layout of release 1.0 with the cells of ECO 1 marked. The waveguide and circulator SRAMs stand on the north and south
edges, the coefficient SRAMs back to back on the centre line and the klystron
table on the west, under the TopMetal1 supply straps.

## Releases

| release | ID | commit | status |
|---|---|---|---|
| 1.2, capture mode and timing models of every mode | 0x5743_0002 | ba02c41 | signed off, run R3; its records landed after it |
| 1.1, ECO 1: STATUS.SATURATED | 0x5743_0002 | 7f92e11 | signed off, run R2; its record and the fix of the new-path report rule (8d754db) landed after it |
| 1.0 | 0x5743_0001 | 70f9494 | signed off, run C2; rebuilt unchanged in run R2 |

## Release 1.2

Release 1.2 keeps release 1.1's function and ID (0x5743_0002) and adds what chip
integration needs to time the block in test. A scan capture mode
(`constraints/woodruff_cem_capture.sdc`: `scan_en` 0, `test_mode` 1, both clocks
at 40 ns) is signed off with ECO 1's configuration in every corner, with the
core reset timed from its pin through the synchroniser's test bypass as recovery
and removal (block specification, section 11). The hand-off now holds Liberty
models of every mode at every corner, each stating that the 5% derates are not
inside its arcs and what the chip must add, and a standalone SDC for every mode
and corner (integration notes, sections 11 and 14). ECO 1 now ends with the
released full ECO round: its RSZ-0074 stop came from timing repair switching a
fully routed round to routed parasitics, whose global routes the round never
loads, and ECO 1's round now keeps placement trees for its second slew and load
repair (release 1.0's rounds are unchanged).

Run R3 is one `make signoff ECO1_RECORD=1` on a fresh clone of commit ba02c41
with an empty HOME at 8 threads, beside the locked files. It rebuilt release
1.0 and compared it with its record (18 of 18 figures unchanged), built ECO 1
on it with the full round, ran every own check on both layouts, signed ECO 1
off in functional, shift and capture mode, and built and checked the hand-off
views (30 of 30). `make signoff` exited 0:

```
SIGNOFF PASS woodruff_cem: 31 passed; not applicable: frozen, rebuilt, levels
SIGNOFF PASS woodruff_cem_eco1: 31 passed; not applicable: rebuilt, levels, record
```

`signoff run --release` on R3's build, with `runs/signoff.csv` holding both
rows, passed on both, each comparing 18 of 18 figures with the record:

```
SIGNOFF PASS woodruff_cem: 31 passed; not applicable: frozen, rebuilt, levels
SIGNOFF PASS woodruff_cem_eco1: 32 passed; not applicable: rebuilt, levels
```

Capture mode in R3 (slow / typical / fast): setup +6.792 / +7.590 / +8.013 ns
(the crossing bound), hold +0.244 / +0.146 / +0.065 ns, recovery +26.022 /
+27.472 / +28.301 ns and removal +0.101 / +0.043 / +0.003 ns from `rst_core_n`
through the bypass, clock-gate enable setup +26.601 ns at the slow corner and
hold +0.306 ns at the fast corner. The removal margin at the core reset
synchroniser's own stages is thin and is stated in the integration notes,
section 14.2. Against release 1.1 the full round upsized one of ECO 1's own
cells, added one antenna diode and rerouted one more net; every timing figure is within 1 ps
(`runs/runs.rst`, record 2.19). Release 1.2 is commit ba02c41, built by run R3.

## Release 1.1

Release 1.1 adds a sticky saturation flag (STATUS bit 3) and changes the ID,
as an engineering change order on release 1.0's routed layout (block
specification, section 10). Release 1.0's RTL, model and testbench are locked
and unchanged: the change is the patch set in `eco/`, which `make eco1-src`
applies to a copy under `build/eco1/src`. On that copy the testbench passes
every run, with the saturation cases added to the twelve runs, at 100% line and
branch coverage and 93.3% and 95% of mutants caught. The layout change is
`flow/eco1/`: a net matcher that copies the cones of new and changed registers
from the resynthesised patch, then edits, placement, scan and incremental
routing on `7_3_eco.odb` (`8_1` to `8_4`), then the released last ECO round
with fill (`9_1_eco`), signed off by `signoff/woodruff_cem_eco1.toml`.

Run R2 is one `make signoff ECO1_RECORD=1` on a fresh clone of commit 7f92e11
with an empty HOME at 8 threads, beside the locked files. It rebuilt release 1.0
from synthesis and compared it with its record (18 of 18 figures unchanged),
then built ECO 1 on that database, ran every own check on both layouts and
built the hand-off views from the ECO's database. Both configurations ended
**SIGNOFF PASS**:

```
SIGNOFF PASS woodruff_cem: 31 passed; not applicable: frozen, rebuilt, levels
SIGNOFF PASS woodruff_cem_eco1: 31 passed; not applicable: rebuilt, levels, record
```

`signoff run --release` on R2's build then passed on both, each comparing
every figure with `runs/signoff.csv` (18 of 18):

```
SIGNOFF PASS woodruff_cem: 31 passed; not applicable: frozen, rebuilt, levels
SIGNOFF PASS woodruff_cem_eco1: 32 passed; not applicable: rebuilt, levels
```

Release 1.1 is commit 7f92e11, built by run R2.

The ECO added 141 cells (goal 200), moved, removed and resized no released cell
and rerouted 360 nets. Before and after (R2, sign-off): setup WNS at the slow
corner +0.106 to +0.108 ns, hold WNS at the fast corner +0.064 to +0.065 ns,
clock pin slew 135 to 135 ps at the typical corner, DRC 0 and 0, LVS 12 of 12
and 12 of 12, IR drop 0.119% and 0.119%, power 23.6 and 23.7 mW. The worst new
path (review finding E2): setup +0.247 ns at the slow corner into `main_real_overflow`, hold +0.176 ns at the fast corner on the new synchroniser, no slew, load or fanout violation.

`make signoff` at 7f92e11 exited 1 for one part only: make crashed on a
self-referencing variable when it launched the new-path report. Commit 8d754db
fixes that rule, and the report was run on R2's build with it. The released
full ECO round, which also repairs slew and load, stops with RSZ-0074 on a
released net that the ECO does not touch, as it does on release 1.0's own
database; the ECO runs the released last round (setup by resizing, hold), which
found nothing to repair. Both were closed in release 1.2. Records 2.16 and 2.17
of `runs/runs.rst` give the runs, and section 13 of the integration notes the
changes that software and the chip see.

## Release 1.0

![Routed layout of release 1.0, run C2](runs/woodruff_cem_routed.png)

Release 1.0 is built from commit df5af75 by run C2, one `make signoff RECORD=1`
on a fresh clone with an empty HOME at 8 threads: synthesis to GDS, three ECO
rounds, every own check, the full sign-off run and the hand-off views. Sign-off
ended **SIGNOFF PASS**, with lock, frozen, rebuilt, levels and record not
applicable there (no lock copy stands beside a clone, nothing is frozen or
rebuilt, the block holds no hardened block, and `RECORD=1` wrote
`runs/signoff.csv` from this run). In the project's checkout `signoff run --only
lock,goals` passes with the bench and placement checks that measure the goals'
figures. `signoff run --release` on the same build, at commit 70f9494 with the
recorded `runs/signoff.csv`, ended **SIGNOFF PASS** with 30 checks passed (record
compared) and lock, frozen, rebuilt and levels not applicable. Release 1.0 is
commit 70f9494, built by run C2 (`runs/runs.rst`, record 2.13).
Every own check passed, and `signoff/pending` is empty. The block is signed off
at this release.

## Targets and results

Each figure below is release 1.0's, from run C2 unless another run is named; run R2 rebuilt them unchanged. Release 1.1's figures that differ are in its section above and in section 13.3 of the integration notes. Runs are
described in `runs/runs.rst`.

| target | limit | measured |
|---|---|---|
| setup, clk_core, slow corner with 5% OCV, extracted | 0 ns | +0.106 ns |
| setup, typical and fast corners, both modes | 0 ns | +3.423 ns and +4.057 ns (func), +6.935 ns worst in shift |
| hold, every mode and corner | 0 ns | +0.064 ns (fast), +0.147 ns (typical), +0.246 ns (slow) |
| setup margin after placement, clk_core and clk_fabric | 0.870 ns and 2.0 ns | +1.037 ns and +7.311 ns |
| setup margin after the clock tree | 0.435 ns and 1.0 ns | +0.695 ns and +6.316 ns |
| setup under sign-off's extraction before the ECO | none set | +0.106 ns (run S2: -0.754 ns) |
| clock pin slew at the typical corner | 150 ps | 135 ps |
| port-register skew, clk_core | 0.5 ns | 0.179 ns, insertion delay 2.21 ns at the slow corner |
| slew, load and fanout limits, port buffers | Liberty and SDC | pass |
| station sample period (`bench_sample_cycles`) | 16 cycles | 16 |
| drive to last cavity output (`bench_latency_cycles`) | 56 cycles | 44 |
| utilization | 52% after global placement | 51.9% after global placement, 55.6% routed with repair cells |
| outline | 1.5:1, long side west to east | core 1,908 x 1,273.86 um (1.498:1), die 1,928.16 x 1,296.54 um (2,499,937 um2) |
| cells | 66,000 x 1.5 at synthesis | 95,023 with synthesis buffers, 46,668 logic cells |
| RTL line and branch coverage | 90% | 100% and 100% |
| mutants caught | 85% and 70% | 93.3% and 95% |
| planted faults caught (`faults`) | every entry | 8 of 8 |
| routing and antennas | no violation | 0 and 0 |
| DRC (main, front-end, back-end and well rules) and LVS | no marker | 0 markers, LVS 12 of 12 clean |
| static IR drop, fed at assumed TopMetal2 crossings | 3% per rail | 0.119% (1.43 mV) |
| power on the workload, typical corner | none set | 23.6 mW |
| RC correlation, 500 worst routed paths | 3% mean, 10% worst | 1.52% and 5.61% |
| scan shift through all 8 chains of the final netlist | no wrong bit | 0 wrong |
| four-state reset simulation: no control output unknown | none | pass on the RTL and the final netlist |
| datapath clock gate: no edge while frozen or idle | none | pass |

Gate-level simulation of the synthesized and final netlists, equivalence, the
RTL comparison, structure, crossings, placement, macros, grid and goals passed.
The IHP extra rule sets were left out of DRC, as sign-off does at a release of
over 10,000 cells, and metal density was not checked.

The flow's slack and sign-off's, by stage, are given in the integration notes
and in `runs/runs.rst` (`make run-table`). The setup gap at the routed database,
0.754 ns in run S2, was closed at its causes before routing: the estimates now
carry the kit's 12% capacitance spread at the slow and fast corners, weak cells
are kept off long wires, SRAM capture registers stand beside their pins, hold
delay cells for scan go to the scan inputs, and setup is repaired after global
routing. The three ECO rounds then only repaired hold at the fast corner (from
+0.021 ns to +0.064 ns) and one clock pin's slew.

## RTL freeze

The RTL was frozen at commit 973c3e0, with the outline above fixed in the flow
and the specification. A later RTL change needs a reason from a report, a review
or a failing test. One has been made since: commit 144d926 accepts a drive 32
cycles after the last accepted sample, from finding C5 of the review of the
changed plan (the design review table).

## Using the repository

The tools are the installed OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with read_slang, Verilator, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. The
sign-off command `signoff` is required: it is the project's sign-off, and only its
SIGNOFF PASS counts as signed off.

The test command, which CI runs, is:

```
make ci
```

It runs the sign-off function checks on the RTL (lock, design, bench, coverage and
mutants) and the datapath clock gate check, the same on ECO 1's patched copy
(`signoff/woodruff_cem_eco1.toml`), then the flow through global
placement with the floorplan and scan check, its planted-fault test, and
`signoff run --early` on the placed database. It prints a passed and failed count
and fails if any part failed. `.ci/run` installs Make, rsync, Python and Icarus
Verilog from the distribution and runs it with an empty HOME.

| target | result |
|---|---|
| `make platform` | technology set-up generated from the installed kit under `build/flow/platform` |
| `make synth` | synthesis, `build/flow/results/1_synth.v` |
| `make place` | floorplan, power grid, scan, global and detailed placement |
| `make ci-flow` | flow through global placement and its checks |
| `make cts`, `make route`, `make final` | clock trees, routing, fill and GDS |
| `make eco` | three ECO rounds on sign-off's parasitics of the routed layout, and the final GDS |
| `make power-sources` | the IR feed points, written into `signoff/woodruff_cem.power.toml` |
| `make signoff` | release 1.0's layout to GDS through its ECO rounds, every own check and the full sign-off run compared with `runs/signoff.csv`, then ECO 1 and its sign-off in three modes, and the current release's hand-off views |
| `make signoff RECORD=1` | the same, with the sign-off figures written to `runs/signoff.csv` |
| `make handoff` | the hand-off views of the final database under `build/handoff`, and their checks |
| `make scan-sim` | shift through all 8 scan chains of a placed or routed netlist |
| `make xcheck` | four-state reset simulation of the RTL and a netlist in Icarus |
| `make gate-check` | edges of each pipeline's gated datapath clock while frozen, idle and in one pass |
| `make stage-margins` | setup margin per clock after placement and after the clock tree |
| `make rc-correlation` | global-route delay estimate against extraction on the 500 worst routed paths |
| `make rc-fit` | the per-layer and via RC fitted again on the last build's nets |
| `make run-table` | the flow's and sign-off's slack by stage and ECO round |
| `make image` | layout picture of the placed design |
| `make eco1-src`, `make eco1-synth` | ECO 1's patched copy under `build/eco1/src`, and its synthesis with the released settings |
| `make eco1-layout` | ECO 1 on `7_3_eco.odb`: matched edits, placement, scan, clock leaves, incremental route (`8_1` to `8_4`), then the released full ECO round with fill (`9_1_eco`) |
| `make drc-extra` | the kit's DRC runner with its extra rule set on ECO 1's GDS, a record outside sign-off |
| `make eco1-signoff` | ECO 1's own checks (matcher, scan shift, four-state, gate check) and its sign-off run |
| `make eco1-match-check` | the net matcher on release 1.0 against itself, and on a netlist with one gate changed, which it must fail |
| `make eco1-image` | layout picture of the ECO with its new cells marked |

Every own check has a target or a sign-off `[[fault]]` entry that plants a fault
or reads a bad input and expects it to fail (`check-floorplan-faults`,
`scan-sim-faults`, `xcheck-faults`, `handoff-faults`, and the `datapath_gate_open`
fault for `gate-check`).

`build/` holds every output and is not committed.

## Documents

- `doc/spec.rst`: block specification, the plan of record with floorplan and clocking
- `doc/interface.rst`: ports, registers and access rules
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: integration notes for the chip, with the hand-off views
- `runs/runs.rst`: table of runs and their records

## Open items and known limits

- The IHP density rules were not run. The kit's extra rule set was started on
  release 1.1's layout outside sign-off (`make drc-extra`, record 2.18) and had
  not ended after 211 minutes; its result is not known. The kit's main set in
  the same run gave 16 off-grid pin markers, all inside the kit's SRAM cells.
- The IR analysis assumes the chip's TopMetal2 straps every 75.6 um per supply
  (specification, section 8.4). The chip's integration must confirm it.
- Three mutants survive. Two are equivalent at every port: the first stage of
  the core's access-request synchroniser without reset (the fabric raises no
  request until it has seen the core running), and the coefficient SRAM read
  during writes (read data is used only after a read of its own). The third,
  the pipeline clock-gate enable held at 1, changes only activity; the bench may
  not look inside the design, so `make gate-check` tests the gated clock
  instead and fails on that fault. The arguments stand beside the bench's
  nearest checks.
- The ECO times the nets it creates without wires until the next extraction, so
  hold repaired to 60 ps read +0.023 ns at the next extraction in round 1 of run
  C2, and the second round finished it.
- Capture mode runs at the shift clock only; no at-speed capture is signed off.
  Its removal margin of `rst_core_n` at the core reset synchroniser is +0.003 ns
  at the fast corner (run R3).
- The hand-off timing models carry no on-chip variation: the chip adds the
  derate and the input-check margin that each model's header states
  (integration notes, section 14.3), a margin checked on 12 input checks in
  functional mode at the slow corner only. The abstract leaves the strip along
  the south boundary below the block's shapes unobstructed (section 11).
- `signoff`'s port-register skew, insertion delay and utilization figures stand
  in for own scripts, because the command measures them.
