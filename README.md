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
flat level on IHP SG13G2 with two cavity pipelines and seven SRAMs. Release 2.2
carries 33 islands of spare cells, so that a later fix can change the metal
layers alone, and a diffusion of its own beside every SRAM input and every
cell input that an SRAM drives, so that the antenna rule holds on the GDS.

![Release 2.2, run R8](runs/woodruff_cem_compact_diodes.png)

Layout of release 2.2 after its last ECO round, from run R8, with the spare
islands marked.

## 1 Targets and Results

The table gives the targets against sign-off's figures of run R3, the release
run of release 1.2, and of run R8, the release run of release 2.2 at commit
ec2ba38. A figure of another run names it. The stage margins and RC
correlation of release 1.2 are those of release 1.0's stages, rebuilt
unchanged in R3, R6 and R8. Release 2.1's figures are in record 2.25 of the
run records, and release 2.0's in record 2.23.

| target | limit | release 1.2, run R3 | release 2.2, run R8 |
|---|---|---|---|
| setup WNS, clk_core, slow, 5% OCV | 0 ns | +0.108 ns | +0.065 ns |
| hold WNS, fast | 0 ns | +0.065 ns | +0.059 ns |
| setup WNS, clk_fabric, slow | 0 ns | +6.098 ns (run C2) | +6.031 ns (flow, last round) |
| setup margin after placement, clk_core and clk_fabric | 0.870 and 2.0 ns | +1.037 and +7.311 ns | +1.119 and +7.357 ns |
| setup margin after the clock tree | 0.435 and 1.0 ns | +0.695 and +6.316 ns | +0.645 and +6.431 ns |
| port-register skew, clk_core, slow | 0.5 ns | 0.179 ns, insertion delay 2.21 ns | 0.237 ns, insertion delay 2.24 ns |
| static IR drop per rail | 3% | 0.119% (1.43 mV), VSS 0.100% (run C2) | VDD 0.094% (1.12 mV), VSS 0.096% (1.15 mV) |
| RC correlation, data-path delay of the 500 worst paths, mean and worst | 3% and 10% | 2.04% and 7.64% (run R6) | 2.41% and -8.50% |
| settle time of `scan_en` and `test_mode` in shift mode, slow | 40 ns period less the 10 ns budget and setup | 3.948 and 3.214 ns (run R6) | 13.822 and 2.661 ns |
| utilization after global placement | 52% (1.x), 60% (2.x), ±3 points | 51.9%, 55.7% routed | 60.2%, 64.3% routed |
| die area, core 1.5:1 | 2,499,937 um² (1.x), 2,175,000 to 2,180,000 um² (2.x) | 1,928.16 x 1,296.54 um (2,499,937 um²), core 1.498:1 | 1,800.48 x 1,209.60 um (2,177,861 um²), core 1.500:1 |
| clock pin slew, typical | 150 ps | 135 ps | 95 ps |
| clock buffer fanout | 8 | within | within, at most 8 |
| DRC (main, front-end, back-end, well) | no marker | 0 markers | 0 markers, the antenna deck by layer included |
| LVS | clean | 12 of 12 clean | 12 of 12 clean |
| routing and antennas | no violation | 0 and 0 | 0 and 0 |
| power on the workload, typical | none set | 23.7 mW | 22.5 mW |
| scan shift through all 8 chains | no wrong bit | 0 wrong bits | 0 wrong bits |
| capture removal of `rst_core_n` at the core reset synchroniser, fast | 0 ns | +0.003 ns | +0.248 ns |
| spare islands, items of the floorplan check on the last ECO round | as specified | none | 33 islands, every item passing, reach 203.3 um (200.6 um placed) |
| diffusions at the SRAM inputs and loads, floorplan check on the last ECO round | 60 um | none | 1,944 inputs within 57.5 um, 281 of 288 loads within 56.3 um, 7 loads at 62 to 92 um |
| sign-off | SIGNOFF PASS | release 1.0 and ECO 1, PASS on both, also with `--release` (runs R3, R6 and R8) | PASS, also with `--release` |

## 2 Releases

The table lists the releases. Runs R2 to R5 rebuilt release 1.0 with its
18 recorded figures unchanged. Run R6 at commit 5def6a8 rebuilt releases 1.0,
1.2 and 2.1 and signed them off again with the shift mode timing changes of
`scan_en` and `test_mode`, the RC correlation on data-path delay and the SRAM
clock uncertainty kept in the hold repair at global routing (record 2.26). Its
layouts read the same slack, area, power and wire length, and four figures of
each record changed, all from the shift mode's wider timing (record 2.27). Its
hand-off views give both pins arcs in the shift-mode models. Run R8 at commit
ec2ba38 rebuilt releases 1.0, 1.2 and 2.2, and sign-off passed on each;
release 1.x's 18 recorded figures were unchanged (record 2.31).

| release | ID | commit | run | change |
|---|---|---|---|---|
| 1.0 | 0x5743_0001 | 70f9494 | C2 | first release, signed off |
| 1.1 | 0x5743_0002 | 7f92e11 | R2 | ECO 1 adds STATUS.SATURATED, signed off |
| 1.2 | 0x5743_0002 | ba02c41 | R3 | capture mode, timing models of every mode, full ECO round, signed off |
| 2.0 | 0x5743_0002 | 97a8e0f | R4 | compact derivative of 1.2 on a 13% smaller die, signed off; its GDS was not read with the antenna deck by layer |
| 2.1 | 0x5743_0002 | 936ac90 | R5 | 2.0 with 33 spare-cell islands for a later metal-only fix, signed off without the antenna deck by layer, which marks four gates on its GDS (run A1) |
| 2.2 | 0x5743_0002 | ec2ba38 | R8 | 2.1 with a diffusion beside every SRAM input and load, SIGNOFF PASS with one own check missed (section 4) |

## 3 Building and Testing

The flow needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit (`$PDK_ROOT`)
and the installed sign-off command `signoff`, whose SIGNOFF PASS alone counts
as signed off. CI runs `make ci` through `.ci/run`. Outputs go to `build/`.

The table lists the main targets.

| target | result |
|---|---|
| `make ci` | sign-off's function checks on the RTL and ECO 1's copy, the gate check, and release 1.x and release 2.2 side by side through global placement with the floorplan check and its planted faults and `signoff run --early` (15 minutes on a clean clone at 4 threads each) |
| `make signoff` | release 1.0 to GDS, ECO 1 on it, every own check, sign-off compared with `runs/signoff.csv`, hand-off views, and release 2.2 beside them |
| `make release-signoff` | the same for release 1.2 alone |
| `RECORD=1`, `ECO1_RECORD=1`, `COMPACT_RECORD=1` | write every row, ECO 1's or release 2.2's to `runs/signoff.csv` |
| `make compact-TARGET` | a target of release 2.2, such as `compact-ci-flow`. `MACRO_DIODES=0 MACRO_EDGE_BLOCKAGE=0` builds release 2.1, and with `SPARE_ISLANDS=` (empty) too, release 2.0 |
| `make handoff`, `make compact-handoff` | GDS, LEF, Liberty and SDC per mode and corner, netlists, SPEF, and their checks, for release 1.2 and release 2.2 |
| `make compact-antenna-deck` | the copy of the kit's antenna deck that counts a diffusion from the layer that joins it, which sign-off runs on release 2.2 |
| `make drc-extra` | the kit's extra DRC rule set on ECO 1's GDS, outside sign-off |
| `make platform`, `synth`, `place`, `cts`, `route`, `final`, `eco` | the flow's stages |
| `make scan-sim`, `xcheck`, `gate-check`, `stage-margins`, `rc-correlation`, `check-floorplan`, `check-diode-faults` | own checks |
| `make test-controls` | settle time of `scan_en` and `test_mode` on sign-off's extraction, after each sign-off of `make signoff` |
| `make eco1-src`, `eco1-synth`, `eco1-layout`, `eco1-signoff`, `eco1-match-check` | ECO 1's patched copy, synthesis, layout, sign-off, matcher check |
| `make power-sources`, `rc-fit`, `run-table`, `image`, `eco1-image`, `congestion-map`, `spare-sites` | IR feed points, RC refit, slack by stage, layout pictures, congestion of a global route, placed logic and congestion around each spare island |

Each own check has a planted-fault target (`*-faults`) or a sign-off `[[fault]]`
entry. The documents are:

- block specification, with floorplan and clocking (`doc/spec.rst`)
- interface specification, ports and registers (`doc/interface.rst`)
- design review (`doc/design_review.rst`)
- integration notes, with the changes by release (`doc/integration.rst`)
- run records and table of runs (`runs/runs.rst`)

## 4 Open Items and Known Limits

Releases 1.2, 2.0 and 2.1 are signed off (runs R4, R5 and R6, records 2.23,
2.25 and 2.27 of the run records), releases 2.0 and 2.1 without the antenna
deck by layer: it marks four gates on release 2.1's GDS, up to a ratio of
238.3 against 200 (run A1, record 2.28), and release 2.0's GDS was not read
with it. Release 2.2 has SIGNOFF PASS (run R8, record 2.31), and the deck
finds no marker on its GDS, but one of its own checks fails and is listed in
`signoff/pending`: seven of the 288 SRAM loads, read-data registers of
pipeline 0's circulator, have their nearest diode 62 to 92 um away against
60 um, since no four free sites stood nearer after repair (runs R7 and R8).
The antenna deck by layer found no marker on their nets or on any other.

The other open items and known limits:

- The IHP density rules were not run, and sign-off leaves out the extra rule
  set at this size. `make drc-extra` on release 1.1's layout (record 2.18) gave
  16 off-grid pin markers in the main set, all inside the kit's SRAM cells,
  which sign-off treats as black boxes. Its extra set had not ended after 211
  minutes, and its result is not known.
- The IR analysis assumes the chip's TopMetal2 straps every 75.6 um per supply
  (specification, section 8.4), which chip integration must confirm.
- Three mutants survive. Two are equivalent at every port (the unreset first
  stage of the core's access-request synchroniser, and the coefficient SRAM
  read during writes). The third, the pipeline clock-gate enable held at 1,
  changes only activity, and `make gate-check` fails on it. The arguments stand
  beside the bench's nearest checks.
- An ECO round times its new nets without wires until the next extraction
  (in run C2, hold repaired to 60 ps read +0.023 ns, and round 2 finished it).
- In run R3 the full ECO round's estimate still reported 3 capacitance
  violations that sign-off's electrical check does not find, and its fix was
  not tried as a fourth full round on release 1.0's own database.
- Capture mode runs at the shift clock, and no at-speed capture is signed off.
  On release 1.2 the removal of `rst_core_n` at the core reset synchroniser is
  +0.003 ns at the fast corner (run R3). Releases 2.0 and 2.1 repair it in the
  flow and read +0.235 ns (run R4) and +0.256 ns (run R5).
- The ECO rounds' stamp holds the derivative's `ECO_PLACEMENT_TREES` setting,
  but not the kind of a round or ECO 1's own setting of it. Setup repair inside
  a full round runs on routed parasitics, and whether it meets the tree failure
  of RSZ-0074 when it adds buffers is untested.
- The congestion map is drawn from a fresh global route of the stage's
  database, not from the stage's own routing.
- Global routing's database does not always repeat byte for byte. In run R4,
  release 1.x's `5_1_grt.odb` differed from an earlier build in 743 bytes, and
  in run R5 release 2.1's differed from run Q2's, with equal logs. In run R6
  release 1.x's differed from run V1's in 743 bytes again. The cause was not
  found, and the routed databases were equal each time (records 2.23, 2.25 and
  2.27).
- The timing models carry no on-chip variation. The chip adds the derate and
  input-check margin of each model's header (integration notes, section 14.3),
  a margin checked on 12 input checks in functional mode at the slow corner
  only.
- The abstract leaves the strip along the south boundary below the block's
  shapes unobstructed (integration notes, section 11).
- Sign-off's port-register skew, insertion delay and utilization figures stand
  in for own scripts, because the command measures them.
- The spares are used by a later metal-only ECO, whose frozen check (base
  layers with no exception for the spares) is not run in this release. The
  hand-off check reads the netlist's ports but does not list the spare
  instances, which the floorplan check counts on the last ECO round.
- The RC correlation's planted fault raises the data nets' estimated
  capacitance by 25%. A rise of 12% moved data-path delay by about 4% and
  passed on release 2.1, whose estimate reads 1.05% low on average (record
  2.26). The error is taken of each path's own data-path delay, so a path of a
  few picoseconds, such as a reset recovery path, would read a large error;
  none is among the 500 paths of R6.
- `scan_en`'s change is timed by a 40 ns maximum delay from the pin, which
  leaves out the capture clock's arrival and the clock uncertainty, both
  within about 0.5 ns, beside slack above 22 ns in run R6. Its hold is
  checked against each clock as usual.
- Release 1.x's flow scripts hold the diode and edge-strip steps, which its
  settings leave off (`MACRO_DIODES = 0`, `MACRO_EDGE_BLOCKAGE = 0`). Run R8
  rebuilt it with sign-off's 18 recorded figures unchanged, and whether its
  databases repeat run R6's byte for byte was not checked.
- The diodes of release 2.2 stand within 60 um of the SRAM pins, but the layer
  of the branch that joins a diode to its pin is left to the router. Sign-off's
  antenna deck by layer judges the result on the GDS. A tied SRAM input's
  diffusion is its own tie cell, moved across from its pin.
- A later metal-only ECO on release 2.2 can neither move nor add diodes. A
  spare made into a new SRAM load has its island's two diodes, which may stand
  beyond the 60 um of the load item, so such an ECO must except that item for
  the spares it uses, with the deck by layer judging their nets.
- The planted faults of the diode items remove an input diode, take one off
  its net and move a load's diode out of reach. A tie moved away from its
  input and an SRAM clock diode left unconnected are not planted.
