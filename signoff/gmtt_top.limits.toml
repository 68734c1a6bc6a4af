# Gainsboro-MTT top level: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of the top's own logic, a ceiling of twice its corrected estimate of 37,500 cells
# (first synthesis; the first plan said 17,000)
cells = 75000

# Core clock in functional and memory BIST modes
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 1.0

# Configuration ring clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "mbist"]
period_ns = 10.0

# Shift reference clock, 400 MHz, divided on both edges into the shift phases
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 2.5

# Four 200 MHz shift phases a quarter period apart
[[timing.clock]]
name = ["scan_ph*"]
modes = ["shift", "capture"]
period_ns = 5.0

# Uncertainty on every clock in every mode: hold 8 ps, setup 30 ps
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# Requester ports
[[timing.port]]
name = ["te*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Host read and command ports
[[timing.port]]
name = ["host_*", "cmd_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# Configuration ring ports
[[timing.port]]
name = ["ring_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port in shift and capture, and test ports in every mode, against the
# clock that times them; drivers and loads for all ports
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Static drop of 3% at 1.25 times the workload's power is 2.4% at the
# workload's power, shared as 0.6% inside a slice and 1.8% at the top
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained all-hit workload: four translations a cycle
[[goal]]
figure = "bench_translations_per_kcycle"
min = 4000

# Hit latency port to port without contention, strided keys included
[[goal]]
figure = "bench_hit_latency_max_cycles"
max = 22

# Die frozen at RTL freeze: 1,010.880 x 333.180 um, with room for the channels
# between slices to reach their 12 um limit
[[goal]]
figure = "die_area_um2"
max = 343000
