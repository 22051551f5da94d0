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
power mesh on M7 to M9 hidden (`make top-gds-picture`, run
`release_580ccfd`): the four lanes in a row along the north edge, each with
its four register-file banks at its north edge, and the strip along the
south with the load-queue SRAMs at its west end, the store-queue SRAMs at
its east end and the sensor on its south edge. The top's own
routed picture is in `doc/images/vpu_top_routed.png` (`make top-picture`)
and the routed lane in `doc/images/vpu_lane_routed.png` (`make
lane-picture`), both from the same run.

## Status: release 1.1

**Release 1.1 stands on commit COMMIT11**, run `RUN11`
(`runs/RUN11.rst`). It is release 1.0 with ECO 1, the droop stop's
programmable hold time, made as an ECO on release 1.0's final top
database. **Release 1.0 stands on commit 580ccfd** (run
`release_580ccfd`) and is unchanged: this commit's `make` rebuilds its
databases exactly, and the release run did so.

VERDICTS11

### What changed since release 1.0

- **ECO 1, the droop stop's hold time.** `ALARM_CTRL[11:4]` (`STOP_HOLD`,
  reset 0) keeps the stop asserted for `STOP_HOLD` cycles after the alarm
  flop clears, so an alarm hovering at the alarm level no longer stops and
  restarts the lanes every few cycles. Assertion at t+4 is unchanged, and
  with `STOP_HOLD` at 0 every cycle is as in release 1.0. The
  specification change was reviewed before the RTL patch was written
  (Design Review, X1 to X7). The frozen RTL, testbench and scripts are
  unchanged; the RTL, testbench and design-file changes are patches in
  `eco/`, applied to a copy by `make eco1-src`, and the layout change is
  the scripted stage `make eco1` on release 1.0's final database
  (`eco/eco1.tcl`, with the patch found by `scripts/eco_cones`). Release
  1.0 has no spare cells, so this is an all-layer change. Its own sign-off
  configuration `signoff/vpu_top_eco1.toml` holds a `[frozen]` table
  (ports, pins, pin order, outline, placement) and the ECO's goals.
- **Hold-safe Liberty views.** Both levels' hand-off Liberty is now an
  early view (read with `-min`, from the shortest paths) and a late view
  (read with `-max`, from the longest paths) at each corner, each checked
  against its routed database (`scripts/check_liberty_bounds.tcl`); no
  derate is needed at chip level. Release 1.0's single-table views stay
  as they were built.
- **Integration notes** (`doc/integration.rst`): the cause of the lane
  `scan_out` pins' late arrival and the fix that the next lane rebuild
  takes, each scan chain's length, the absence of spare cells, ECO 1's
  figures and the new views.
- `make signoff` runs release 1.0's checks and ECO 1's side by side.

### ECO 1 figures

ECOTABLE11

## Targets and results

Sign-off figures are on extracted parasitics with 5% OCV; figures that rest
on the SRAMs' typical-only views (derated 10%) or on the sensor's single set
of figures are estimates. All figures are from run `release_580ccfd`.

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
| Lane utilization | 53% | 53.5% routed |
| Layers | lanes M1 to M6 with a third of M6 for the top; top to M7; M8, M9 power | 35.0% of the lane's M6 tracks free; top routed on M2 to M7 |
| Sustained workload | each lane delivers a result in at least 90% of cycles | 100.00% in every lane |
| Fixed latencies | bank read to write within 10 cycles; droop stop within 4 cycles | both held by RTL assertions in every bench run |
| Static IR drop | 3% per rail (lane 1%, top 2%), 2% at the sensor's pins | lane 0.40% VDD, 0.37% VSS; top 1.03% VDD, 1.12% VSS; sums 1.42% and 1.49%; sensor pins 0.05% |
| Lane clock insertion | 245 ps (specification, section 9.5) | 245.0 ps mean at SS extracted, skew 46.0 ps; 242.2 ps in flat timing |
| Cells, lane | about 24,000 as placed | 14,411 at synthesis, 18,380 routed without taps (corrected in the specification) |
| Cells, top's own logic | about 15,000 as placed | 21,157 at synthesis, 33,823 routed without taps (corrected in the specification) |

## Closed

- The Bakewell-VPU Specification, the Interface Specification, the Design Review table (R1 to R12, C1 to C7, S1 to S6, T1 to T3, U1 to U3, V1 to V6, W1 to W3) and the integration notes (`doc/integration.rst`: views, clocks and resets, pins, power, sensor interface timing, lane budgets, flat timing and IR, cell counts).
- Bit-exact reference model (`model/`) and the generated bench cases.
- The whole RTL at full size, frozen at commit e34047f: four lanes with four banks each, eight data-queue SRAMs, the sensor as a black box with its LEF, Liberty (SS, TT, FF) and model. `OQ_DEPTH` is 2, the only depth the 10-cycle bound lets the operand path fill.
- The self-checking testbench: ten runs; bench, mutants and coverage (100% of lines and branches at the top) in CI.
- Constraints by mode at both levels; `signoff run --early` passes at both levels.
- Both levels: the Tcl flow from synthesis to GDS, and SIGNOFF PASS from one clean-checkout `make signoff` (run `release_580ccfd`).
- The top's detailed route converges to no violations with the router's normal iteration limit (10 iterations; no global-route overflow left after repair), and its ECO's layout signs off.
- The hold and slew ECO (`make top-eco`) runs as a scripted stage: EST-0104 and the route's DRT-1231 were found and fixed on small cases (`runs/eco_parasitics_probe.rst`), and it repairs hold to flat timing's figures.
- Hand-off views (`make views`): GDS, LEF, Liberty at SS, TT and FF each in a session of its own, netlist, SPEF and SDC per mode for both levels, and the sensor's views; all read back cleanly.
- The project's own checks (`scripts/`), run on the final netlists and parasitics, and each shown failing on a damaged copy of the final files (`tests/checks/run.sh`; on the release build all six, the boundary SPEF merge among them, fail as they should).
- Flat timing across both levels passes in both modes at SS and FF.

## Open

Nothing fails at sign-off or in the project's own checks; `signoff/pending` lists nothing. The following weaknesses stay open:

- The `scan_out` pins of lanes 0, 1 and 3 are reached 336.9, 283.8 and 371.5 ps after the top's mean register arrival at SS, over the lane's 278 ps side of the budget (by 58.9, 5.8 and 93.5 ps); the paths through them keep positive slack in both modes. The lane's own sign-off times those pins with its SDC's 10 fF load and the lane's clock alone; the cause inside the lanes was not examined.
- Both levels' Liberty views have one delay table an arc, from their late paths. The lane's is 1.16 to 1.23 times its shortest paths, which the top covers with an early derate of 0.80; the top's own hand-off Liberty is 1.12 to 1.62 times its shortest paths (lowest ratio 0.62 on `disp_ready` at SS), so an integrator must derate it early by 0.60 or less, or time hold flat (`runs/release_580ccfd.rst`, section 4).
- Flat timing's worst hold is +2.7 ps at FF, into lane 0's operand queue from `scan_in[1]`; the top's sign-off, with the lanes as Liberty cells, reads +9.7 ps.
- Cell counts: the lane lands under its 24,000-cell estimate and the top's own logic over its 15,000-cell estimate; the specification now gives the sizes as built. Neither is padded or cut.
- The top's scan chains (about 821 flops each, the reg_clk chain 1,537) set the shift time.

## Using the repository

The test command, run by `.ci/run` on every landing:

    make ci

It runs the model's own tests, checks that the generated cases are current,
`signoff run --only lock,design,bench,mutants` at both levels, the lane's
flow through global placement with its constraint, macro and supply checks and
the floorplan check, and `signoff run --early` at both levels. It ends with a
line `N passed, N failed`.

Other targets: `make signoff` (both levels to GDS with the top's ECO, the
hand-off views, the whole sign-off run of each and the project's own checks;
about four hours at 8 threads), `make views` (hand-off views in
`build/views`, read back in a fresh session each), `make lane-final`,
`make top-final`, `make top-picture`, `make lane-picture`,
`make top-gds-picture`, `make flow`, `make model` (regenerates the cases).
`scripts/excerpts FILE` writes the excerpts that a run record quotes from a
finished build.

Tools the project needs, as installed on the build machine: `signoff` 1.6
(the sign-off command; only its SIGNOFF PASS signs the design off), OpenROAD,
Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/common`, `rtl/lane`, `rtl/top` | SystemVerilog, one module per file |
| `views/sram`, `views/sensor` | macro models; the sensor's LEF, Liberty and model |
| `model/` | bit-exact reference model and case generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated cases and unit benches |
| `flow/` | Tcl flow library, per-block setup, floorplan, power, clock and SDC |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
