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

![Routed layout, run S2](runs/woodruff_cem_routed.png)

The picture shows run S2 after the ECO: the waveguide and circulator SRAMs on
the north and south edges, the coefficient SRAMs back to back on the centre
line, the klystron table on the west, and the TopMetal1 supply straps.

## Targets and results

Run S2, `make signoff` on a clean checkout (run S1) continued through a third
ECO round, ended **SIGNOFF PASS** with 28 checks passed and lock, frozen,
rebuilt, levels, faults and record not applicable there. One of the project's
own checks fails: the four-state reset simulation of the final netlist finds
`scan_out` unknown. That miss is in `signoff/pending`. Each figure below names
its run. Runs are described in `runs/runs.rst`.

| target | limit | measured | run |
|---|---|---|---|
| setup, clk_core, slow corner with 5% OCV, extracted | 0 ns | +0.054 ns | S2 |
| setup, typical and fast corners, both modes | 0 ns | +3.332 ns and +4.098 ns (func), +7.003 ns worst in shift | S2 |
| hold, every mode and corner | 0 ns | +0.058 ns (fast), +0.113 ns (typical), +0.212 ns (slow) | S2 |
| setup margin after placement, clk_core and clk_fabric | 0.870 ns and 2.0 ns | +1.295 ns and +7.377 ns | S1 (equal to F3) |
| setup margin after the clock tree | 0.435 ns and 1.0 ns | +0.942 ns and +7.112 ns | S1 |
| clock pin slew at the typical corner | 150 ps | 69 ps | S2 |
| port-register skew, clk_core | 0.5 ns | 0.201 ns, insertion delay 2.14 ns at the slow corner | S2 |
| slew, load and fanout limits, port buffers | Liberty and SDC | pass | S2 |
| station sample period (`bench_sample_cycles`) | 16 cycles | 16 | S2 bench |
| drive to last cavity output (`bench_latency_cycles`) | 56 cycles | 44 | S2 bench |
| utilization | 52% after global placement | 51.8% after global placement, 55.2% routed with repair cells | S1 and S2 |
| outline | 1.5:1, long side west to east | core 1,908 x 1,273.86 um, die 1,928.16 x 1,296.54 um (2,499,937 um2) | S2 |
| cells | 66,000 x 1.5 at synthesis | 95,023 with synthesis buffers, 46,668 logic cells | S2 |
| RTL line and branch coverage | 90% | 100% and 100% | S2 |
| mutants caught | 85% and 70% | 93.3% and 95% | S2 |
| routing and antennas | no violation | 0 and 0 | S2 |
| DRC (main, front-end, back-end and well rules) and LVS | no marker | 0 markers, LVS clean | S2 |
| static IR drop, fed at assumed TopMetal2 crossings | 3% per rail | 0.09% (1.07 mV) | S2 |
| power on the workload, typical corner | none set | 23.3 mW | S2 |
| RC correlation, 500 worst routed paths | 3% mean, 10% worst | 1.83% and 9.98% | S2 |
| scan shift through all 8 chains of the final netlist | no wrong bit | 0 wrong | S2 |
| four-state reset simulation: no control output unknown | none | RTL pass; final netlist: `scan_out[4:0]` unknown | S2 |

Gate-level simulation of the synthesized and final netlists, equivalence, the
RTL comparison, structure, crossings, placement, macros, grid and goals passed
in S2. The IHP extra rule sets were left out of DRC: on the F2 layout four of
the six sets ended with no marker and two had not ended after 100 minutes.
Sign-off's lock, frozen, rebuilt, levels, faults and record checks had nothing
to judge in S2: no lock copy stands beside a clean checkout (in the project's
checkout the lock check passes), no [frozen], [[rebuilt]] or [[fault]] entries
exist, and `--record` wrote `runs/signoff.csv` rather than comparing with it.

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
mutants), then the flow through global placement with the floorplan and scan
check, its planted-fault test, and `signoff run --early` on the placed database.
It prints a passed and failed count and fails if any part failed.

| target | result |
|---|---|
| `make platform` | flow platform generated from the installed kit under `build/flow/platform` |
| `make synth` | synthesis, `build/flow/results/1_synth.v` |
| `make place` | floorplan, power grid, scan, global and detailed placement |
| `make ci-flow` | flow through global placement and its checks |
| `make cts`, `make route`, `make final` | clock trees, routing, fill and GDS |
| `make eco` | three ECO rounds on sign-off's parasitics of the routed layout, and the final GDS |
| `make power-sources` | the IR feed points, written into `signoff/woodruff_cem.power.toml` |
| `make signoff` | layout to GDS through the ECO, the full sign-off run with `--record`, and every own check |
| `make scan-sim` | shift through all 8 scan chains of the placed netlist |
| `make xcheck` | four-state reset simulation of the RTL and a netlist in Icarus |
| `make stage-margins` | setup margin per clock after placement and after the clock tree |
| `make rc-correlation` | global-route delay estimate against extraction on the 500 worst paths |
| `make image` | layout picture of the placed design |

Every own check has a target that plants a fault or reads a bad input and
expects it to fail (`check-floorplan-faults`, `scan-sim-faults`,
`xcheck-faults`).

`build/` holds every output and is not committed.

## Documents

- `doc/spec.rst`: block specification, the plan of record with floorplan and clocking
- `doc/interface.rst`: ports, registers and access rules
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/runs.rst`: table of runs and their records

## Open items

- The four-state reset simulation of the final netlist finds `scan_out[4:0]` unknown after reset, because five core chains end on registers without reset. The RTL ties the scan outputs low, so the RTL run passes. The scan stitch must end each chain on a reset register, or gate the scan outputs with the scan enable.
- The IHP extra DRC rule sets are not run (see above).
- The IR analysis assumes the chip's TopMetal2 straps every 75.6 um per supply (specification, section 8.4); the chip's integration must confirm it.
- Setup closes with 54 ps at the slow corner only after the third ECO round, which resizes cells. The ECO times the nets it creates without wires until the next extraction, so its buffering read up to 0.5 ns optimistic on them (runs F3 and S1).
- Three mutants survive with no port-visible test: the first stage of the core's access-request synchroniser without reset, the pipeline clock-gate enable stuck at 1, and the coefficient SRAM's read enable during writes.
- Under Verilator the test-mode reset bypass takes effect one edge late, so the bench accepts the first or the second edge in test mode.
- `signoff`'s port-register skew, insertion delay and utilization figures stand in for own scripts, because the command measures them.
