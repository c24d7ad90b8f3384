# ----------------------------------------------------------------------------
# mix_engine_memory_draw.toml : mutants of the memory wrappers and clock gates
# ----------------------------------------------------------------------------
include = ["signoff/mix_engine.toml"]

# Spine, whose clock gates serve the peak meter alone
[[mutants.keep]]
module = "mix_spine"
reason = "holds no memory and is unchanged in release 1.5"

# Slice units; each kept unit takes its own instances along
[[mutants.keep]]
module = "bank_scheduler"
reason = "unchanged in release 1.5, which changed only the wrappers that it drives"

[[mutants.keep]]
module = "slice_intake"
reason = "unchanged in release 1.5 and covered by the draw over all modules"

[[mutants.keep]]
module = "ratio_servo"
reason = "unchanged in release 1.5, divider included, and covered by the draw over all modules"

[[mutants.keep]]
module = "resampler"
reason = "unchanged in release 1.5, multipliers and interpolator included, and covered by the draw over all modules"

[[mutants.keep]]
module = "crosspoint"
reason = "unchanged in release 1.5, multiplier included, and covered by the draw over all modules"

[[mutants.keep]]
module = "frame_control"
reason = "unchanged in release 1.5 and covered by the draw over all modules"

[[mutants.keep]]
module = "slice_regs"
reason = "unchanged in release 1.5; its clock gates gate registers, not memories"
