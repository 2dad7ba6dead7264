include = "signoff/mac.limits.toml"
design = "designs/mac.json"

[files]
synth = "build/mac/synth/ide_mac.v"
def = "build/mac/final.def"
gds = "build/mac/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/scan_off.sdc", "flow/sdc/mac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mac_shift.sdc"]

# PORT BUDGETS
# Each side of a spine path gets 40% of the core period, and the fold inputs, which the egress
# drives from its flops at the MAC's edge, 20% (see the MAC partition's SDC); in shift the
# tester's ports get 2 ns of the 10 ns period.
[[timing.port]]
name = "*_fold_*"
modes = ["func"]
input_ns = [0.0, 0.148]
output_ns = [0.0, 0.296]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# Macros of the rest of the slice, which the bench simulates around this partition
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# MAC UNIT BENCH
# The partition at its own pins, with cache-mem at full rate across context changes and key loads,
# which the slice's bench does not drive at will.
[[extra_bench]]
top = "ide_mac_tb"
files = ["tests/mac/ide_mac_tb.sv"]
plusargs = ["+test=fold_change_gap0", "+test=fold_change_gap1", "+test=fold_change_random", "+test=load_full_rate", "+test=retire_reload"]

# COVERAGE
[[coverage.exclude]]
module = "ide_mac_control"
text = ["if (hreq_ready) begin"]
reason = "one load at a time raises hreq_valid, and the previous load ended only after its answer, which sets hreq_ready again; both ends share the synchronized core reset"

# POWER
# Power and IR drop at the specification's corner, SS 0.63 V 100 C.
[power]
corner = "SS"

# No more than release 1.0's power at the same workload.
[[goal]]
figure = "power_mw"
max = 74.67
