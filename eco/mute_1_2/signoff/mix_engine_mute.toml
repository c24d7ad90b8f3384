# ----------------------------------------------------------------------------
# mix_engine_mute.toml : sign-off of the engine with the bus mute ECO
# ----------------------------------------------------------------------------
include = ["signoff/mix_engine.limits.toml", "signoff/mix_engine_supply.toml"]
design  = "designs/mix_engine_mute.json"

# Release 1.2: the patched RTL and bench (make eco-sources), their
# synthesis, and the ECO on release 1.1's routed top. The slice is release
# 1.1's. A trial layout is judged with -D layout=FOLDER.
[vars]
layout = "build/mix_engine_mute/pnr"

[files]
synth = "build/mix_engine_mute/synth/mix_engine.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# The ECO keeps release 1.1's top as it was, but for the new flip-flops on
# the spine's clock leaves and the old input logic that it removes
[frozen]
start  = "build/mix_engine/pnr/6_final.def"
keep   = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "the 65 flip-flops of the bus mute are new sinks on existing leaves of the spine's register tree, and the other cells listed were the old input logic of out_data and rdata_hold, which the ECO removes because nothing reads it any more"
# BEGIN exceptions, written by scripts/frozen_except.py from the ECO's removed cells
except = [
  "u_spine.u_reg_bridge.mute*", "u_spine.u_bus_adder.transfer_mute*", "u_spine.u_bus_adder.out_mute*", "rebuffer2903",
  "rebuffer4082", "rebuffer4088", "rebuffer4090", "u_spine.u_reg_bridge._0783_",
  "u_spine.u_reg_bridge._0785_", "u_spine.u_reg_bridge._0787_", "u_spine.u_reg_bridge._0788_", "u_spine.u_reg_bridge._0791_",
  "u_spine.u_reg_bridge._0792_", "u_spine.u_reg_bridge._0796_", "u_spine.u_reg_bridge._0797_", "u_spine.u_reg_bridge._0798_",
  "u_spine.u_reg_bridge._0799_", "u_spine.u_reg_bridge._0801_", "u_spine.u_reg_bridge._0802_", "u_spine.u_reg_bridge._0804_",
  "u_spine.u_reg_bridge._1025_", "u_spine.u_reg_bridge._1026_", "u_spine.u_reg_bridge._1109_", "u_spine.u_reg_bridge._1110_",
  "u_spine.u_reg_bridge._1113_", "u_spine.u_reg_bridge._1114_", "u_spine.u_reg_bridge._1115_", "u_spine.u_reg_bridge._1117_",
  "u_spine.u_reg_bridge._1118_", "u_spine.u_reg_bridge._1119_", "u_spine.u_reg_bridge._1121_", "u_spine.u_reg_bridge._1122_",
  "u_spine.u_reg_bridge._1123_", "u_spine.u_reg_bridge._1125_", "u_spine.u_reg_bridge._1126_", "u_spine.u_reg_bridge._1127_",
  "u_spine.u_reg_bridge._1129_", "u_spine.u_reg_bridge._1130_", "u_spine.u_reg_bridge._1131_", "u_spine.u_reg_bridge._1133_",
  "u_spine.u_reg_bridge._1134_", "u_spine.u_reg_bridge._1135_", "u_spine.u_reg_bridge._1137_", "u_spine.u_reg_bridge._1138_",
  "u_spine.u_reg_bridge._1139_", "u_spine.u_reg_bridge._1141_", "u_spine.u_reg_bridge._1142_", "u_spine.u_reg_bridge._1143_",
  "u_spine.u_reg_bridge._1145_", "u_spine.u_reg_bridge._1146_", "u_spine.u_reg_bridge._1147_", "u_spine.u_reg_bridge._1149_",
  "u_spine.u_reg_bridge._1150_", "u_spine.u_reg_bridge._1152_", "u_spine.u_reg_bridge._1153_", "u_spine.u_reg_bridge._1155_",
  "u_spine.u_reg_bridge._1156_", "u_spine.u_reg_bridge._1158_", "u_spine.u_reg_bridge._1159_", "u_spine.u_reg_bridge._1161_",
  "u_spine.u_reg_bridge._1162_", "u_spine.u_reg_bridge._1164_", "u_spine.u_reg_bridge._1165_", "u_spine.u_reg_bridge._1166_",
  "u_spine.u_reg_bridge._1168_", "u_spine.u_reg_bridge._1169_", "u_spine.u_reg_bridge._1171_", "u_spine.u_reg_bridge._1172_",
  "u_spine.u_reg_bridge._1174_", "u_spine.u_reg_bridge._1175_", "u_spine.u_reg_bridge._1176_", "u_spine.u_reg_bridge._1177_",
  "u_spine.u_reg_bridge._1179_", "u_spine.u_reg_bridge._1180_", "u_spine.u_reg_bridge._1182_", "u_spine.u_reg_bridge._1183_",
  "u_spine.u_reg_bridge._1185_", "u_spine.u_reg_bridge._1186_", "u_spine.u_reg_bridge._1187_", "u_spine.u_reg_bridge._1189_",
  "u_spine.u_reg_bridge._1190_", "u_spine.u_reg_bridge._1192_", "u_spine.u_reg_bridge._1193_", "u_spine.u_reg_bridge._1194_",
  "u_spine.u_reg_bridge._1196_", "u_spine.u_reg_bridge._1197_", "u_spine.u_reg_bridge._1198_", "u_spine.u_reg_bridge._1200_",
  "u_spine.u_reg_bridge._1201_", "u_spine.u_reg_bridge._1202_", "u_spine.u_reg_bridge._1204_", "u_spine.u_reg_bridge._1205_",
  "u_spine.u_reg_bridge._1207_", "u_spine.u_reg_bridge._1208_", "u_spine.u_reg_bridge._1209_", "u_spine.u_reg_bridge._1211_",
  "u_spine.u_reg_bridge._1212_"
]
# END exceptions

# Bounds written from the patched netlist before the first ECO run: 398
# gates of input logic, 65 flip-flops and repair buffers added, the old
# input logic of out_data and rdata_hold removed, and the nets whose pins
# change routed again
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 600

[[goal]]
figure = "cells_removed"
max    = 400

[[goal]]
figure = "nets_rerouted"
max    = 1000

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

# Scan inputs into the slices, which are black boxes at this level
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_slice_*.scan_in"]
modes  = ["func"]
reason = "scan inputs reach only the slices' scan flip-flops, whose scan enable is held low in the functional mode"

# Scan-mode reset bypass
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_spine.u_frame_timer.*", "u_spine.u_input_port.*", "u_spine.u_reg_bridge.*", "u_spine.u_reset_sync.u_slice_pipe.*", "u_spine.u_reset_sync.u_north_pipe.*"]
modes  = ["func"]
reason = "the raw reset reaches these flip-flops only through the scan_mode bypass, which synthesis merged into their reset gates; scan_mode is held low in the functional mode, so there the reset arrives through the two-stage synchronizer alone"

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
