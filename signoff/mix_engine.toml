# ----------------------------------------------------------------------------
# mix_engine.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = ["signoff/mix_engine.limits.toml", "signoff/mix_engine_supply.toml"]
design  = "designs/mix_engine.json"

# Layout folder; a trial layout is judged with -D layout=FOLDER
[vars]
layout = "build/mix_engine/pnr"

[files]
synth = "build/mix_engine/synth/mix_engine.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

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

# Register port crossings. reg_rst_n is an input of reg_clk, like the
# other reg_ ports, and the register port also samples it directly.
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "engine reset, asynchronous to clk, through a two-stage synchronizer"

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

# A bridge that takes MUTE only once reg_ack has risen
[[fault]]
patch = "tests/faults/mute_after_ack.patch"
fails = "bench"

# Meters that take a muted bus's saturation, or a mute a transfer late
[[fault]]
name  = "meter_saturation_mute"
patch = "tests/faults/meter_saturation_mute.patch"
fails = "bench:run/test=meter"

[[fault]]
name  = "meter_mute_late"
patch = "tests/faults/meter_mute_late.patch"
fails = "bench:run/test=meter"

# A ping-pong RAM whose clock gate is never enabled. A gate enable stuck
# high changes no output, only power, so it has no entry.
[[fault]]
name  = "pingpong_gate_off"
patch = "tests/faults/pingpong_gate_off.patch"
fails = "bench:run/test=output"

# Goals of release 1.6: the engine's power in the sign-off workload, and
# its port registers within 40 ps of the mean clock arrival
[[goal]]
figure = "power_mw"
max    = 232.0

[[goal]]
figure = "port_skew_ns"
max    = 0.040

# A register block that takes a memory's word a cycle after the read,
# which the read data assertions catch at its first register read
[[fault]]
name  = "register_read_late"
patch = "tests/faults/register_read_late.patch"
fails = "bench:run/test=registers"

# Runs of releases 1.5 to 1.8, beside the twelve that the design's bench may hold
[[extra_bench]]
top      = "mix_engine_tb"
files    = ["tb/mix_engine_tb.sv"]
plusargs = ["+test=first_access", "+test=meter_reset", "+test=first_load", "+test=servo_remainder",
            "+test=port_pulse", "+test=port_bounds"]
