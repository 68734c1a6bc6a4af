# Gainsboro-MTT slice sign-off
include = "signoff/gmtt_slice.limits.toml"
design = "designs/gmtt_slice.json"

[files]
synth = "build/gmtt_slice/1_synth.v"
def = "build/gmtt_slice/6_final.def"
gds = "build/gmtt_slice/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gmtt_slice.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/gmtt_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gmtt_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/gmtt_slice.sdc"]

# SRAMs, with the bench's models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into four chains after the first global placement"

# Inputs that the slice reads nowhere
[[allow]]
what = "unread_input"
names = ["fill_data[247]", "fill_data[248]", "fill_data[249]", "fill_data[250]", "fill_data[251]", "fill_data[252]", "fill_data[253]", "fill_data[254]", "fill_data[255]"]
reason = "the widest fill, a descriptor, ends at bit 246 (T(3) at [215:246]), and the bits above each kind's payload are undefined and ignored"

[[allow]]
what = "unread_input"
names = ["fill_id[3]", "fill_id[4]"]
reason = "the miss tracker has eight entries and issues fetch ids 0 to 7, so a fill for this slice carries 0 in both upper bits, which only the bench's assertion reads"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top steers the slice's test clocks, so the slice reads test_mode only through its constraints, which hold it in each mode, and through its assertions, which synthesis drops"

# Port budgets
# The top's lane and response registers for a slice sit on that slice's clock branch, so a crossing is
# register to register. The top keeps 300 ps of the core clock on each side of a slice port: its register's
# clock-to-output, a port buffer, up to 50 um of buffered wire, and 25 ps of skew at the slice pins.
# Test ports, and every port in shift and capture, get 40% of their clock.
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*", "mbist_*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Coverage exclusions
[[coverage.exclude]]
module = "gmtt_slice_desc"
text = ["end else if (stage10_taken) begin"]
reason = "The split accepts only when neither its own pass nor the egress stall holds it, which are the terms of the registered front stall, so an accept at edge 10 always comes with advance."

[[coverage.exclude]]
module = "gmtt_slice_miss"
text = ["end else if (active && !(|waiters)) begin"]
reason = "A fill arrives only for a fetch that was sent, and the entry that sent it stays parked on it until the fill starts, so a started fill always has a waiter."
