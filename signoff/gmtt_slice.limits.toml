# Gainsboro-MTT slice: the specification's limits
kind = "block"
kit = "asap7"

# Planned size, a ceiling of twice the slice's corrected estimate of 58,000 cells
# (first synthesis at the smallest accepted miss tracker depth; the first plan said 26,000)
cells = 116000

# Core clock in functional and memory BIST modes
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 1.0

# The slice's shift clock phase in shift and capture modes
[[timing.clock]]
name = ["scan_ph*"]
modes = ["shift", "capture"]
period_ns = 5.0

# Uncertainty on every clock in every mode: hold 8 ps, setup 30 ps
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# Static drop of 3% at 1.25 times the workload's power is 2.4% at the
# workload's power, shared as 0.6% inside the slice and 1.8% at the top
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

# Full-access SRAM power, estimates
[power]
macro_mw = { fakeram_256x64 = 5.0, fakeram_256x128 = 8.0, fakeram7_64x256 = 8.0 }

# Outline frozen at RTL freeze: 243.216 x 122.580 um at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 29900
