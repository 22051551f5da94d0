# ============================================================================
# vpu_top.toml
# Sign-off configuration of the assembled top level
# ============================================================================
include = "signoff/vpu_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/vpu_top/synth.v"
odb   = "build/vpu_top/final.odb"
gds   = "build/vpu_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/vpu_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/vpu_top/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------
# Scan ports are idle in the functional mode and take the core interfaces'
# budget there; in shift every port has 2 ns each way at 100 MHz.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["views/sram/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["views/sram/fakeregfile_64x64.v"]

[[macro]]
name  = "droop_thermal_sensor"
lef   = "views/sensor/droop_thermal_sensor.lef"
lib   = { slow = "views/sensor/droop_thermal_sensor_SS.lib", typical = "views/sensor/droop_thermal_sensor_TT.lib", fast = "views/sensor/droop_thermal_sensor_FF.lib" }
model = ["views/sensor/droop_thermal_sensor_model.sv"]

[[macro]]
name = "vpu_lane"
lef  = "build/vpu_lane/views/vpu_lane.lef"
gds  = "build/vpu_lane/final.gds"
lib  = { slow = "build/vpu_lane/views/vpu_lane_SS.lib", typical = "build/vpu_lane/views/vpu_lane_TT.lib", fast = "build/vpu_lane/views/vpu_lane_FF.lib" }

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "both resets are asynchronous pins, each synchronized on both edges in every domain that uses it"

[[crossing]]
scheme = "synchroniser"
from   = ["reg_req"]
reason = "the register-port request is a level that the reg_clk side registers and the clk side synchronizes"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched by the flow after synthesis"
