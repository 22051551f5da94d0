# Bakewell-VPU

Bakewell-VPU is a four-lane mixed-precision vector unit for one core of a
server processor, built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V,
100 C). It takes decoded vector operations from the scalar core, holds 32
registers of 2,048 bits striped over four lanes, and runs FP32, FP16 and BF16
multiply-add (one FP32, two FP16 or BF16, or one widening BF16 product into
FP32 per lane and cycle), loads, stores, slides and moves. The top level
(`vpu_top`) holds dispatch, issue with the chaining scoreboard and width tags,
the load and store data queues (eight 128x64 SRAMs), the slide network, the
register port and the interface to the black-box droop and thermal sensor. The
lane (`vpu_lane`) is a hardened partition used four times, each with four
64x64 register-file banks. The Bakewell-VPU Specification gives the design,
its floorplan and clocking, and the Bakewell-VPU Interface Specification what
is seen at the ports and registers (both in `doc/`).

![Assembled top level](doc/images/vpu_top_assembled.png)

The picture shows the assembled top level from its merged GDS, with the
power mesh on M7 to M9 hidden (the command of `make top-gds-picture`, run
by hand on run `release_0c70636`, whose lane and top are signed off): the four
lanes in a row along the north
edge, each with its four register-file banks at its north edge, and the
strip along the south with the load-queue SRAMs at its west end, the
store-queue SRAMs at its east end and the sensor on its south edge. The
top's own routed picture, `doc/images/vpu_top_routed.png` (the command
of `make top-picture`), is from the same run. The routed lane,
`doc/images/vpu_lane_routed.png` (`make lane-picture`), is release 2.0's
signed-off lane of run `release_40d5ce9`.

## Status: release 2.0 in development, both levels signed off

The head of the main branch is the base-layer rebuild for release 2.0:
ECO 1 merged into the RTL, and both levels rebuilt to win back power and
hold buffers, to balance the top's clock into the lanes and to add spare
cells (Bakewell-VPU Specification, section 13, reviewed as Y1 to Y10).
**Both levels are signed off at commit 0c70636: SIGNOFF PASS vpu_lane and
SIGNOFF PASS vpu_top.** Release 2.0 is not released: `make signoff` exits
1 on the project's flat timing at SS (below), the lane's hold is 0.5 ps
under release 1.1's, and `signoff run --release` has not run on the top.

The sign-off figures below come from the sixth release run, a clean
clone of commit 0c70636 built by one `make signoff NUM_THREADS=12
SIGNOFF_JOBS=3` with nothing changed while it ran (run `release_0c70636`,
record `runs/release_0c70636.rst`). The head builds the same layout: one
`make -j 2 top-final NUM_THREADS=12` of commit 41626e8 from an empty
build folder (run `top_final_41626e8`, record
`runs/top_final_41626e8.rst`) gave every stage the inputs of that run and
the same DEF, netlists, views and GDS; `make signoff` has not run at the
head. The top's clock tree carries no non-default
rule (`flow/vpu_top/clock.tcl`); its detailed route ended without
violations after six iterations, and the ECO's route after four.

- **`vpu_lane`: SIGNOFF PASS**: setup +14.4 ps, hold +4.4 ps, power
  16.38 mW, utilization 52.6%, IR drop 0.19%, 17,458 placed cells; the
  same sign-off figures as runs `release_40d5ce9` and `release_0f82240`,
  where `signoff run --release` also gave **SIGNOFF PASS vpu_lane** (not
  run on this build).
- **`vpu_top`: SIGNOFF PASS** (29 passed): setup +35.2 ps at SS, hold
  +10.4 ps at FF, power 89.15 mW, IR drop 0.55%, 28,275 placed cells,
  `routing`, `lvs`, `drc` and `levels` passing with no router or DRC
  violation.
- **The floorplan check** ran in the release run on the top that it
  built: every target met (aspect, pin edges, lanes in a row with
  channels of at most 10 um, the sensor and its halo, the SRAMs' sides,
  layers, chains).
- **Flat timing and the project's checks** on the final netlists and
  sign-off's parasitics: scan shift on both netlists and the four-state
  reset simulation pass; flat timing at FF in the functional mode passes
  (hold +4.4 ps); **at SS it fails**, setup -7.4 ps from the port
  `scan_in[14]` to `u_lane3/op_limit0_pin[0]_reg/SI` through a 184.6 ps
  hold buffer in the lane (-11.4 ps in run `release_0f82240`), so `make
  signoff` ends with `signoff: base failed`. The lanes' mean register
  arrivals are within 6.5 ps of the top's. Flat timing in shift,
  `check_targets` (top hold buffers 2,698, lane 508; spare cells 368 and
  192) and `check_lane_loads` (heaviest lane output load 26.39 fF) pass.

The ECO's `flow/lib/eco_vt.tcl` found no path under its 5 ps margin and
no pin over its slew limit in run `release_0c70636`, and swapped nothing.

**Release 1.1 stands on commit b3a3407** (layout from commit cb744c9, run
`release_cb744c9`): release 1.0 with ECO 1. `vpu_top_eco1`, the changed
top, gives **SIGNOFF PASS** and `signoff run --release` gives **SIGNOFF
PASS vpu_top_eco1**. It is built by `make signoff` on that commit.

**Release 1.0 stands on commit 580ccfd** (run `release_580ccfd`);
`vpu_lane` and `vpu_top` give SIGNOFF PASS. It is built by `make signoff`
on that commit.

### Release 2.0 so far

Release 1.1's power was measured by class before any change (run
`power_b3a3407`). Each macro's Liberty charges 1.345 pJ at every edge of
its read and write clocks, accessed or not, so the 24 macros' clock edges
took 116 of the block's 182.3 mW; the lane's 1,478 hold buffers and 90
delay buffers took 0.06 and 0.16 mW of its 30.6 mW. The changes at the
head:

- **Macro clock gating.** Each SRAM wrapper clocks its macro through one
  clock gate enabled by the read or the write enable, so a lane bank is
  clocked in 26.2% of the workload's cycles and a load-queue SRAM in 13.4%.
- **Hold.** Lane inputs launched by top flops get a 25 ps minimum delay,
  hold repair may use the kit's hold cells, and the top reads the lanes
  through their early and late views with no 0.80 derate.
- **Clocks.** The macros' gates stand at their macros as `ICGx3`, and the
  lanes' clock pins get a trunk of their own from the clock port, trimmed
  to the mean register arrival less the lanes' insertion.
- **Scan and outputs.** Each lane chain ends within 10 um of its
  `scan_out` pin, and the lane's outputs are timed with 30 fF.
- **Spare cells.** About 1% of each level's cells in clusters (192 in the
  lane, 368 in the top), listed by region in the integration notes,
  section 12.1.
- **Measurement.** `scripts/power_classes` counts power and cells by class
  (hold buffers on both builds by one script), and `make lane-power
  top-power` estimates the workload's power at any stage.

The targets of release 2.0 against the figures so far are given below,
each naming its run: `release_0c70636` (commit 0c70636; lane and top
SIGNOFF PASS), `release_0f82240` (commit 0f82240; lane SIGNOFF
PASS, top SIGNOFF FAIL on `routing`, `lvs` and `levels`),
`release_40d5ce9` (commit 40d5ce9; lane sign-off, SIGNOFF PASS),
`release_2919f7f` (commit 2919f7f; the routed and ECO'd
top, whose sign-off stopped after `lvs`) and `release_d59ddad` (commit
d59ddad; the top's ECO and partial sign-off).

| Target | Bound | Release 1.1 | Release 2.0 so far |
|---|---|---|---|
| Lane power | at most 27.5 mW | 30.60 mW (sign-off) | 16.38 mW at sign-off (`release_40d5ce9`) |
| Block power | at most 164.0 mW | 182.31 mW (sign-off) | 89.15 mW at the top's sign-off (`release_0c70636`); `release_0f82240`'s sign-off read 23.62 mW, not explained |
| Lane hold buffers | at most 739 | 1,478 | 508 (`release_0c70636`, `scripts/check_targets.tcl`) |
| Top hold buffers | at most 4,412 | 8,825 at global route | 2,698 after the ECO (`release_0c70636`, `scripts/check_targets.tcl`) |
| Lanes' clock | mean register arrival within 10 ps of the top's, flat, SS | +21.1, -26.7, -49.6, +36.7 ps | +6.5, +4.2, +2.8, +5.4 ps after the ECO (`release_0c70636`, flat timing, func SS) |
| Lane outputs | within 278 ps in flat timing; load at most the lane SDC's 30 fF | scan_out up to 371.5 ps; loads up to 29.6 fF | at most 247.7 ps (`u_lane0/cmp_valid`), scan_out at most 224.9 ps; loads at most 26.39 fF (`release_0c70636`, flat timing func SS and `check_lane_loads`) |
| Lane utilization | 53% within a point | 53.5% | 52.6% (`release_0c70636`) |
| Lane outline | at most 6,750 um2 | 77.76 x 85.86 um | 77.76 x 86.40 um (6,718.5 um2), following synthesis by one row pair |
| Die | 345.06 x 139.05 um, at most 48,600 um2 | 345.06 x 139.05 um | 345.06 x 139.59 um (48,166.9 um2), following the lane |
| Setup / hold | at least release 1.1's | lane +3.0 / +4.9, top +33.0 / +2.7 ps (sign-off) | lane +14.4 / +4.4 ps at sign-off (`release_0c70636`): hold 0.5 ps short; top +35.2 / +10.4 ps at sign-off (`release_0c70636`) |
| Spare cells | about 1% of each level | none | lane 192 (1.10%), top 368 (1.31%), each quadrant a tenth or more (`release_2919f7f`) |

### ECO 1 at the head

ECO 1 (`ALARM_CTRL[11:4]`, `STOP_HOLD`) is part of the RTL, the
testbench's twelve runs and `design.json`, as release 1.1 defines it.
ECO 1's patches, its ECO stage and its sign-off configuration
(`eco/`, `signoff/vpu_top_eco1.toml`) serve only release 1.1's layout,
which is edited from release 1.0's database, so they stay on release
1.1's commit and are not at the head; `vpu_top` now signs off the merged
design. The locked limits `signoff/vpu_top_eco1.limits.toml` stay in
`signoff/` as a copy of the lock. `scripts/eco_cones`, which finds a
functional patch between two netlists, stays for the next metal-only
change. On release 1.1's commit the `[frozen]` comment of
`signoff/vpu_top_eco1.toml` still says that the old cones' 46 dead gates
are removed, above the note that 43 of them stay (they stay, integration
notes section 12); that commit is not changed, and the file is not at the
head.

## Targets and results

Sign-off figures are on extracted parasitics with 5% OCV; figures that rest
on the SRAMs' typical-only views (derated 10%) or on the sensor's single set
of figures are estimates. All figures are from run `release_580ccfd` (release 1.0). Release 1.1 changes only the top: its sign-off (run `release_cb744c9`) gives setup +33.0 ps, hold +2.7 ps, cell area 4,567.4 um2, power 182.31 mW and IR drop 1.12%; flat timing gives setup +10.2 ps at SS and hold +2.5 ps at FF; the clk chains of up to 765 flops shift in 7.65 us; the other rows stand as in release 1.0.

| Target | Specification | Measured |
|---|---|---|
| Clock, core | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | lane +3.0 ps worst setup at SS; top +33.6 ps; flat +10.2 ps |
| Hold | 8 ps uncertainty, every corner | lane +4.9 ps; top +9.7 ps at FF; flat +2.7 ps at FF |
| Register port | 200 MHz, asynchronous, 2 ns each way | constrained by port budgets and `set_max_delay` on the crossings; met at sign-off |
| Scan shift | 100 MHz | shift setup +1,050.4 ps flat at SS; 20 chains shift on the final netlists |
| Uncertainty, derates | setup 33 ps, hold 8 ps; 5% OCV, 10% on typical-only views | in every SDC (the lanes' arcs at the top 0.80 early); the sdc check passes at both levels |
| Modes, scan, gating | func and shift; full scan; clock gating | 4 chains per lane (2,263 flops), 16 top chains continuing them and 4 of the top's own, 14,418 flops in 20 chains; 49 clock gates per lane, 68 in the top |
| SLVT share | at most 32% | 0.5% of the assembled block's 107,343 cells |
| Port budgets | dispatch in 500 ps, load in 555 ps, store out 555 ps, completion out 500 ps | met at sign-off (slack); port skew 72.6 ps at the top and 25.1 ps in the lane, within the clocks check |
| Outline | rectangle near 2.5:1, lanes north, strip south | die 345.06 x 139.05 um (2.48:1) |
| Lane channels | at most 10 um | 9.89 um |
| Lane utilization | 53% within a point | 53.5% | 52.6% (`release_40d5ce9`) |
| Layers | lanes M1 to M6 with a third of M6 for the top; top to M7; M8, M9 power | 35.0% of the lane's M6 tracks free; top routed on M2 to M7 |
| Sustained workload | each lane delivers a result in at least 90% of cycles | 100.00% in every lane |
| Fixed latencies | bank read to write within 10 cycles; droop stop within 4 cycles | both held by RTL assertions in every bench run |
| Static IR drop | 3% per rail (lane 1%, top 2%), 2% at the sensor's pins | lane 0.40% VDD, 0.37% VSS; top 1.03% VDD, 1.12% VSS; sums 1.42% and 1.49%; sensor pins 0.05% |
| Lane clock insertion | 245 ps (specification, section 9.5) | 245.0 ps mean at SS extracted, skew 46.0 ps; 242.2 ps in flat timing |
| Cells, lane | about 24,000 as placed | 14,411 at synthesis, 18,380 routed without taps (corrected in the specification) |
| Cells, top's own logic | about 15,000 as placed | 21,157 at synthesis, 33,823 routed without taps (corrected in the specification) |

## Closed

- The Bakewell-VPU Specification, the Interface Specification, the Design Review table (R1 to R12, C1 to C7, S1 to S6, T1 to T3, U1 to U3, V1 to V6, W1 to W3, and X1 to X7 for ECO 1) and the integration notes (`doc/integration.rst`).
- Bit-exact reference model (`model/`) and the generated bench cases. The model has no registers, so ECO 1 does not change it.
- The whole RTL at full size, frozen at commit e34047f for release 1.0; ECO 1's change is merged at the head.
- The self-checking testbench: the ten runs of release 1.0 and two runs of ECO 1; bench, mutants and coverage in CI for `vpu_top` and `vpu_lane`.
- Constraints by mode at both levels; `signoff run --early` passes at both levels and on ECO 1's netlist.
- Release 1.0: both levels from synthesis to GDS, SIGNOFF PASS from one clean-checkout `make signoff` (run `release_580ccfd`), rebuilt exactly and signed off again in run `release_2b38838`, and rebuilt exactly in a clean clone in run `release_cb744c9`.
- Release 1.1: ECO 1's layout (run `release_cb744c9`, commit cb744c9) with SIGNOFF PASS for `vpu_top_eco1`, its `[frozen]` table and goals met, and `signoff run --release` gives SIGNOFF PASS vpu_top_eco1.
- ECO 1 as a scripted stage on release 1.0's final database, with its own sign-off configuration (on release 1.1's commit).
- Hand-off views of release 1.1 (`make eco1-views eco1-hold-views` on its commit): GDS, LEF, early and late Liberty at SS, TT and FF, netlist, SPEF and SDC per mode for both levels, and the sensor's views; all read back, and every Liberty arc checked against its routed database.
- Release 2.0's lane: SIGNOFF PASS from the clean-checkout `make signoff` of commit 40d5ce9, and SIGNOFF PASS with `--release` (run `release_40d5ce9`); the same again in runs `release_0f82240` and `release_0c70636`.
- Release 2.0's top: SIGNOFF PASS from one clean-checkout `make signoff` of commit 0c70636 (run `release_0c70636`), with no router violation after the detailed route or the ECO.
- The top's floorplan targets are a step of `make signoff` (a missing top database fails), and runs `release_0f82240` and `release_0c70636` met every one of them on the tops that they built.
- The project's own checks (`scripts/`), run on the final netlists and parasitics, and each shown failing on a damaged input (`tests/checks/run.sh`).
- Each stage gets only its own target's variables: every target-specific variable of the Makefile is private to its recipe, so `make top-final` and `make top-netlist` build the lane's GDS and netlist from an empty build folder (run `top_final_41626e8`). `tests/flow/check_stage_vars.py`, a step of `make ci`, checks eight goals with a stand-in stage command, and fails on the Makefile with `private` removed (`tests/checks/run.sh`).

## Open

Release 2.0 is open. What it still needs:

- **Flat timing at SS.** -7.4 ps in the functional mode from `scan_in[14]`
  to `u_lane3/op_limit0_pin[0]_reg/SI`, through a 184.6 ps hold buffer in
  the lane (run `release_0c70636`; -11.4 ps in run `release_0f82240`).
  It is the one step of `make signoff` that fails, so the target exits 1.
- **`signoff run --release`** has not run on the top of release 2.0.
- **The router's report after an ECO.** On run `release_40d5ce9`'s ECO
  layout the router named 342 violations in a session that read the
  routed database back, which the sign-off's `drc` and `routing` did not
  find; that layout's clock tree carried non-default rules. In run
  `release_0c70636` the ECO's route ended with none named. The ECO
  reports what the router names and does not fail on it.
- **Power.** 89.15 mW at the top's sign-off of run `release_0c70636`,
  against 23.62 mW at that of run `release_0f82240`; the lower figure has
  not been explained.
- **Lane hold.** +4.4 ps at sign-off (runs `release_40d5ce9` to
  `release_0c70636`), 0.5 ps under release 1.1's +4.9 ps, which release
  2.0 is to keep.
- **The lane's outline** follows its synthesized area and grew by one row
  pair (77.76 x 86.40 um); the top's die follows it (345.06 x 139.59 um).
- **Sign-off reads one Liberty a corner** for a hardened block, so the
  top's sign-off reads the lanes' late view at SS and TT and their early
  view at FF; hold at SS and setup at FF across the lane boundary rest on
  flat timing of both netlists.
- **Power estimates.** The project's own estimate reads logic and repair
  buffers 4 to 5.5 times higher than sign-off on the same database, so
  only its SRAM, clock and hold classes are quoted. The block's 89.17 mW
  is sign-off's figure on a layout that missed setup (run
  `release_2919f7f`).
- **Pictures.** The routed lane is of run `release_40d5ce9`, whose lane
  sign-off figures runs `release_0f82240` and `release_0c70636` repeat;
  the routed top and the assembled GDS are of run `release_0c70636`.
- **`tests/checks/run.sh`** has not run as a whole on a release-2.0 build
  (it last ran on run `release_2919f7f`'s build, where every bad input
  failed as it should); its router-report cases and its case of the
  stage-variables check were run on their own.

Release 1.0 and release 1.1: nothing failed at sign-off or in the
project's own checks. The following weaknesses of those releases stay
open:

- **The release run was not one `make signoff`.** Release 1.1's build ran as several invocations: release 1.0 rebuilt in a clean clone at commit 0b75a9d, and ECO 1 with its sign-off in the build folder of run `release_2b38838` at commits 1795326 and cb744c9; release 1.0's sign-off was not run again in this session (record `runs/release_cb744c9.rst`). A single clean-checkout `make signoff` of the release commit has not been run.
- **ECO 1 leaves 43 dead gates.** The old cones' gates that drive nothing after the patch stay on the die with their inputs on live nets, so that the nets feeding them keep their wires (integration notes, section 12). They cost a little leakage and switching power, and they are not spare cells.
- **Hold at ECO 1's new flops is thin.** The first round repaired hold with the flow's 10 ps margin on estimated wires; on the extracted layout the worst hold is +2.7 ps (`stop_hold[0]_reg/SI`, FF), and the hold round repairs only a miss, since a second detailed route rewires about 50 untouched nets and the goal on rerouted nets would fail (497 of 500 with one route).
- **The router rewires untouched nets.** A detailed route of release 1.0's unchanged database found violations by 30% of its first iteration, with or without fill; ECO 1's single route rewired 275 nets that no edit touched, most of them clock nets far from the change (run `eco1_dev`, section 4). A later ECO has little room under the same goal.
- **Lane `scan_out` pins.** They are reached 336.9, 283.8 and 371.5 ps after the top's mean register arrival at SS in lanes 0, 1 and 3, over the lane's 278 ps side of the budget, with positive path slack. The cause is now known: each lane chain ends on a functional flop 79 to 119 um from its pin, and the top's clock reaches the lanes' clock pins unevenly (224.2, 176.4, 153.5 and 239.8 ps against a balanced 203.1 ps) and loads the pins with up to 21 fF against the lane SDC's 10 fF. The fix for the next lane rebuild is in the integration notes, section 9.1; the lane is not rebuilt.
- **Uneven lane clock pins and output loads.** The same uneven clock leaves the functional outputs of lanes 0 and 3 only 12.1 and 17.9 ps inside the 278 ps; 189 of the lanes' 576 outputs see more than the lane SDC's 10 fF at the top, up to 29.6 fF.
- **Hold into the lanes rests on flat timing.** The top's own sign-off (in both releases) reads the lanes through release 1.0's single-table Liberty, whose hold requirements at inputs are up to 30.8 ps short; the 0.80 early derate covers delays only. Flat timing of both levels covers those paths.
- **The early and late views' check** covers the functional mode, clock slews up to the SDC driver's, and delays and checks but not transition tables.
- **Sign-off's bench does not compare the stop's release cycle.** Sign-off keeps its bench outside the design, so the cycle-exact check at the lane pins and `stop_top` runs only in the project's bench (`tb/run.sh` with `tb/vpu_stop_probe.sv`); in sign-off's runs the RTL assertion of `vpu_sensor_if` checks both edges, and in sign-off's mutant runs, which leave assertions out, a stop-timing mutant is caught only through the ports.
- **Bench run time.** Without the probe the twelve runs took 52.7 s on a loaded machine, against sign-off's advice of 40 s for all runs together; they have not been timed on an idle machine.
- Flat timing's hold margin is thin (worst +2.7 ps at FF in release 1.0, into lane 0 from `scan_in[1]`).
- Cell counts: the lane lands under its 24,000-cell estimate and the top's own logic over its 15,000-cell estimate; the specification gives the sizes as built. Neither is padded or cut.
- Shift time: in release 1.0 the clk chains of 757 flops set it (757 cycles, 7.57 us at 100 MHz); in release 1.1 ECO 1's 16 flops lengthen chains 16 and 17 to 765 and 763, and chain 16 sets it (765 cycles, 7.65 us; run `release_cb744c9`). The reg_clk chain holds 41 flops (integration notes, section 6).

## Using the repository

The test command, run by `.ci/run` on every landing:

    make ci

It runs the model's own tests, checks that the generated cases are current,
the four-state reset simulation, the check that every flow stage gets
only its own target's variables (`tests/flow/check_stage_vars.py`, which
runs make with a stand-in stage command from an empty build folder),
`signoff run --only
lock,design,bench,mutants` at both levels (with coverage for the top), the
lane's flow through global placement with its constraint, macro and supply
checks and the floorplan check, and `signoff run --early` at both levels.
It ends with a line `N passed, N failed`.

`make signoff` builds both levels to GDS, the hand-off views with their
early and late Liberty (`make views hold-views`), the sign-off of
`vpu_lane` and `vpu_top`, and the project's own checks, the floorplan check
of the top that it built among them (there a missing top database fails).
A level counts as passed only with the verdict SIGNOFF PASS: SIGNOFF OPEN,
which exits 0 with rows in `tb/pending`, fails the run. Releases 1.0 and
1.1 are each built by `make signoff` on their own commits (580ccfd and
b3a3407).

Other targets: `make views`, `make lane-final`, `make top-final`, `make
top-picture`, `make lane-picture`, `make top-gds-picture`, `make flow`,
`make model` (regenerates the cases). `scripts/excerpts FILE` writes the
excerpts that a run record quotes from a finished build.

Tools the project needs, as installed on the build machine: `signoff` 1.6
(the sign-off command; only its SIGNOFF PASS signs the design off), OpenROAD,
Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11,
`flock` (util-linux) and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/common`, `rtl/lane`, `rtl/top` | SystemVerilog, one module per file |
| `views/sram`, `views/sensor` | macro models; the sensor's LEF, Liberty and model |
| `model/` | bit-exact reference model and case generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated cases, unit benches and the checks of the flow and of the project's scripts |
| `flow/` | Tcl flow library, per-block setup, floorplan, power, clock and SDC |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
