{
  "top": "vpu_top",
  "files": [
    "rtl/common/vpu_clock_gate.sv",
    "rtl/common/vpu_reset_sync.sv",
    "rtl/common/vpu_sram_128x64.sv",
    "rtl/common/vpu_sram_64x64.sv",
    "rtl/common/vpu_sync.sv",
    "rtl/lane/vpu_fma.sv",
    "rtl/lane/vpu_fma_adder.sv",
    "rtl/lane/vpu_fma_lzc.sv",
    "rtl/lane/vpu_fma_multiplier.sv",
    "rtl/lane/vpu_fma_unit.sv",
    "rtl/lane/vpu_fma_unpack.sv",
    "rtl/lane/vpu_lane.sv",
    "rtl/lane/vpu_lane_collector.sv",
    "rtl/lane/vpu_lane_operand_queue.sv",
    "rtl/lane/vpu_lane_operand_select.sv",
    "rtl/lane/vpu_lane_read_arbiter.sv",
    "rtl/lane/vpu_lane_read_engine.sv",
    "rtl/lane/vpu_lane_request_buffer.sv",
    "rtl/lane/vpu_lane_sequencer.sv",
    "rtl/lane/vpu_lane_write_arbiter.sv",
    "rtl/top/droop_thermal_sensor.sv",
    "rtl/top/vpu_completion.sv",
    "rtl/top/vpu_csr.sv",
    "rtl/top/vpu_dispatch.sv",
    "rtl/top/vpu_issue.sv",
    "rtl/top/vpu_layout_mask.sv",
    "rtl/top/vpu_layout_to_lane.sv",
    "rtl/top/vpu_layout_to_memory.sv",
    "rtl/top/vpu_load_engine.sv",
    "rtl/top/vpu_load_queue.sv",
    "rtl/top/vpu_regport.sv",
    "rtl/top/vpu_scoreboard.sv",
    "rtl/top/vpu_sensor_if.sv",
    "rtl/top/vpu_slide_engine.sv",
    "rtl/top/vpu_store_engine.sv",
    "rtl/top/vpu_store_queue.sv",
    "rtl/top/vpu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vpu_tb",
    "files": [
      "tb/vpu_sensor_stim_pkg.sv",
      "tb/vpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=classes +seed=1",
      "+test=random +case=random_a +seed=2",
      "+test=random +case=random_b +seed=3 +pressure=heavy",
      "+test=hazards +seed=4",
      "+test=workload +seed=5",
      "+test=droop +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_reg +seed=8",
      "+test=regport +seed=9",
      "+test=backpressure +seed=10 +pressure=heavy",
      "+test=hold_a +seed=11",
      "+test=hold_b +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vpu_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "droop_thermal_sensor",
    "vpu_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/vpu_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_result_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}