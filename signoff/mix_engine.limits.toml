# Mixing engine top level: the specification's limits

kind = "block"
kit  = "asap7"

# The spine is planned at about 12,000 cells; this ceiling is twice that
cells = 24000

[limits]
# The specification's 3% static drop is shared: 2.5% at the top, 0.5% in each slice
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Engine clock
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# Register port clock
[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Samples; the receiver is across the die in both directions
[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Buses; the framer is adjacent
[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 0.40]

# Register port, on reg_clk
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Sustained throughput: the worst frame's resampling must leave 10% of the 5,208-cycle frame
[[goal]]
figure = "bench_busy_cycles"
max    = 4688

# Outline at RTL freeze: two 193.5 um slices and the 40 um spine wide, four
# 175 um slice rows with 10 um channels, the 72 um south band and the north
# band tall (427.1 x 811.9 um)
[[goal]]
figure = "die_area_um2"
max    = 347000
