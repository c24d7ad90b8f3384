# Mixing engine slice: the specification's limits

kind = "block"
kit  = "asap7"

# Planned size is about 24,000 cells; this ceiling is twice that
cells = 48000

[limits]
# The specification's 3% static drop is shared: 0.5% in the slice, 2.5% at the top
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128  = 2.5
macro_mw.fakeram7_64x256  = 1.5
macro_mw.fakeram7_64x28   = 0.4

# Engine clock
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 193.5 x 175.0 um routes at the specified 52% utilization
[[goal]]
figure = "die_area_um2"
max    = 33900
