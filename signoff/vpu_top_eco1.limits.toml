# Bakewell-VPU top level after ECO 1 (droop-stop hold time): the specification's limits, unchanged from the top level

kind = "block"
kit = "asap7"
cells = 30000                    # top's own logic, twice the 15,000-cell estimate

[limits]
ir_drop_pct = 2.0                # top's share of the 3% per rail; lanes hold the other 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.droop_thermal_sensor = 0.28     # 0.4 mA at the typical corner's 0.7 V

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Core interfaces, south edge

[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["st_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["cmp_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# Register port, west edge, on reg_clk

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every port

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained workload

[[goal]]
figure = "bench_lane_result_pct"
min = 90

# Outline at RTL freeze: four lanes at 53% utilization and three channels of at most
# 10 um give a width of 345 um; at 2.5:1 the die is 47,600 um2, and 2% is left for the
# strip's height

[[goal]]
figure = "die_area_um2"
max = 48600
