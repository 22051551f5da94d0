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
`final_02dd76e`): the four lanes in a row along the north edge, each with
its four register-file banks at its north edge, and the strip along the
south with the load-queue SRAMs at its west end, the store-queue SRAMs at
its east end and the sensor on its south edge. The top's own
routed picture is in `doc/images/vpu_top_routed.png` (`make top-picture`)
and the routed lane in `doc/images/vpu_lane_routed.png` (`make
lane-picture`), both from the same run.

## Status

The figures below come from run `final_02dd76e` (`runs/final_02dd76e.rst`)
unless a row names another. Every stage of both levels was rebuilt from an
empty build folder at 8 threads, and each stage's content stamp matches the
files of commit 02dd76e; the sign-off runs, views and the project's own
scripts ran on that commit. The run was made stage by stage, and its
sign-off steps side by side, not as one `make signoff`; a clean-checkout
`make signoff` was started and stopped to free the cores, so release 1.0
is not made.

**The design is not signed off.**

- The lane: **SIGNOFF PASS** (28 checks passed; `signoff run --record`).
  Setup +3.0 ps at SS, hold +4.9 ps, IR 0.40% on VDD and 0.37% on VSS,
  DRC and LVS clean.
- The top: **SIGNOFF FAIL** on its whole run (`--record`): 27 checks passed;
  failed clocks, on the port skew (64.1 ps against 55.6 ps at SS, 120 of
  925 port registers over, caused by the ECO; see Open), and electrical,
  only because its pending row was still listed although slew now passes
  (the row is removed). Setup +26.2 ps at SS, hold +9.9 ps at FF, DRC and
  LVS clean, IR 1.03% on VDD and 1.12% on VSS, levels, gate-level
  simulation (20 of 20), bench, coverage, mutants and equivalence pass.
  Electrical and clocks were run again with the pending list as it now
  stood then (`--only electrical,clocks`): electrical passes and clocks is
  open on port skew alone, which the ECO's fix then removed (see Open).
- Flat timing across both levels (`scripts/flat_timing.tcl`): setup passes
  in both modes at SS and FF (worst +10.2 ps, func SS); hold passes at SS
  (+11.0 ps) and fails at FF by **-7.1 ps** on one endpoint,
  `u_lane0/sl_rd_valid_reg` into `u_scoreboard.lane_sl_rd_valid_reg`, in
  both modes. Before the ECO took flat timing's figures it failed by
  -25.0 ps, because the lane's Liberty has one delay table per arc and reads
  lane-output hold 47 to 121 ps better than flat timing
  (`runs/eco_parasitics_probe.rst`).
- The project's own scripts: the scan shift simulation passes through all
  20 chains of the top (14,418 flops) and the lane's 4 chains; the
  four-state reset simulation passes; the views of both levels and the
  sensor read back in all 12 sessions; the targets script passes (IR at the sensor's pins 0.05%).

**RTL freeze is declared at commit e34047f**: no RTL has changed since.

## Targets and results

Sign-off figures are on extracted parasitics with 5% OCV; figures that rest
on the SRAMs' typical-only views (derated 10%) or on the sensor's single set
of figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, core | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | lane +3.0 ps worst setup at SS; top +26.2 ps; flat +10.2 ps | `final_02dd76e` |
| Hold | 8 ps uncertainty, every corner | lane +4.9 ps; top +9.9 ps at FF; flat -7.1 ps at FF on one endpoint | same |
| Register port | 200 MHz, asynchronous, 2 ns each way | constrained by port budgets and `set_max_delay` on the crossings; met at sign-off | same |
| Scan shift | 100 MHz | shift setup +1,085.3 ps flat at SS; 20 chains shift on the final netlists | same |
| Uncertainty, derates | setup 33 ps, hold 8 ps; 5% OCV, 10% on typical-only views | in every SDC; the sdc check passes at both levels | same |
| Modes, scan, gating | func and shift; full scan; clock gating | 4 chains per lane (2,263 flops), 16 top chains continuing them and 4 of the top's own, 14,418 flops in 20 chains; 49 clock gates per lane, 68 in the top | same |
| SLVT share | at most 32% | 0.5% of the assembled block's 108,358 cells | same |
| Port budgets | dispatch in 500 ps, load in 555 ps, store out 555 ps, completion out 500 ps | met at sign-off (slack); port skew fails at the top, 64.1 ps against 55.6 ps (ECO fault), and passes after the ECO's fix (run `top_eco_37d6f44`); lane 25.1 ps | same |
| Outline | rectangle near 2.5:1, lanes north, strip south | die 345.06 x 139.05 um (2.48:1) | same |
| Lane channels | at most 10 um | 9.89 um | same |
| Lane utilization | 53% | 53.5% routed | same |
| Layers | lanes M1 to M6 with a third of M6 for the top; top to M7; M8, M9 power | 35.0% of the lane's M6 tracks free; top routed on M2 to M7 | same |
| Sustained workload | each lane delivers a result in at least 90% of cycles | 100.00% in every lane | same |
| Fixed latencies | bank read to write within 10 cycles; droop stop within 4 cycles | both held by RTL assertions in every bench run | same |
| Static IR drop | 3% per rail (lane 1%, top 2%), 2% at the sensor's pins | lane 0.40% VDD, 0.37% VSS; top 1.03% VDD, 1.12% VSS; sums 1.42% and 1.49%; sensor pins 0.05% | same |
| Lane clock insertion | 245 ps (specification, section 9.5) | 245.0 ps mean at SS extracted, skew 46.0 ps; 237.8 ps in flat timing | same |
| Cells, lane | about 24,000 as placed | 14,411 at synthesis, 18,380 routed without taps (corrected in the specification) | same |
| Cells, top's own logic | about 15,000 as placed | 21,170 at synthesis, 34,838 routed without taps (corrected in the specification) | same |

## Closed

- The Bakewell-VPU Specification, the Interface Specification, the Design Review table (R1 to R12, C1 to C7, S1 to S6, T1 to T3, U1 to U3, V1 to V6, W1 and W2) and the integration notes (`doc/integration.rst`: views, clocks and resets, pins, power, sensor interface timing, lane budgets, flat timing and IR, cell counts).
- Bit-exact reference model (`model/`) and the generated bench cases.
- The whole RTL at full size, frozen at commit e34047f: four lanes with four banks each, eight data-queue SRAMs, the sensor as a black box with its LEF, Liberty (SS, TT, FF) and model. `OQ_DEPTH` is 2, the only depth the 10-cycle bound lets the operand path fill.
- The self-checking testbench: ten runs; bench, mutants and coverage (100% of lines and branches at the top) in CI.
- Constraints by mode at both levels; `signoff run --early` passes at both levels.
- The lane: the Tcl flow from synthesis to GDS, and SIGNOFF PASS.
- The top's detailed route converges to no violations with the router's normal iteration limit (10 iterations; global-route overflow 1), and its sign-off passes slack (setup, hold, port budgets in both modes), electrical (slew), routing, DRC (0 markers) and LVS.
- The hold and slew ECO (`make top-eco`) runs as a scripted stage: EST-0104 and the route's DRT-1231 were found and fixed on small cases (`runs/eco_parasitics_probe.rst`), and it repairs hold to flat timing's figures.
- Hand-off views (`make views`): GDS, LEF, Liberty at SS, TT and FF each in a session of its own, netlist, SPEF and SDC per mode for both levels, and the sensor's views; all read back cleanly.
- The project's own checks (`scripts/`), run on the final netlists and parasitics, and each shown failing on a damaged copy of the final files (`tests/checks/run.sh`, commit 96e3680).

## Open

- **Port skew at the top** (clocks): 64.1 ps against 55.6 ps at SS, 120 of 925 port registers over, worst `st_data[143]_reg`. The ECO's step that delays early port registers counted the store data's clock gate (an endpoint of `st_ready`) as a register and put three delay buffers ahead of it, which delayed every register behind it by 53 ps. `flow/lib/eco.tcl` now skips clock gates. The ECO rerun with that fix on the same detailed route (run `top_eco_37d6f44`, `runs/top_eco_37d6f44.rst`) delays no register, and its clocks, slack and electrical checks pass (port skew included); DRC, LVS, IR and the rest of sign-off were not run on that layout, and flat hold there is -7.5 ps at FF on the same endpoint. The pending row for port skew is removed, since nothing fails under it on the layout that the committed flow now gives.
- **Flat hold at FF**: -7.1 ps on `u_lane0/sl_rd_valid_reg` into `u_scoreboard.lane_sl_rd_valid_reg` (both modes). The ECO works to flat timing of the detailed route, and this endpoint moved by 17 ps between that flat run and the final one. The lane's Liberty has one delay table per arc, so the top's sign-off reads lane-output hold 47 to 121 ps better than flat timing and cannot see such misses.
- The `scan_out` pins of lanes 0 and 3 are reached 286.5 and 289.3 ps after the mean register arrival, over the lane's 278 ps side of the budget; the paths through them keep positive slack.
- No single clean-checkout `make signoff` has run on this commit, and release 1.0 is not made: the rebuild was run stage by stage with content stamps, and the clean run was stopped to free the cores.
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
about three hours at 8 threads), `make views` (hand-off views in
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
