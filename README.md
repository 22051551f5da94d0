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

![Routed top level](doc/images/vpu_top_routed.png)

The picture shows the top level after four detailed-route iterations
(`make top-picture`, run `top_final_b87b759`): the four lanes in a row along
the north edge and the strip along the south, with the load-queue SRAMs
upright at its west end, the store-queue SRAMs at its east end and the
sensor on its south edge under lane 2. The routed lane is in
`doc/images/vpu_lane_routed.png` (`make lane-picture`, run
`lane_final_fc74944`).

## Status

The latest figures come from run `top_final_8f0c6de` (`runs/top_final_8f0c6de.rst`),
which rebuilt both levels from an empty build folder on commit 8f0c6de.
The lane gave SIGNOFF PASS again. The top's detailed route converged to no
violations in 57 minutes at 8 threads, and its sign-off on that route passed
setup (+31.3 ps), hold (+2.3 ps), clocks, routing, DRC and LVS. It is still
not signed off: 8 pins are over the slew limit at SS, the hold and slew ECO
stops in its design repair (EST-0104), and flat timing, the scan shift
simulation, the targets script and the views were not run on that layout.
The rest of this section and the table below still give the earlier runs.

The design is **not signed off**. The lane is: its whole `signoff run`
gives SIGNOFF PASS. The top is not. Figures below come from commit 302e6a0
unless a row names another. **RTL freeze is declared at commit e34047f**:
no RTL has changed since, the lane's and the top's benches, gate-level
simulations, equivalence and mutants pass on it, and every open item below
is physical.

- The lane (run `lane_final_fc74944`, commit a31a0ef for its RTL and fc74944
  for its flow): SIGNOFF PASS, 27 checks. Setup +3.0 ps at SS, hold +4.9 ps,
  IR 0.40% on VDD and 0.37% on VSS, DRC and LVS clean.
- The top (run `top_final_b87b759`): SIGNOFF OPEN, 23 checks passed, six open
  under their rows in `signoff/pending`: slack (setup -11.2 ps at SS,
  -14.4 ps on `scan_out[14]` in the functional mode, hold -15.6 ps at FF),
  electrical (slew), clocks (clock slew), DRC (32 markers in 7 rules), LVS
  (49 shorts) and routing, all on a detailed route stopped after four
  iterations with 573 violations. IR (1.03% on VDD, 1.12% on VSS),
  gate-level simulation (20 of 20), bench, coverage, mutants, equivalence,
  crossings, structure, power, grid, levels and the rest pass. The first
  whole run on this layout had ended SIGNOFF FAIL on two faults of the
  pending list, since corrected.
- The hold ECO (`make top-eco`) ran once and failed in its detailed route
  (over a million violations in its first iteration), so the top's GDS and
  netlist come from the detailed route.

The project's own scripts ran on the final netlists and parasitics: the scan
shift simulation passes through all 20 chains of the assembled top (14,418
flops) and the lane's 4 chains; the four-state reset simulation passes; the
targets script passes but for the lane's clock insertion (269.9 ps against
the plan's 250 ps); flat timing across both levels gives the top's own
figures, setup -11.1 ps at SS and hold -15.6 ps at FF.

## Targets and results

Placement and global-route figures rest on estimated parasitics and on the
SRAMs' typical-only views with a 10% derate, so they are estimates. Sign-off
figures are on extracted parasitics with 5% OCV. The top's sign-off figures
rest on its detailed route stopped after four iterations.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, core | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | lane +3.0 ps worst setup at SS; top -11.2 ps (9 endpoints into the slide engine), -14.4 ps on `scan_out[14]` in the functional mode; flat -11.1 ps | `lane_final_fc74944`, `top_final_b87b759` |
| Hold | 8 ps uncertainty, every corner | lane +4.9 ps in both modes; top -15.6 ps at FF (85 endpoints); flat -15.6 ps | same |
| Register port | 200 MHz, asynchronous, 2 ns each way | constrained by port budgets and `set_max_delay` on the crossings; met at sign-off | `top_final_b87b759` |
| Scan shift | 100 MHz | shift setup +925.6 ps flat at SS; 20 chains shift on the final netlists | `scripts/scan_shift_sim`, 302e6a0 |
| Uncertainty, derates | setup 33 ps, hold 8 ps; 5% OCV, 10% on typical-only views | in every SDC; the sdc check passes at both levels | both sign-off runs |
| Modes, scan, gating | func and shift; full scan; clock gating | 4 chains per lane (2,263 flops), 3 clk chains and 1 reg_clk chain in the top (5,366 flops); 49 clock gates per lane, 68 in the top | floorplan check, 302e6a0 |
| SLVT share | at most 32% | 0.5% of the assembled block's 103,112 cells | `scripts/check_targets.tcl`, 302e6a0 |
| Port budgets | dispatch in 500 ps, load in 555 ps, store out 555 ps, completion out 500 ps | in the SDC against the mean clock arrival; met but for the slack above; port skew within 5% | `top_final_b87b759` |
| Outline | rectangle near 2.5:1, lanes north, strip south | die 345.06 x 139.05 um (2.48:1) | floorplan check, 302e6a0 |
| Edges | core interfaces south, register port and scan west | met | floorplan check, 302e6a0 |
| Lane channels | at most 10 um | 9.89 um | `scripts/check_targets.tcl`, 302e6a0 |
| Lane utilization | 53% | 53.5% routed | same |
| Layers | lanes M1 to M6 with a third of M6 for the top; top to M7; M8, M9 power | lane routed on M2 to M6, 35.0% of its M6 tracks free; top routed on M2 to M7 | same |
| Sustained workload | each lane delivers a result in at least 90% of cycles | 100.00% of the loop's cycles in every lane (`FIGURE lane_result_pct`) | both sign-off runs |
| Fixed latencies | bank read to write within 10 cycles; droop stop within 4 cycles | both held by RTL assertions in every bench run | same |
| Static IR drop | 3% per rail (lane 1%, top 2%), 2% at the sensor's pins | lane 0.40% VDD, 0.37% VSS; top 1.03% VDD, 1.12% VSS; sensor pins 0.05% | `lane_final_fc74944`, `top_final_b87b759` |
| Lane clock insertion | about 250 ps (plan) | 269.9 ps mean at SS, skew 46.0 ps | `scripts/check_targets.tcl`, 302e6a0 |
| Cells, lane | about 24,000 as placed | 14,415 at synthesis, 18,380 routed without taps | `lane_final_fc74944` |
| Cells, top's own logic | about 15,000 as placed | 21,170 at synthesis, 29,592 routed without taps | `top_final_b87b759` |

## Closed

- The Bakewell-VPU Specification, the Interface Specification, the Design Review table (R1 to R12, C1 to C7, S1 to S6, T1 to T3, U1 to U3) and the integration notes.
- Bit-exact reference model (`model/`) and the generated bench cases.
- The whole RTL at full size, frozen at commit e34047f: four lanes with four banks each, eight data-queue SRAMs, the sensor as a black box with its LEF, Liberty (SS, TT, FF) and model. `OQ_DEPTH` is 2, the only depth the 10-cycle bound lets the operand path fill.
- The self-checking testbench: ten runs; bench, mutants and coverage (100% of lines and branches at the top) in CI.
- Constraints by mode at both levels; `signoff run --early` passes at both levels.
- The lane: the Tcl flow from synthesis to GDS, its hand-off views (LEF with the reserved M6 bands free, Liberty at SS, TT and FF each written in a session of its own, netlist, SPEF, SDC per mode), and SIGNOFF PASS.
- The top: the flow from synthesis to GDS and netlist; IR drop, port skew and gate-level simulation now pass.
- The project's own checks (`scripts/`), run on the final netlists and parasitics, and each shown failing on a damaged copy of the final files (`tests/checks/run.sh`, commit 96e3680).

## Open

- The top's detailed route stops after four iterations (573 violations, most in the issue and slide logic between x = 150 and 180 um), because each iteration takes about 20 minutes; DRC (32 markers in 7 rules), LVS (49 shorts) and routing rest on it.
- The hold ECO (`make top-eco`): its one run added 488 hold buffers, slew repair and clock delays for six port registers, and then its detailed route counted over a million violations and was stopped (run `top_final_b87b759`). Hold (-15.6 ps at FF), slew (310 pins at SS) and flat timing wait for it.
- Setup at the top: -11.2 ps from the completion head to the slide engine's result index, and -4.7 ps from `st_ready` to the store queue's count (47.5 ps before the store queue's RTL change and the pin move); -14.4 ps on `scan_out[14]` in the functional mode, where the configuration's 500 ps budget for the idle scan ports is too short for lane 3's chain end to cross the die.
- Clock slew at the top: 115.5 ps at TT on 23 flops at the ends of long leaf nets beside the SRAMs and the sensor.
- The lane's clock insertion is 269.9 ps against the plan's 250 ps; the lane's timing model gives 245.0 ps, which the top's tree uses. The lane's hold (+4.9 ps) is within the 4 to 6 ps by which flat timing has read hold inside a block worse.
- Cell counts: the lane lands under its 24,000-cell estimate and the top's own logic over its 15,000-cell estimate (the scoreboard and the data engines are larger than planned). Neither is padded or cut.
- The top's scan chains (1,775 flops each, three times the lanes') set the shift time.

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
