# ----------------------------------------------------------------------------
# mix_engine_gate_draw.toml : mutants of the units with register gates
# ----------------------------------------------------------------------------
include = ["signoff/mix_engine.toml"]

# Draw over the units that release 1.6 gave register clock gates. Every
# other unit is kept, and each kept unit takes its own instances along.

# Spine, which has no new gate. Its units come along.
[[mutants.keep]]
module = "mix_spine"
reason = "no register gate of release 1.6; its gates are release 1.4's"

# Slice units and wrappers without new gates
[[mutants.keep]]
module = "bank_scheduler"
reason = "no clock gate, unchanged in release 1.6"

[[mutants.keep]]
module = "mem_256x128"
reason = "memory gates of release 1.5, drawn in the memory draw"

[[mutants.keep]]
module = "mem_64x256"
reason = "memory gates of release 1.5, drawn in the memory draw"

[[mutants.keep]]
module = "mem_64x28"
reason = "memory gates of release 1.5, drawn in the memory draw"

[[mutants.keep]]
module = "booth_mult"
reason = "clocked by the lane's gate from outside, unchanged in release 1.6"
