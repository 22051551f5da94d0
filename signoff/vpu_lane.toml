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
