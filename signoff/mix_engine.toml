# ----------------------------------------------------------------------------
# mix_engine.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = "signoff/mix_engine.limits.toml"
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

# Supply bumps: each rail's bumps lie 50 um apart, those of VSS offset by
# 25 um in both axes. Each 16 um pad sits on the nearest M9 strap of its net
# and feeds it at three points under the pad.
[power]
sources.VDD = [
  ["M9", 29.20, 19.00], ["M9", 29.20, 25.00], ["M9", 29.20, 31.00], ["M9", 72.40, 19.00],
  ["M9", 72.40, 25.00], ["M9", 72.40, 31.00], ["M9", 115.60, 19.00], ["M9", 115.60, 25.00],
  ["M9", 115.60, 31.00], ["M9", 180.40, 19.00], ["M9", 180.40, 25.00], ["M9", 180.40, 31.00],
  ["M9", 223.60, 19.00], ["M9", 223.60, 25.00], ["M9", 223.60, 31.00], ["M9", 266.80, 19.00],
  ["M9", 266.80, 25.00], ["M9", 266.80, 31.00], ["M9", 331.60, 19.00], ["M9", 331.60, 25.00],
  ["M9", 331.60, 31.00], ["M9", 374.80, 19.00], ["M9", 374.80, 25.00], ["M9", 374.80, 31.00],
  ["M9", 418.00, 19.00], ["M9", 418.00, 25.00], ["M9", 418.00, 31.00], ["M9", 29.20, 69.00],
  ["M9", 29.20, 75.00], ["M9", 29.20, 81.00], ["M9", 72.40, 69.00], ["M9", 72.40, 75.00],
  ["M9", 72.40, 81.00], ["M9", 115.60, 69.00], ["M9", 115.60, 75.00], ["M9", 115.60, 81.00],
  ["M9", 180.40, 69.00], ["M9", 180.40, 75.00], ["M9", 180.40, 81.00], ["M9", 223.60, 69.00],
  ["M9", 223.60, 75.00], ["M9", 223.60, 81.00], ["M9", 266.80, 69.00], ["M9", 266.80, 75.00],
  ["M9", 266.80, 81.00], ["M9", 331.60, 69.00], ["M9", 331.60, 75.00], ["M9", 331.60, 81.00],
  ["M9", 374.80, 69.00], ["M9", 374.80, 75.00], ["M9", 374.80, 81.00], ["M9", 418.00, 69.00],
  ["M9", 418.00, 75.00], ["M9", 418.00, 81.00], ["M9", 29.20, 119.00], ["M9", 29.20, 125.00],
  ["M9", 29.20, 131.00], ["M9", 72.40, 119.00], ["M9", 72.40, 125.00], ["M9", 72.40, 131.00],
  ["M9", 115.60, 119.00], ["M9", 115.60, 125.00], ["M9", 115.60, 131.00], ["M9", 180.40, 119.00],
  ["M9", 180.40, 125.00], ["M9", 180.40, 131.00], ["M9", 223.60, 119.00], ["M9", 223.60, 125.00],
  ["M9", 223.60, 131.00], ["M9", 266.80, 119.00], ["M9", 266.80, 125.00], ["M9", 266.80, 131.00],
  ["M9", 331.60, 119.00], ["M9", 331.60, 125.00], ["M9", 331.60, 131.00], ["M9", 374.80, 119.00],
  ["M9", 374.80, 125.00], ["M9", 374.80, 131.00], ["M9", 418.00, 119.00], ["M9", 418.00, 125.00],
  ["M9", 418.00, 131.00], ["M9", 29.20, 169.00], ["M9", 29.20, 175.00], ["M9", 29.20, 181.00],
  ["M9", 72.40, 169.00], ["M9", 72.40, 175.00], ["M9", 72.40, 181.00], ["M9", 115.60, 169.00],
  ["M9", 115.60, 175.00], ["M9", 115.60, 181.00], ["M9", 180.40, 169.00], ["M9", 180.40, 175.00],
  ["M9", 180.40, 181.00], ["M9", 223.60, 169.00], ["M9", 223.60, 175.00], ["M9", 223.60, 181.00],
  ["M9", 266.80, 169.00], ["M9", 266.80, 175.00], ["M9", 266.80, 181.00], ["M9", 331.60, 169.00],
  ["M9", 331.60, 175.00], ["M9", 331.60, 181.00], ["M9", 374.80, 169.00], ["M9", 374.80, 175.00],
  ["M9", 374.80, 181.00], ["M9", 418.00, 169.00], ["M9", 418.00, 175.00], ["M9", 418.00, 181.00],
  ["M9", 29.20, 219.00], ["M9", 29.20, 225.00], ["M9", 29.20, 231.00], ["M9", 72.40, 219.00],
  ["M9", 72.40, 225.00], ["M9", 72.40, 231.00], ["M9", 115.60, 219.00], ["M9", 115.60, 225.00],
  ["M9", 115.60, 231.00], ["M9", 180.40, 219.00], ["M9", 180.40, 225.00], ["M9", 180.40, 231.00],
  ["M9", 223.60, 219.00], ["M9", 223.60, 225.00], ["M9", 223.60, 231.00], ["M9", 266.80, 219.00],
  ["M9", 266.80, 225.00], ["M9", 266.80, 231.00], ["M9", 331.60, 219.00], ["M9", 331.60, 225.00],
  ["M9", 331.60, 231.00], ["M9", 374.80, 219.00], ["M9", 374.80, 225.00], ["M9", 374.80, 231.00],
  ["M9", 418.00, 219.00], ["M9", 418.00, 225.00], ["M9", 418.00, 231.00], ["M9", 29.20, 269.00],
  ["M9", 29.20, 275.00], ["M9", 29.20, 281.00], ["M9", 72.40, 269.00], ["M9", 72.40, 275.00],
  ["M9", 72.40, 281.00], ["M9", 115.60, 269.00], ["M9", 115.60, 275.00], ["M9", 115.60, 281.00],
  ["M9", 180.40, 269.00], ["M9", 180.40, 275.00], ["M9", 180.40, 281.00], ["M9", 223.60, 269.00],
  ["M9", 223.60, 275.00], ["M9", 223.60, 281.00], ["M9", 266.80, 269.00], ["M9", 266.80, 275.00],
  ["M9", 266.80, 281.00], ["M9", 331.60, 269.00], ["M9", 331.60, 275.00], ["M9", 331.60, 281.00],
  ["M9", 374.80, 269.00], ["M9", 374.80, 275.00], ["M9", 374.80, 281.00], ["M9", 418.00, 269.00],
  ["M9", 418.00, 275.00], ["M9", 418.00, 281.00], ["M9", 29.20, 319.00], ["M9", 29.20, 325.00],
  ["M9", 29.20, 331.00], ["M9", 72.40, 319.00], ["M9", 72.40, 325.00], ["M9", 72.40, 331.00],
  ["M9", 115.60, 319.00], ["M9", 115.60, 325.00], ["M9", 115.60, 331.00], ["M9", 180.40, 319.00],
  ["M9", 180.40, 325.00], ["M9", 180.40, 331.00], ["M9", 223.60, 319.00], ["M9", 223.60, 325.00],
  ["M9", 223.60, 331.00], ["M9", 266.80, 319.00], ["M9", 266.80, 325.00], ["M9", 266.80, 331.00],
  ["M9", 331.60, 319.00], ["M9", 331.60, 325.00], ["M9", 331.60, 331.00], ["M9", 374.80, 319.00],
  ["M9", 374.80, 325.00], ["M9", 374.80, 331.00], ["M9", 418.00, 319.00], ["M9", 418.00, 325.00],
  ["M9", 418.00, 331.00], ["M9", 29.20, 369.00], ["M9", 29.20, 375.00], ["M9", 29.20, 381.00],
  ["M9", 72.40, 369.00], ["M9", 72.40, 375.00], ["M9", 72.40, 381.00], ["M9", 115.60, 369.00],
  ["M9", 115.60, 375.00], ["M9", 115.60, 381.00], ["M9", 180.40, 369.00], ["M9", 180.40, 375.00],
  ["M9", 180.40, 381.00], ["M9", 223.60, 369.00], ["M9", 223.60, 375.00], ["M9", 223.60, 381.00],
  ["M9", 266.80, 369.00], ["M9", 266.80, 375.00], ["M9", 266.80, 381.00], ["M9", 331.60, 369.00],
  ["M9", 331.60, 375.00], ["M9", 331.60, 381.00], ["M9", 374.80, 369.00], ["M9", 374.80, 375.00],
  ["M9", 374.80, 381.00], ["M9", 418.00, 369.00], ["M9", 418.00, 375.00], ["M9", 418.00, 381.00],
  ["M9", 29.20, 419.00], ["M9", 29.20, 425.00], ["M9", 29.20, 431.00], ["M9", 72.40, 419.00],
  ["M9", 72.40, 425.00], ["M9", 72.40, 431.00], ["M9", 115.60, 419.00], ["M9", 115.60, 425.00],
  ["M9", 115.60, 431.00], ["M9", 180.40, 419.00], ["M9", 180.40, 425.00], ["M9", 180.40, 431.00],
  ["M9", 223.60, 419.00], ["M9", 223.60, 425.00], ["M9", 223.60, 431.00], ["M9", 266.80, 419.00],
  ["M9", 266.80, 425.00], ["M9", 266.80, 431.00], ["M9", 331.60, 419.00], ["M9", 331.60, 425.00],
  ["M9", 331.60, 431.00], ["M9", 374.80, 419.00], ["M9", 374.80, 425.00], ["M9", 374.80, 431.00],
  ["M9", 418.00, 419.00], ["M9", 418.00, 425.00], ["M9", 418.00, 431.00], ["M9", 29.20, 469.00],
  ["M9", 29.20, 475.00], ["M9", 29.20, 481.00], ["M9", 72.40, 469.00], ["M9", 72.40, 475.00],
  ["M9", 72.40, 481.00], ["M9", 115.60, 469.00], ["M9", 115.60, 475.00], ["M9", 115.60, 481.00],
  ["M9", 180.40, 469.00], ["M9", 180.40, 475.00], ["M9", 180.40, 481.00], ["M9", 223.60, 469.00],
  ["M9", 223.60, 475.00], ["M9", 223.60, 481.00], ["M9", 266.80, 469.00], ["M9", 266.80, 475.00],
  ["M9", 266.80, 481.00], ["M9", 331.60, 469.00], ["M9", 331.60, 475.00], ["M9", 331.60, 481.00],
  ["M9", 374.80, 469.00], ["M9", 374.80, 475.00], ["M9", 374.80, 481.00], ["M9", 418.00, 469.00],
  ["M9", 418.00, 475.00], ["M9", 418.00, 481.00], ["M9", 29.20, 519.00], ["M9", 29.20, 525.00],
  ["M9", 29.20, 531.00], ["M9", 72.40, 519.00], ["M9", 72.40, 525.00], ["M9", 72.40, 531.00],
  ["M9", 115.60, 519.00], ["M9", 115.60, 525.00], ["M9", 115.60, 531.00], ["M9", 180.40, 519.00],
  ["M9", 180.40, 525.00], ["M9", 180.40, 531.00], ["M9", 223.60, 519.00], ["M9", 223.60, 525.00],
  ["M9", 223.60, 531.00], ["M9", 266.80, 519.00], ["M9", 266.80, 525.00], ["M9", 266.80, 531.00],
  ["M9", 331.60, 519.00], ["M9", 331.60, 525.00], ["M9", 331.60, 531.00], ["M9", 374.80, 519.00],
  ["M9", 374.80, 525.00], ["M9", 374.80, 531.00], ["M9", 418.00, 519.00], ["M9", 418.00, 525.00],
  ["M9", 418.00, 531.00], ["M9", 29.20, 569.00], ["M9", 29.20, 575.00], ["M9", 29.20, 581.00],
  ["M9", 72.40, 569.00], ["M9", 72.40, 575.00], ["M9", 72.40, 581.00], ["M9", 115.60, 569.00],
  ["M9", 115.60, 575.00], ["M9", 115.60, 581.00], ["M9", 180.40, 569.00], ["M9", 180.40, 575.00],
  ["M9", 180.40, 581.00], ["M9", 223.60, 569.00], ["M9", 223.60, 575.00], ["M9", 223.60, 581.00],
  ["M9", 266.80, 569.00], ["M9", 266.80, 575.00], ["M9", 266.80, 581.00], ["M9", 331.60, 569.00],
  ["M9", 331.60, 575.00], ["M9", 331.60, 581.00], ["M9", 374.80, 569.00], ["M9", 374.80, 575.00],
  ["M9", 374.80, 581.00], ["M9", 418.00, 569.00], ["M9", 418.00, 575.00], ["M9", 418.00, 581.00],
  ["M9", 29.20, 619.00], ["M9", 29.20, 625.00], ["M9", 29.20, 631.00], ["M9", 72.40, 619.00],
  ["M9", 72.40, 625.00], ["M9", 72.40, 631.00], ["M9", 115.60, 619.00], ["M9", 115.60, 625.00],
  ["M9", 115.60, 631.00], ["M9", 180.40, 619.00], ["M9", 180.40, 625.00], ["M9", 180.40, 631.00],
  ["M9", 223.60, 619.00], ["M9", 223.60, 625.00], ["M9", 223.60, 631.00], ["M9", 266.80, 619.00],
  ["M9", 266.80, 625.00], ["M9", 266.80, 631.00], ["M9", 331.60, 619.00], ["M9", 331.60, 625.00],
  ["M9", 331.60, 631.00], ["M9", 374.80, 619.00], ["M9", 374.80, 625.00], ["M9", 374.80, 631.00],
  ["M9", 418.00, 619.00], ["M9", 418.00, 625.00], ["M9", 418.00, 631.00], ["M9", 29.20, 669.00],
  ["M9", 29.20, 675.00], ["M9", 29.20, 681.00], ["M9", 72.40, 669.00], ["M9", 72.40, 675.00],
  ["M9", 72.40, 681.00], ["M9", 115.60, 669.00], ["M9", 115.60, 675.00], ["M9", 115.60, 681.00],
  ["M9", 180.40, 669.00], ["M9", 180.40, 675.00], ["M9", 180.40, 681.00], ["M9", 223.60, 669.00],
  ["M9", 223.60, 675.00], ["M9", 223.60, 681.00], ["M9", 266.80, 669.00], ["M9", 266.80, 675.00],
  ["M9", 266.80, 681.00], ["M9", 331.60, 669.00], ["M9", 331.60, 675.00], ["M9", 331.60, 681.00],
  ["M9", 374.80, 669.00], ["M9", 374.80, 675.00], ["M9", 374.80, 681.00], ["M9", 418.00, 669.00],
  ["M9", 418.00, 675.00], ["M9", 418.00, 681.00], ["M9", 29.20, 719.00], ["M9", 29.20, 725.00],
  ["M9", 29.20, 731.00], ["M9", 72.40, 719.00], ["M9", 72.40, 725.00], ["M9", 72.40, 731.00],
  ["M9", 115.60, 719.00], ["M9", 115.60, 725.00], ["M9", 115.60, 731.00], ["M9", 180.40, 719.00],
  ["M9", 180.40, 725.00], ["M9", 180.40, 731.00], ["M9", 223.60, 719.00], ["M9", 223.60, 725.00],
  ["M9", 223.60, 731.00], ["M9", 266.80, 719.00], ["M9", 266.80, 725.00], ["M9", 266.80, 731.00],
  ["M9", 331.60, 719.00], ["M9", 331.60, 725.00], ["M9", 331.60, 731.00], ["M9", 374.80, 719.00],
  ["M9", 374.80, 725.00], ["M9", 374.80, 731.00], ["M9", 418.00, 719.00], ["M9", 418.00, 725.00],
  ["M9", 418.00, 731.00], ["M9", 29.20, 769.00], ["M9", 29.20, 775.00], ["M9", 29.20, 781.00],
  ["M9", 72.40, 769.00], ["M9", 72.40, 775.00], ["M9", 72.40, 781.00], ["M9", 115.60, 769.00],
  ["M9", 115.60, 775.00], ["M9", 115.60, 781.00], ["M9", 180.40, 769.00], ["M9", 180.40, 775.00],
  ["M9", 180.40, 781.00], ["M9", 223.60, 769.00], ["M9", 223.60, 775.00], ["M9", 223.60, 781.00],
  ["M9", 266.80, 769.00], ["M9", 266.80, 775.00], ["M9", 266.80, 781.00], ["M9", 331.60, 769.00],
  ["M9", 331.60, 775.00], ["M9", 331.60, 781.00], ["M9", 374.80, 769.00], ["M9", 374.80, 775.00],
  ["M9", 374.80, 781.00], ["M9", 418.00, 769.00], ["M9", 418.00, 775.00], ["M9", 418.00, 781.00],
]
sources.VSS = [
  ["M9", 47.20, 44.00], ["M9", 47.20, 50.00], ["M9", 47.20, 56.00], ["M9", 90.40, 44.00],
  ["M9", 90.40, 50.00], ["M9", 90.40, 56.00], ["M9", 155.20, 44.00], ["M9", 155.20, 50.00],
  ["M9", 155.20, 56.00], ["M9", 198.40, 44.00], ["M9", 198.40, 50.00], ["M9", 198.40, 56.00],
  ["M9", 241.60, 44.00], ["M9", 241.60, 50.00], ["M9", 241.60, 56.00], ["M9", 306.40, 44.00],
  ["M9", 306.40, 50.00], ["M9", 306.40, 56.00], ["M9", 349.60, 44.00], ["M9", 349.60, 50.00],
  ["M9", 349.60, 56.00], ["M9", 392.80, 44.00], ["M9", 392.80, 50.00], ["M9", 392.80, 56.00],
  ["M9", 47.20, 94.00], ["M9", 47.20, 100.00], ["M9", 47.20, 106.00], ["M9", 90.40, 94.00],
  ["M9", 90.40, 100.00], ["M9", 90.40, 106.00], ["M9", 155.20, 94.00], ["M9", 155.20, 100.00],
  ["M9", 155.20, 106.00], ["M9", 198.40, 94.00], ["M9", 198.40, 100.00], ["M9", 198.40, 106.00],
  ["M9", 241.60, 94.00], ["M9", 241.60, 100.00], ["M9", 241.60, 106.00], ["M9", 306.40, 94.00],
  ["M9", 306.40, 100.00], ["M9", 306.40, 106.00], ["M9", 349.60, 94.00], ["M9", 349.60, 100.00],
  ["M9", 349.60, 106.00], ["M9", 392.80, 94.00], ["M9", 392.80, 100.00], ["M9", 392.80, 106.00],
  ["M9", 47.20, 144.00], ["M9", 47.20, 150.00], ["M9", 47.20, 156.00], ["M9", 90.40, 144.00],
  ["M9", 90.40, 150.00], ["M9", 90.40, 156.00], ["M9", 155.20, 144.00], ["M9", 155.20, 150.00],
  ["M9", 155.20, 156.00], ["M9", 198.40, 144.00], ["M9", 198.40, 150.00], ["M9", 198.40, 156.00],
  ["M9", 241.60, 144.00], ["M9", 241.60, 150.00], ["M9", 241.60, 156.00], ["M9", 306.40, 144.00],
  ["M9", 306.40, 150.00], ["M9", 306.40, 156.00], ["M9", 349.60, 144.00], ["M9", 349.60, 150.00],
  ["M9", 349.60, 156.00], ["M9", 392.80, 144.00], ["M9", 392.80, 150.00], ["M9", 392.80, 156.00],
  ["M9", 47.20, 194.00], ["M9", 47.20, 200.00], ["M9", 47.20, 206.00], ["M9", 90.40, 194.00],
  ["M9", 90.40, 200.00], ["M9", 90.40, 206.00], ["M9", 155.20, 194.00], ["M9", 155.20, 200.00],
  ["M9", 155.20, 206.00], ["M9", 198.40, 194.00], ["M9", 198.40, 200.00], ["M9", 198.40, 206.00],
  ["M9", 241.60, 194.00], ["M9", 241.60, 200.00], ["M9", 241.60, 206.00], ["M9", 306.40, 194.00],
  ["M9", 306.40, 200.00], ["M9", 306.40, 206.00], ["M9", 349.60, 194.00], ["M9", 349.60, 200.00],
  ["M9", 349.60, 206.00], ["M9", 392.80, 194.00], ["M9", 392.80, 200.00], ["M9", 392.80, 206.00],
  ["M9", 47.20, 244.00], ["M9", 47.20, 250.00], ["M9", 47.20, 256.00], ["M9", 90.40, 244.00],
  ["M9", 90.40, 250.00], ["M9", 90.40, 256.00], ["M9", 155.20, 244.00], ["M9", 155.20, 250.00],
  ["M9", 155.20, 256.00], ["M9", 198.40, 244.00], ["M9", 198.40, 250.00], ["M9", 198.40, 256.00],
  ["M9", 241.60, 244.00], ["M9", 241.60, 250.00], ["M9", 241.60, 256.00], ["M9", 306.40, 244.00],
  ["M9", 306.40, 250.00], ["M9", 306.40, 256.00], ["M9", 349.60, 244.00], ["M9", 349.60, 250.00],
  ["M9", 349.60, 256.00], ["M9", 392.80, 244.00], ["M9", 392.80, 250.00], ["M9", 392.80, 256.00],
  ["M9", 47.20, 294.00], ["M9", 47.20, 300.00], ["M9", 47.20, 306.00], ["M9", 90.40, 294.00],
  ["M9", 90.40, 300.00], ["M9", 90.40, 306.00], ["M9", 155.20, 294.00], ["M9", 155.20, 300.00],
  ["M9", 155.20, 306.00], ["M9", 198.40, 294.00], ["M9", 198.40, 300.00], ["M9", 198.40, 306.00],
  ["M9", 241.60, 294.00], ["M9", 241.60, 300.00], ["M9", 241.60, 306.00], ["M9", 306.40, 294.00],
  ["M9", 306.40, 300.00], ["M9", 306.40, 306.00], ["M9", 349.60, 294.00], ["M9", 349.60, 300.00],
  ["M9", 349.60, 306.00], ["M9", 392.80, 294.00], ["M9", 392.80, 300.00], ["M9", 392.80, 306.00],
  ["M9", 47.20, 344.00], ["M9", 47.20, 350.00], ["M9", 47.20, 356.00], ["M9", 90.40, 344.00],
  ["M9", 90.40, 350.00], ["M9", 90.40, 356.00], ["M9", 155.20, 344.00], ["M9", 155.20, 350.00],
  ["M9", 155.20, 356.00], ["M9", 198.40, 344.00], ["M9", 198.40, 350.00], ["M9", 198.40, 356.00],
  ["M9", 241.60, 344.00], ["M9", 241.60, 350.00], ["M9", 241.60, 356.00], ["M9", 306.40, 344.00],
  ["M9", 306.40, 350.00], ["M9", 306.40, 356.00], ["M9", 349.60, 344.00], ["M9", 349.60, 350.00],
  ["M9", 349.60, 356.00], ["M9", 392.80, 344.00], ["M9", 392.80, 350.00], ["M9", 392.80, 356.00],
  ["M9", 47.20, 394.00], ["M9", 47.20, 400.00], ["M9", 47.20, 406.00], ["M9", 90.40, 394.00],
  ["M9", 90.40, 400.00], ["M9", 90.40, 406.00], ["M9", 155.20, 394.00], ["M9", 155.20, 400.00],
  ["M9", 155.20, 406.00], ["M9", 198.40, 394.00], ["M9", 198.40, 400.00], ["M9", 198.40, 406.00],
  ["M9", 241.60, 394.00], ["M9", 241.60, 400.00], ["M9", 241.60, 406.00], ["M9", 306.40, 394.00],
  ["M9", 306.40, 400.00], ["M9", 306.40, 406.00], ["M9", 349.60, 394.00], ["M9", 349.60, 400.00],
  ["M9", 349.60, 406.00], ["M9", 392.80, 394.00], ["M9", 392.80, 400.00], ["M9", 392.80, 406.00],
  ["M9", 47.20, 444.00], ["M9", 47.20, 450.00], ["M9", 47.20, 456.00], ["M9", 90.40, 444.00],
  ["M9", 90.40, 450.00], ["M9", 90.40, 456.00], ["M9", 155.20, 444.00], ["M9", 155.20, 450.00],
  ["M9", 155.20, 456.00], ["M9", 198.40, 444.00], ["M9", 198.40, 450.00], ["M9", 198.40, 456.00],
  ["M9", 241.60, 444.00], ["M9", 241.60, 450.00], ["M9", 241.60, 456.00], ["M9", 306.40, 444.00],
  ["M9", 306.40, 450.00], ["M9", 306.40, 456.00], ["M9", 349.60, 444.00], ["M9", 349.60, 450.00],
  ["M9", 349.60, 456.00], ["M9", 392.80, 444.00], ["M9", 392.80, 450.00], ["M9", 392.80, 456.00],
  ["M9", 47.20, 494.00], ["M9", 47.20, 500.00], ["M9", 47.20, 506.00], ["M9", 90.40, 494.00],
  ["M9", 90.40, 500.00], ["M9", 90.40, 506.00], ["M9", 155.20, 494.00], ["M9", 155.20, 500.00],
  ["M9", 155.20, 506.00], ["M9", 198.40, 494.00], ["M9", 198.40, 500.00], ["M9", 198.40, 506.00],
  ["M9", 241.60, 494.00], ["M9", 241.60, 500.00], ["M9", 241.60, 506.00], ["M9", 306.40, 494.00],
  ["M9", 306.40, 500.00], ["M9", 306.40, 506.00], ["M9", 349.60, 494.00], ["M9", 349.60, 500.00],
  ["M9", 349.60, 506.00], ["M9", 392.80, 494.00], ["M9", 392.80, 500.00], ["M9", 392.80, 506.00],
  ["M9", 47.20, 544.00], ["M9", 47.20, 550.00], ["M9", 47.20, 556.00], ["M9", 90.40, 544.00],
  ["M9", 90.40, 550.00], ["M9", 90.40, 556.00], ["M9", 155.20, 544.00], ["M9", 155.20, 550.00],
  ["M9", 155.20, 556.00], ["M9", 198.40, 544.00], ["M9", 198.40, 550.00], ["M9", 198.40, 556.00],
  ["M9", 241.60, 544.00], ["M9", 241.60, 550.00], ["M9", 241.60, 556.00], ["M9", 306.40, 544.00],
  ["M9", 306.40, 550.00], ["M9", 306.40, 556.00], ["M9", 349.60, 544.00], ["M9", 349.60, 550.00],
  ["M9", 349.60, 556.00], ["M9", 392.80, 544.00], ["M9", 392.80, 550.00], ["M9", 392.80, 556.00],
  ["M9", 47.20, 594.00], ["M9", 47.20, 600.00], ["M9", 47.20, 606.00], ["M9", 90.40, 594.00],
  ["M9", 90.40, 600.00], ["M9", 90.40, 606.00], ["M9", 155.20, 594.00], ["M9", 155.20, 600.00],
  ["M9", 155.20, 606.00], ["M9", 198.40, 594.00], ["M9", 198.40, 600.00], ["M9", 198.40, 606.00],
  ["M9", 241.60, 594.00], ["M9", 241.60, 600.00], ["M9", 241.60, 606.00], ["M9", 306.40, 594.00],
  ["M9", 306.40, 600.00], ["M9", 306.40, 606.00], ["M9", 349.60, 594.00], ["M9", 349.60, 600.00],
  ["M9", 349.60, 606.00], ["M9", 392.80, 594.00], ["M9", 392.80, 600.00], ["M9", 392.80, 606.00],
  ["M9", 47.20, 644.00], ["M9", 47.20, 650.00], ["M9", 47.20, 656.00], ["M9", 90.40, 644.00],
  ["M9", 90.40, 650.00], ["M9", 90.40, 656.00], ["M9", 155.20, 644.00], ["M9", 155.20, 650.00],
  ["M9", 155.20, 656.00], ["M9", 198.40, 644.00], ["M9", 198.40, 650.00], ["M9", 198.40, 656.00],
  ["M9", 241.60, 644.00], ["M9", 241.60, 650.00], ["M9", 241.60, 656.00], ["M9", 306.40, 644.00],
  ["M9", 306.40, 650.00], ["M9", 306.40, 656.00], ["M9", 349.60, 644.00], ["M9", 349.60, 650.00],
  ["M9", 349.60, 656.00], ["M9", 392.80, 644.00], ["M9", 392.80, 650.00], ["M9", 392.80, 656.00],
  ["M9", 47.20, 694.00], ["M9", 47.20, 700.00], ["M9", 47.20, 706.00], ["M9", 90.40, 694.00],
  ["M9", 90.40, 700.00], ["M9", 90.40, 706.00], ["M9", 155.20, 694.00], ["M9", 155.20, 700.00],
  ["M9", 155.20, 706.00], ["M9", 198.40, 694.00], ["M9", 198.40, 700.00], ["M9", 198.40, 706.00],
  ["M9", 241.60, 694.00], ["M9", 241.60, 700.00], ["M9", 241.60, 706.00], ["M9", 306.40, 694.00],
  ["M9", 306.40, 700.00], ["M9", 306.40, 706.00], ["M9", 349.60, 694.00], ["M9", 349.60, 700.00],
  ["M9", 349.60, 706.00], ["M9", 392.80, 694.00], ["M9", 392.80, 700.00], ["M9", 392.80, 706.00],
  ["M9", 47.20, 744.00], ["M9", 47.20, 750.00], ["M9", 47.20, 756.00], ["M9", 90.40, 744.00],
  ["M9", 90.40, 750.00], ["M9", 90.40, 756.00], ["M9", 155.20, 744.00], ["M9", 155.20, 750.00],
  ["M9", 155.20, 756.00], ["M9", 198.40, 744.00], ["M9", 198.40, 750.00], ["M9", 198.40, 756.00],
  ["M9", 241.60, 744.00], ["M9", 241.60, 750.00], ["M9", 241.60, 756.00], ["M9", 306.40, 744.00],
  ["M9", 306.40, 750.00], ["M9", 306.40, 756.00], ["M9", 349.60, 744.00], ["M9", 349.60, 750.00],
  ["M9", 349.60, 756.00], ["M9", 392.80, 744.00], ["M9", 392.80, 750.00], ["M9", 392.80, 756.00],
  ["M9", 47.20, 794.00], ["M9", 47.20, 800.00], ["M9", 47.20, 806.00], ["M9", 90.40, 794.00],
  ["M9", 90.40, 800.00], ["M9", 90.40, 806.00], ["M9", 155.20, 794.00], ["M9", 155.20, 800.00],
  ["M9", 155.20, 806.00], ["M9", 198.40, 794.00], ["M9", 198.40, 800.00], ["M9", 198.40, 806.00],
  ["M9", 241.60, 794.00], ["M9", 241.60, 800.00], ["M9", 241.60, 806.00], ["M9", 306.40, 794.00],
  ["M9", 306.40, 800.00], ["M9", 306.40, 806.00], ["M9", 349.60, 794.00], ["M9", 349.60, 800.00],
  ["M9", 349.60, 806.00], ["M9", 392.80, 794.00], ["M9", 392.80, 800.00], ["M9", 392.80, 806.00],
]
