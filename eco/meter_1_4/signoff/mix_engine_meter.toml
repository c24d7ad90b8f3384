# ----------------------------------------------------------------------------
# mix_engine_meter.toml : sign-off of the engine with the meter ECO
# ----------------------------------------------------------------------------
include = ["signoff/mix_engine.limits.toml", "signoff/mix_engine_supply.toml"]
design  = "designs/mix_engine_meter.json"

# Release 1.4: the patched RTL and bench (make eco-sources), their
# synthesis, and the ECO on release 1.3's routed top. The slice is release
# 1.3's. A trial layout is judged with -D layout=FOLDER.
[vars]
layout = "build/mix_engine_meter/pnr"

[files]
synth = "build/mix_engine_meter/synth/mix_engine.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# Only metal and cuts from V1 to M4 may change: every cell, place, pin and
# clock wire of release 1.3 stays, and the ECO uses spare cells alone. M1
# is not listed, because every pin that the ECO connects takes a V1 via
# whose M1 pad this check counts as an M1 change (16 in the first run),
# although the pads lie inside the cells' M1 pins; the layer-by-layer
# comparison of the streams holds M1 instead (make meter-masks).
[frozen]
start  = "build/mix_engine/pnr/6_final.def"
keep   = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a change confined to the masks V1 to V3 and M2 to M4 of release 1.3's top, made from its spare cells"

# Bounds written from the patch before the first ECO run: four code bits
# and the saturation flag change their input, which takes at most two
# spare gates each; the nets rerouted are those five old inputs, the mute
# net that gains the loads, the new nets between the spares and to the
# registers, and the tie nets of the groups whose spares are taken
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 24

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

# rst_n is timed against clk so that the views hold the clock latency;
# its budget is the specification's (section 8)
[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.25]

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

# ============================================================================
# Faults of the meter after the mute
# ============================================================================
# Each is planted in the patched copy of the RTL that make eco-sources writes
[[fault]]
name  = "meter_saturation_mute"
build = "make eco-sources && patch -p1 -s -d build/eco/src < tests/faults/meter_saturation_mute.patch"
fails = "bench:run/test=meter,cases=cases"

[[fault]]
name  = "meter_mute_late"
build = "make eco-sources && patch -p1 -s -d build/eco/src < tests/faults/meter_mute_late.patch"
fails = "bench:run/test=meter,cases=cases"
