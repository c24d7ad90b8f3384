# ----------------------------------------------------------------------------
# mix_engine.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = "signoff/mix_engine.limits.toml"
design  = "designs/mix_engine.json"

[files]
synth = "build/mix_engine/synth/mix_engine.v"
def   = "build/mix_engine/pnr/6_final.def"
gds   = "build/mix_engine/pnr/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/mix_engine.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mix_engine_shift.sdc"]

# Drivers and loads at the top's ports
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Memories, inside the slices
[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# The hardened slice
[[macro]]
name = "mix_slice"
lef  = "build/mix_slice/views/mix_slice.lef"
gds  = "build/mix_slice/pnr/6_final.gds"
lib  = { slow = "build/mix_slice/views/mix_slice_SS.lib", typical = "build/mix_slice/views/mix_slice_TT.lib", fast = "build/mix_slice/views/mix_slice_FF.lib" }

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from   = ["reg_rst_n", "rst_n"]
modes  = ["func"]
reason = "reset ports, each through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_spine.u_reg_bridge.req_level", "u_spine.u_reg_bridge.ack_level", "u_spine.u_reg_bridge.busy_level"]
reason = "request and acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_spine.u_reg_bridge.hold_*", "u_spine.u_reg_bridge.rdata_hold*"]
reason = "address, data and read data are held stable while the handshake levels cross"

# Scan chains are stitched in the layout
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched by location after the first global placement"
