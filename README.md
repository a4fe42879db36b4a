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

![Routed layout, run F1](runs/woodruff_cem_routed.png)

The picture shows run F1 after routing: the waveguide and circulator SRAMs on
the north and south edges, the coefficient SRAMs back to back on the centre
line, and the klystron table on the west.

## Targets and results

The block is **not signed off**. Runs F1 and F2 took it from synthesis to GDS,
and sign-off on the F2 layout still fails setup at the slow corner, hold at scan
inputs, clock slew on two pins and slew and load limits, and two of the
project's own checks fail on F1. The
open items with their figures are in `signoff/pending`. Each figure below names
its run and the commit that made it. Runs are described in `runs/runs.rst`.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, clk_core, slow corner with 5% OCV, extracted | 0 ns | -0.410 ns on 26 endpoints | F2 sign-off, f8f9dbb |
| hold, every mode and corner | 0 ns | -0.081 ns on 9 scan-input endpoints (fast corner) | F2 sign-off, f8f9dbb |
| setup margin after placement, clk_core | 0.870 ns | +0.861 ns (8 threads), +0.948 ns (4 threads, global placement) | F1 and P3, 4af554b |
| setup margin after placement, clk_fabric | 2.0 ns | +7.050 ns | F1, 4af554b |
| setup margin after the clock tree | 0.435 ns and 1.0 ns | +0.602 ns and +6.970 ns | F1, 4af554b |
| port-register skew, clk_core | 0.5 ns | 0.347 ns, insertion delay 2.25 ns | F2 sign-off, f8f9dbb |
| station sample period (`bench_sample_cycles`) | 16 cycles | 16 | bench run workload, 4af554b |
| drive to last cavity output (`bench_latency_cycles`) | 56 cycles | 44 | bench run workload, 4af554b |
| utilization | 52% | 52.0% after global placement | P3, 4af554b |
| outline | 1.5:1, long side west to east | core 1,908 x 1,273.86 um, die 1,928.16 x 1,296.54 um (2,499,937 um2) | F1 sign-off, 4af554b |
| cells | 66,000 x 1.5 at synthesis | 95,023 with synthesis buffers, 46,659 logic cells | F1 sign-off and P1 |
| RTL line and branch coverage | 90% | 100% and 100% | signoff coverage, 4af554b |
| mutants caught | 85% and 70% | 93.3% and 95% | signoff mutants, 4af554b |
| routing and antennas | no violation | 0 and 0 | F1 sign-off, 4af554b |
| RC correlation, 500 worst routed paths | 3% mean, 10% worst | 20.9% and 47.3%, global-route estimate high | F1, 4af554b |
| static IR drop | 3% per rail | not run yet | |
| DRC and LVS | no marker | not ended yet | |

Gate-level simulation of the synthesized and final netlists, equivalence, the
RTL comparison, structure and crossings passed on F1. Power, IR drop, DRC, LVS,
rebuilt views, faults and the record have not been run to the end.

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
| `make signoff` | layout to GDS, the full sign-off run with `--record`, and every own check |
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

- Sign-off misses of run F2, listed with figures in `signoff/pending`: slow-corner setup (-0.410 ns on 26 endpoints from the combine register), hold at scan inputs (-0.081 ns), clock slew on two pins (169 ps against 150 ps), slew on the host coefficient enable and load on coefficient SRAM outputs.
- Own checks that fail: the placement margin at 8 threads (+0.861 ns against 0.870 ns) and the RC correlation (20.9% mean, 47.3% worst), whose per-layer RC is not yet calibrated against extraction.
- The flow's own extracted timing of F1 reads 2 ns better than sign-off on the same path; the cause is not found.
- Not run to the end: power, IR drop, DRC, LVS and the record. No ECO stage exists yet.
- Three mutants survive with no port-visible test: the first stage of the core's access-request synchroniser without reset, the pipeline clock-gate enable stuck at 1, and the coefficient SRAM's read enable during writes.
- Under Verilator the test-mode reset bypass takes effect one edge late, so the bench accepts the first or the second edge in test mode.
- `signoff`'s port-register skew and insertion delay figures stand in for an own script, because the command measures both.
