# Bakewell-VPU lane partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 48000                    # twice the 24,000-cell estimate

[limits]
ir_drop_pct = 1.0                # lane's share of the 3% per rail; the top holds the other 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.5

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Outline at RTL freeze: 77.76 x 85.86 um at 53% utilization, with one row pair of room

[[goal]]
figure = "die_area_um2"
max = 6750
