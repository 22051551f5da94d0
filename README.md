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

The picture shows the placed top level: the four lanes in a row along the north
edge, the south strip with the four load-queue SRAMs west of the sensor and its
halo and the four store-queue SRAMs east of it (run `top_place_c3934ac`,
commit c3934ac). The placed lane is in `doc/images/vpu_lane_placed.png`
(run `lane_place_repair`).

## Status

The design is **not signed off**. The RTL, model, testbench, constraints and
the flow through placement are in place at both levels; the lane has been
taken through the clock tree and global route, the top through the clock tree.
The lane's detailed route reached 0 violations once (run `lane_detail_route`),
with its banks moved onto the M5 tracks, but the fill step after it failed
before the database was written, and that bank placement broke the site grid
and was reverted. No routed database or GDS exists at either level, and
`signoff run` has not yet run whole at any level. See "Open" below.

## Targets and results

Figures come from the runs named (records in `runs/`), on RTL as of the commit
given. Placement and global-route figures rest on estimated parasitics and on
the banks' typical-only view with a 10% derate, so they are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, core | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | lane +3.0 ps, top +4.9 ps worst setup slack after placement (5% OCV, 33 ps uncertainty, scan flops, clock gates, estimated wires); lane +0.2 ps after its tree and global route | CI lane placement and `make top-report`, c3934ac; `lane_global_route`, RTL of f6352bf |
| Register port | 200 MHz, asynchronous, 2 ns each way | constrained (`set_max_delay` on the crossings, 2 ns port budgets); met at placement | `make top-report`, c3934ac |
| Scan shift | 100 MHz | shift mode +5,048 ps setup at placement; hold not yet repaired before the tree (-119.5 ps, ideal clocks) | `make top-report`, c3934ac |
| Uncertainty, derates | setup 33 ps, hold 8 ps; 5% OCV, 10% on typical-only views | in every SDC; `signoff --early` passes both levels | CI, c3934ac |
| Modes, scan, gating | func and shift; full scan; clock gating | 4 chains per lane (2,263 flops), 3 clk chains and 1 reg_clk chain in the top; 49 clock gates per lane, 68 in the top | CI lane placement, `make top-report`, c3934ac |
| SLVT share | at most 32% | lane 0.1%, top 0.0% after placement; at most 0.7% after the lane's tree and route | same runs |
| Port budgets | dispatch in 500 ps, load in 555 ps, store out 555 ps, completion out 500 ps | in the SDC against the mean clock arrival; met at placement | `make top-report`, c3934ac |
| Outline | rectangle near 2.5:1, lanes north, strip south | die 329.9 x 132.0 um (2.50:1) | `make top-report`, c3934ac |
| Edges | core interfaces south, register port and scan west | met (floorplan check) | CI, c3934ac |
| Lane channels | at most 10 um | 6.0 um | `check_targets`, placed top |
| Lane utilization | 53% | 52.9% planned at 1.30 growth, 49.5% placed, 53.5% after tree and global route | CI; `lane_global_route` |
| Layers | lanes M1 to M6 with a third of M6 for the top; top to M7; M8, M9 power | lane abstract leaves 32.4% of M6 tracks free (miss, see Open) | `check_targets`, placed lane |
| Sustained workload | each lane delivers a result in at least 90% of cycles | 100.00% of the loop's cycles in every lane (`FIGURE lane_result_pct`) | `signoff run --only bench`, c3934ac |
| Fixed latencies | bank read to write within 10 cycles; droop stop within 4 cycles | both held by RTL assertions in every bench run | same |
| Static IR drop | 3% per rail (lane 1%, top 2%), 2% at the sensor's pins | not measured yet | none |
| Cells, lane | about 24,000 as placed | 14,419 at synthesis, 15,930 placed without taps, 20,158 with taps after tree, hold repair and global route | CI; `lane_global_route` |
| Cells, top's own logic | about 15,000 as placed | 21,123 at synthesis, 26,631 placed with taps | `make top-report`, c3934ac |

## Closed

- The Bakewell-VPU Specification, the Interface Specification, the Design Review table (R1 to R12 and C1 to C6) and the integration notes.
- Bit-exact reference model (`model/`) and the generated bench cases.
- The whole RTL at full size: four lanes with four banks each, eight data-queue SRAMs, the sensor as a black box with its LEF, Liberty (SS, TT, FF) and model. `OQ_DEPTH` is 2, the only depth the 10-cycle bound lets the operand path fill.
- The self-checking testbench: ten runs, `signoff run --only lock,design,bench,mutants` passes at both levels (top: 29 of 30 mutants caught, 20 of 20 in control logic; lane: 30 of 30 and 18 of 20), coverage 100% of lines and branches at the top.
- Constraints by mode at both levels; `signoff run --early` passes at both levels.
- The Tcl flow through placement with repair at both levels, the clock trees at both levels, the lane through global route (no overflow).
- The project's own checks (`scripts/`), each shown failing on a damaged input (`tests/checks/run.sh`).

## Open

- Detailed routing, antenna repair, fill and GDS at both levels; the lane's hand-off views from a routed database. The banks' pins lie 16 nm off the M4 and M5 tracks when the banks sit on the site grid flush with the lane's north edge, which stops the detailed router (DRT-0255); a bank origin on both grids is still to be found.
- A whole `signoff run` at each level, with every miss listed in `signoff/pending`.
- Flat timing across both levels with extracted parasitics, and the scan shift simulation on final netlists.
- IR drop per rail and at the sensor's pins.
- The lane's M6 reservation is 32.4% of its tracks against a third, and its clock insertion is 292.8 ps against the plan's 250 ps (`signoff/pending`).
- Cell counts: the lane lands under its 24,000-cell estimate and the top's own logic over its 15,000-cell estimate (the scoreboard and the data engines are larger than planned). Neither is padded or cut; the planned sizes are to be corrected in the specification.
- Hold in shift mode before the clock tree, and the top's scan chains (about 1,775 flops each, three times the lanes'), which set the shift time.

## Using the repository

The test command, run by `.ci/run` on every landing:

    make ci

It runs the model's own tests, checks that the generated cases are current,
`signoff run --only lock,design,bench,mutants` at both levels, the lane's
flow through global placement with its constraint, macro and supply checks and
the floorplan check, and `signoff run --early` at both levels. It ends with a
line `N passed, N failed`.

Other targets: `make flow` (both levels through placement), `make lane-route`,
`make top-clock`, `make model` (regenerates the cases).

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
