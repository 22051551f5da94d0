# ============================================================================
# vpu_top.toml
# Sign-off configuration of the assembled top level
# ============================================================================
include = "signoff/vpu_top.limits.toml"
design  = "design.json"
patience = 4

# The layout is the hold and slew ECO's (make top-eco); -D stage=final
# judges the detailed route before it.
[vars]
stage = "eco"

[files]
synth = "build/vpu_top/synth.v"
odb   = "build/vpu_top/$stage.odb"
gds   = "build/vpu_top/$stage.gds"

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
# Scan ports are unused in the functional mode, where scan_out follows the
# functional register that ends each chain, and take the core interfaces'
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

# The lanes are read through their late view at the slow and typical
# corners and their early view at the fast one, where hold binds: one
# Liberty a corner is all that a macro takes here. Flat timing of both
# levels times both bounds at SS and FF.
[[macro]]
name = "vpu_lane"
lef  = "build/vpu_lane/views/vpu_lane.lef"
gds  = "build/vpu_lane/final.gds"
lib  = { slow = "build/vpu_lane/views/vpu_lane_SS_late.lib", typical = "build/vpu_lane/views/vpu_lane_TT_late.lib", fast = "build/vpu_lane/views/vpu_lane_FF_early.lib" }

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "both resets are asynchronous pins, each synchronized on both edges in every domain that uses it"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "as in the functional mode: the synchronizer stages are not scanned, so no scan mux stands in a reset path"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.request_q_reg", "u_regport.ack_q_reg"]
reason = "request and acknowledge levels of the register port's four-phase handshake, each taken by a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from   = ["csr_addr[*]_reg", "csr_wdata[*]_reg", "csr_write_reg"]
reason = "hold registers loaded on reg_clk with the request; the clk side reads them only after the synchronized request, and they stay unchanged until the acknowledge has returned"

[[crossing]]
scheme = "other"
from   = ["reg_rdata[*]_reg"]
to     = ["reg_rdata"]
reason = "read data on clk, stable before the acknowledge level is raised; the requester samples reg_rdata on reg_clk only once it sees reg_ack, which reaches it through the two-flop synchronizer"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["disp_op[46]", "disp_op[47]", "disp_op[48]", "disp_op[49]", "disp_op[50]", "disp_op[51]", "disp_op[52]", "disp_op[53]", "disp_op[54]", "disp_op[55]", "disp_op[56]", "disp_op[57]", "disp_op[58]", "disp_op[59]", "disp_op[60]", "disp_op[61]", "disp_op[62]", "disp_op[63]", "disp_op[64]", "disp_op[65]", "disp_op[66]", "disp_op[67]", "disp_op[68]", "disp_op[69]", "disp_op[70]", "disp_op[71]", "disp_op[72]", "disp_op[73]", "disp_op[74]", "disp_op[75]", "disp_op[76]", "disp_op[77]", "disp_op[78]", "disp_op[79]", "disp_op[80]", "disp_op[81]", "disp_op[82]", "disp_op[83]", "disp_op[84]", "disp_op[85]", "disp_op[86]", "disp_op[87]", "disp_op[88]", "disp_op[89]", "disp_op[90]", "disp_op[91]", "disp_op[92]", "disp_op[93]", "disp_op[94]", "disp_op[95]"]
reason = "reserved bits 95:46 of the operation, which the specification marks as ignored"

[[allow]]
what   = "constant_output"
names  = ["cmp_data[32]", "cmp_data[33]", "cmp_data[34]", "cmp_data[35]", "cmp_data[36]", "cmp_data[37]", "cmp_data[38]", "cmp_data[39]", "cmp_data[40]", "cmp_data[41]", "cmp_data[42]", "cmp_data[43]", "cmp_data[44]", "cmp_data[45]", "cmp_data[46]", "cmp_data[47]", "cmp_data[48]", "cmp_data[49]", "cmp_data[50]", "cmp_data[51]", "cmp_data[52]", "cmp_data[53]", "cmp_data[54]", "cmp_data[55]", "cmp_data[56]", "cmp_data[57]", "cmp_data[58]", "cmp_data[59]", "cmp_data[60]", "cmp_data[61]", "cmp_data[62]", "cmp_data[63]"]
reason = "upper half of the completion data, zero because a move returns one element of at most 32 bits"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Release 2.0 targets
# ----------------------------------------------------------------------------
# The block, lanes included, at least 10% under release 1.1's 182.31 mW on
# the same workload, period and macro powers (specification, section 13.4)
[[goal]]
figure = "power_mw"
max = 164.0
