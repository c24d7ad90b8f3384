# ----------------------------------------------------------------------------
# mix_engine_meter_draw.toml : mutants of the meter ECO on the peak meter
# ----------------------------------------------------------------------------
include = ["signoff/mix_engine_meter.toml"]

[[mutants.keep]]
module = "mix_slice"
reason = "the slice is unchanged from release 1.3, whose draw covers it"

[[mutants.keep]]
module = "reset_sync"
reason = "unchanged from release 1.3, whose draw covers it"

[[mutants.keep]]
module = "frame_timer"
reason = "unchanged from release 1.3, whose draw covers it"

[[mutants.keep]]
module = "input_port"
reason = "unchanged from release 1.3, whose draw covers it"

[[mutants.keep]]
module = "reg_bridge"
reason = "unchanged from release 1.3, whose draw covers it"

[[mutants.keep]]
module = "bus_adder"
reason = "unchanged from release 1.3 but for the mute bit passed on to the meter"

[[mutants.keep]]
module = "clock_gate"
reason = "the library's clock gate, unchanged from release 1.3"
