# ----------------------------------------------------------------------------
# mix_slice.toml : sign-off configuration of the slice
# ----------------------------------------------------------------------------
include = "signoff/mix_slice.limits.toml"
design  = "designs/mix_slice.json"

# Layout folder; a trial layout is judged with -D layout=FOLDER
[vars]
layout = "build/mix_slice/pnr"

[files]
synth = "build/mix_slice/synth/mix_slice.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/mix_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mix_slice_shift.sdc"]

# Port budgets of the slice, derived in constraints/mix_slice.sdc
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.015, 0.3]
output_ns = [0.0, 0.3]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.015, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 20

# Memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# Scan chains are stitched in the layout
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched by location after the first global placement"

# A coefficient clear that returns to idle after every word, which only
# the acknowledge bound of CLEAR_COEF shows
[[fault]]
name  = "clear_coef_early_idle"
patch = "tests/faults/clear_coef_early_idle.patch"
fails = "bench:run/test=port_bounds"

# Goals of release 1.6: the slice's power in the sign-off workload, and its
# port registers within 40 ps of the mean clock arrival
[[goal]]
figure = "power_mw"
max    = 28.0

[[goal]]
figure = "port_skew_ns"
max    = 0.040
