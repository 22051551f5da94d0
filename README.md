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

![Placed top level](doc/images/vpu_top_placed.png)

The picture shows the placed top level (`make top-picture`, placement of
commit 8089152's flow, run `top_global_route_srams`): the four lanes in a
row along the north edge, the strip along the south with the eight
data-queue SRAMs turned in one row at its south edge, and the sensor with
its halo under the channel between lanes 1 and 2. That SRAM row does not yet
route (see below). The routed lane is in `doc/images/vpu_lane_routed.png`
(`make lane-picture`, run `lane_final_d333d04`).

## Status

The design is **not signed off**. Figures below come from commit ed31444
unless a row names another.

The lane has been taken to GDS (run `lane_final_d333d04`) and judged by a
whole `signoff run` (run `lane_signoff_ed31444`): SIGNOFF FAIL with 25 checks
passed and two failed, the static IR drop at the banks and hold in shift
mode on `scan_en`. Both are listed in `signoff/pending` with their causes.
The lane's DRC, LVS, equivalence, gate-level simulation, setup and functional
hold at every corner, clocks and power pass.

The top has been taken through its clock tree and global route on the
lane's final views, but not further. Upright, its eight data-queue SRAMs
blocked the strip's east-west routing, and its first global routes led to a
new strip: the SRAMs lie turned in one row along the south edge, the sensor
stands 4 um below the lanes, and the strip is 51 um tall with 9.9 um
channels (run `top_global_route_srams`). That global route leaves 3,234
overflow units, nearly all over the sensor, but the detailed router finds
no access to the turned SRAMs' pins that line up with their supply bars
(DRT-0073), and upright SRAMs in the new strip leave 27,487 units. The top
has therefore no detailed route, GDS or sign-off run yet. See "Open" below.

## Targets and results

Placement and global-route figures rest on estimated parasitics and on the
SRAMs' typical-only views with a 10% derate, so they are estimates. Sign-off
figures are on extracted parasitics with 5% OCV.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, core | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | lane +7.3 ps worst setup at SS (sign-off); top +1.4 ps after its tree (estimated), -60.8 ps at global route on three port paths | `lane_signoff_ed31444`; `top_global_route_srams` (4), commit 8089152 |
| Hold | 8 ps uncertainty, every corner | lane +2.1 ps at FF in func mode, -14.1 ps in shift mode on `scan_en` (miss) | `lane_signoff_ed31444` |
| Register port | 200 MHz, asynchronous, 2 ns each way | constrained (`set_max_delay` on the crossings, 2 ns port budgets); met at placement | `make top-report`, c3934ac |
| Scan shift | 100 MHz | lane shift setup +6.77 ns; 4 lane chains shift on the final lane netlist | `lane_signoff_ed31444`, `scripts/scan_shift_sim` |
| Uncertainty, derates | setup 33 ps, hold 8 ps; 5% OCV, 10% on typical-only views | in every SDC; sign-off's sdc check passes at the lane | `lane_signoff_ed31444` |
| Modes, scan, gating | func and shift; full scan; clock gating | 4 chains per lane (2,263 flops), 3 clk chains and 1 reg_clk chain in the top; 49 clock gates per lane, 68 in the top | `lane_signoff_ed31444`, top placement |
| SLVT share | at most 32% | lane 0.6% (106 of 19,236 cells), top 0.1% after its tree | `scripts/check_targets.tcl`, ed31444 |
| Port budgets | dispatch in 500 ps, load in 555 ps, store out 555 ps, completion out 500 ps | in the SDC against the mean clock arrival | SDC |
| Outline | rectangle near 2.5:1, lanes north, strip south | die 345.06 x 139.59 um (2.47:1) | top floorplan, this README's commit |
| Edges | core interfaces south, register port and scan west | met (floorplan check) | CI |
| Lane channels | at most 10 um | 9.89 um | top floorplan, this README's commit |
| Lane utilization | 53% | 54.2% routed | `scripts/check_targets.tcl`, ed31444 |
| Layers | lanes M1 to M6 with a third of M6 for the top; top to M7; M8, M9 power | lane routed on M2 to M6, 34.8% of its M6 tracks free for the top | `scripts/check_targets.tcl`, ed31444 |
| Sustained workload | each lane delivers a result in at least 90% of cycles | 100.00% of the loop's cycles in every lane (`FIGURE lane_result_pct`) | `lane_signoff_ed31444` |
| Fixed latencies | bank read to write within 10 cycles; droop stop within 4 cycles | both held by RTL assertions in every bench run | same |
| Static IR drop | 3% per rail (lane 1%, top 2%), 2% at the sensor's pins | lane 1.41% VDD, 1.53% VSS at the banks (miss); top and sensor pins not measured yet | `lane_signoff_ed31444` |
| Lane clock insertion | about 250 ps (plan) | 282.4 ps mean at SS, skew 55.1 ps | `scripts/check_targets.tcl`, ed31444 |
| Cells, lane | about 24,000 as placed | 14,406 at synthesis, 19,236 placed and routed without taps (20,605 with taps) | `lane_signoff_ed31444` |
| Cells, top's own logic | about 15,000 as placed | 21,204 at synthesis, 27,796 without taps after the tree | top clock stage, ed31444 |

## Closed

- The Bakewell-VPU Specification, the Interface Specification, the Design Review table (R1 to R12, C1 to C7, S1 to S6) and the integration notes.
- Bit-exact reference model (`model/`) and the generated bench cases.
- The whole RTL at full size: four lanes with four banks each, eight data-queue SRAMs, the sensor as a black box with its LEF, Liberty (SS, TT, FF) and model. `OQ_DEPTH` is 2, the only depth the 10-cycle bound lets the operand path fill.
- The self-checking testbench: ten runs, `signoff run --only lock,design,bench,mutants` passes at both levels, coverage 100% of lines and branches at the top (in CI).
- Constraints by mode at both levels; `signoff run --early` passes at both levels.
- The lane: the Tcl flow from synthesis to GDS, its hand-off views (LEF with the reserved M6 bands free, Liberty at SS, TT and FF each written in a session of its own, netlist, SPEF, SDC per mode), and a whole sign-off run with two listed misses.
- The top: the flow through the clock tree and the global route, and the detailed-route, GDS and netlist stages as scripts (not yet run through).
- The project's own checks (`scripts/`), each shown failing on a damaged input (`tests/checks/run.sh`).

## Open

- A layout of the top's SRAMs that routes: turned, the 52 of each SRAM's 210 signal pins that line up with its supply bars have no access for the detailed router (DRT-0073); upright, the strip overflows global routing. Then the top's detailed route, GDS and whole `signoff run`, the flat timing across both levels and the scan shift simulation of the assembled top on final netlists.
- The top's global route leaves 3,234 overflow units, 97% of them over the sensor's body, where the router counts M6 at about 40% of its tracks. Setup and hold repair after the top's global route stalled (10 to 25 minutes without a first result) and are skipped there, so the top's hold (-64.8 ps at global route, 1,655 endpoints, scan inputs in the main) needs an ECO on the routed top.
- The lane's static IR drop at the banks (1.53% against 1.0%): a bank grid with its own M5 straps, which needs the lane routed again.
- The lane's shift-mode hold on `scan_en` (-14.1 ps, 2 to 6 endpoints): an ECO with hold buffers.
- IR drop at the top and at the sensor's pins.
- The lane's clock insertion is 282.4 ps against the plan's 250 ps, and the lane's timing model gives 257.4 ps, which the top's tree uses.
- Cell counts: the lane lands under its 24,000-cell estimate and the top's own logic over its 15,000-cell estimate (the scoreboard and the data engines are larger than planned). Neither is padded or cut. The placed top has about twice the nets across each cut that the specification's routing-cut table estimates (section 9.3), whose track counts are still those of the planning outline.
- The top's scan chains (about 1,775 flops each, three times the lanes') set the shift time.
- RTL freeze is not declared: the top's sign-off run may still call for RTL changes.

## Using the repository

The test command, run by `.ci/run` on every landing:

    make ci

It runs the model's own tests, checks that the generated cases are current,
`signoff run --only lock,design,bench,mutants` at both levels, the lane's
flow through global placement with its constraint, macro and supply checks and
the floorplan check, and `signoff run --early` at both levels. It ends with a
line `N passed, N failed`.

Other targets: `make signoff` (both levels to GDS, the whole sign-off run of
each and the project's own checks; hours), `make lane-final`, `make top-final`,
`make flow`, `make model` (regenerates the cases).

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
