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

The picture shows the top level after its first detailed-route iteration
(`make top-picture`, run `top_final_787c988`): the four lanes in a row along
the north edge and the strip along the south, with the load-queue SRAMs
upright at its west end, the store-queue SRAMs at its east end and the
sensor on its south edge under lane 2. The routed lane is in
`doc/images/vpu_lane_routed.png` (`make lane-picture`, run
`lane_final_84b4b16`).

## Status

The design is **not signed off**. Figures below come from commit 787c988
(RTL unchanged since ed31444) unless a row names another. RTL freeze is not
declared: the top's gate-level simulation calls for one more RTL change, a
guard on the lanes' assertions (see "Open").

Both levels have been taken to GDS and judged by a whole `signoff run`:

- The lane (run `lane_final_84b4b16`): SIGNOFF OPEN, 26 checks passed, the
  only open item the static IR drop (1.23% on VDD against the lane's 1.0%
  share, in one row fragment beside a bank). Setup +6.8 ps at SS, hold
  +8.0 ps, DRC, LVS, equivalence, gate-level simulation, crossings, clocks
  and power pass.
- The top (run `top_final_787c988`): SIGNOFF OPEN, 20 checks passed, nine
  open under their rows in `signoff/pending` (gate-level simulation,
  routing, IR, DRC, LVS, slack, clocks, electrical, and levels, which waits
  for the lane). The first whole run had also failed crossings and structure
  on faults of the configuration, since corrected. The layout is a first
  pass: the SRAMs stand upright at the strip's ends and the sensor on its
  south edge, which took the global route from 8,182 to 156 overflow units
  (runs `top_strip_layout` and `top_final_787c988`), but the detailed route was stopped after its
  first iteration, with 21,487 violations, because the whole route takes
  hours. DRC, LVS (801 shorts), routing and the timing figures rest on that
  unfinished route.

The project's own scripts ran on the final netlists and parasitics: the scan
shift simulation passes through all 20 chains of the assembled top (14,418
flops) and the lane's 4 chains; the four-state reset simulation passes; the
targets script passes but for the lane's clock insertion; flat timing across
both levels misses hold by 20 to 30 ps and setup by 31 ps at SS.

## Targets and results

Placement and global-route figures rest on estimated parasitics and on the
SRAMs' typical-only views with a 10% derate, so they are estimates. Sign-off
figures are on extracted parasitics with 5% OCV. The top's sign-off figures
rest on its unfinished detailed route.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, core | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | lane +6.8 ps worst setup at SS; top -47.5 ps (`st_ready` to `push_ready_reg`, 5 endpoints); flat -31.1 ps | `lane_final_84b4b16`, `top_final_787c988` |
| Hold | 8 ps uncertainty, every corner | lane +8.0 ps in both modes; top -30.2 ps at FF (291 endpoints); flat -30.2 ps | same |
| Register port | 200 MHz, asynchronous, 2 ns each way | constrained by port budgets and `set_max_delay` on the crossings; met at sign-off | `top_final_787c988` |
| Scan shift | 100 MHz | shift setup +1.31 ns flat at SS; 20 chains shift on the final netlists | `scripts/scan_shift_sim`, 787c988 |
| Uncertainty, derates | setup 33 ps, hold 8 ps; 5% OCV, 10% on typical-only views | in every SDC; the sdc check passes at both levels | both sign-off runs |
| Modes, scan, gating | func and shift; full scan; clock gating | 4 chains per lane (2,263 flops), 3 clk chains and 1 reg_clk chain in the top (5,366 flops); 49 clock gates per lane, 68 in the top | floorplan check, 787c988 |
| SLVT share | at most 32% | 0.5% of the assembled block's 105,577 cells | `scripts/check_targets.tcl`, 787c988 |
| Port budgets | dispatch in 500 ps, load in 555 ps, store out 555 ps, completion out 500 ps | in the SDC against the mean clock arrival; `st_ready` misses (above) | `top_final_787c988` |
| Outline | rectangle near 2.5:1, lanes north, strip south | die 345.06 x 139.59 um (2.47:1) | floorplan check, 787c988 |
| Edges | core interfaces south, register port and scan west | met | floorplan check, 787c988 |
| Lane channels | at most 10 um | 9.89 um | `scripts/check_targets.tcl`, 787c988 |
| Lane utilization | 53% | 54.2% routed | same |
| Layers | lanes M1 to M6 with a third of M6 for the top; top to M7; M8, M9 power | lane routed on M2 to M6, 34.8% of its M6 tracks free; top routed on M2 to M7 | same |
| Sustained workload | each lane delivers a result in at least 90% of cycles | 100.00% of the loop's cycles in every lane (`FIGURE lane_result_pct`) | both sign-off runs |
| Fixed latencies | bank read to write within 10 cycles; droop stop within 4 cycles | both held by RTL assertions in every bench run | same |
| Static IR drop | 3% per rail (lane 1%, top 2%), 2% at the sensor's pins | lane 1.23% VDD, 1.15% VSS (miss); top 2.30% VDD, 2.20% VSS at lane 1 (miss); sensor pins 0.10% | `lane_final_84b4b16`, `top_final_787c988` |
| Lane clock insertion | about 250 ps (plan) | 281.5 ps mean at SS, skew 47.1 ps | `scripts/check_targets.tcl`, 787c988 |
| Cells, lane | about 24,000 as placed | 14,410 at synthesis, 19,235 routed without taps | `lane_final_84b4b16` |
| Cells, top's own logic | about 15,000 as placed | 21,204 at synthesis, 28,637 routed without taps | `top_final_787c988` |

## Closed

- The Bakewell-VPU Specification, the Interface Specification, the Design Review table (R1 to R12, C1 to C7, S1 to S6, T1 to T3) and the integration notes.
- Bit-exact reference model (`model/`) and the generated bench cases.
- The whole RTL at full size: four lanes with four banks each, eight data-queue SRAMs, the sensor as a black box with its LEF, Liberty (SS, TT, FF) and model. `OQ_DEPTH` is 2, the only depth the 10-cycle bound lets the operand path fill.
- The self-checking testbench: ten runs; bench, mutants and coverage (100% of lines and branches at the top) in CI.
- Constraints by mode at both levels; `signoff run --early` passes at both levels.
- The lane: the Tcl flow from synthesis to GDS, its hand-off views (LEF with the reserved M6 bands free, Liberty at SS, TT and FF each written in a session of its own, netlist, SPEF, SDC per mode), and a whole sign-off run with one open item.
- The top: the flow from synthesis to GDS and netlist, a floorplan that routes globally with 156 overflow units, and a whole sign-off run on its first-pass route.
- The project's own checks (`scripts/`), run on the final netlists and parasitics, and each shown failing on a damaged copy of the final files (`tests/checks/run.sh`, commit 96e3680).

## Open

- The top's detailed route: it stops after its first iteration (21,487 violations, most in the logic around the channel between lanes 1 and 2). Run through, with the hold ECO (`make top-eco`) on the extracted layout, it is the next step; DRC, LVS (801 shorts), routing, slew, clock slew and port skew at the top follow from it.
- Timing at the top: setup -47.5 ps on `st_ready` to `push_ready_reg` (the port's 555 ps leave 523 ps for a path that crosses from the east end of the strip), hold -30.2 ps at FF on 291 endpoints; flat timing -31.1 ps setup, -30.2 ps hold.
- Static IR: the lane's 1.23% (a standard-cell M5 strap beside each bank is the fix, with a lane rebuild) and the top's 2.30% at the lanes' pins (denser M7 straps over the lanes).
- Gate-level simulation of the top fails in all 20 runs at the first edges: the lanes are simulated as RTL there, and their assertions fire from the random power-up state before the first reset. The lanes' assertions need the same reset-seen guard as the top's, which changes the lane's synthesized netlist and so needs a lane rebuild.
- The lane's clock insertion is 281.5 ps against the plan's 250 ps; the lane's timing model gives 256.6 ps, which the top's tree uses.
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
