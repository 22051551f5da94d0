# ============================================================================
# vpu_lane.toml
# Sign-off configuration of the lane partition
# ============================================================================
include = "signoff/vpu_lane.limits.toml"
design  = "designs/vpu_lane.json"

[files]
synth = "build/vpu_lane/synth.v"
odb   = "build/vpu_lane/final.odb"
gds   = "build/vpu_lane/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/vpu_lane/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/vpu_lane/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every lane port is registered next to its pin and talks to a flop in the
# top's strip one cycle away. The top keeps 800 ps for its clock-to-output, the
# route of up to 250 um and the skew between the trees; the lane keeps
# 1111 - 800 - 33 = 278 ps for its pin register. Every input but scan_in
# is launched by a top flop, so its minimum delay is that flop's
# clock-to-output at FF (25 ps); scan_in comes from the top's ports through
# buffers alone. Outputs carry the top's heaviest load, 30 fF.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.8]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.025, 0.8]
output_ns = [0.0, 0.8]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 30

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.025, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 30

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["views/sram/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched by the flow after synthesis"

[[macro]]
name  = "droop_thermal_sensor"
model = ["views/sensor/droop_thermal_sensor_model.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["views/sram/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Release 2.0 targets
# ----------------------------------------------------------------------------
# At least 10% under release 1.1's 30.60 mW on the same workload, period and
# macro powers (specification, section 13.4)
[[goal]]
figure = "power_mw"
max = 27.5
