include = "signoff/mac.limits.toml"
design = "designs/mac_b.json"

# Stepping B's sources and scripts are those of build/b/tree, the committed tree with
# eco/stepping_b.patch applied (make b-tree). The design JSON names them there, since
# signoff reads every path from the project's root.
[files]
synth = "build/b/mac/synth/ide_mac.v"
def = "build/b/mac/final.def"
gds = "build/b/mac/final.gds"

# STEPPING A
# Stepping B is placed and routed again in stepping A's outline and pins, so the slice takes
# either partition in the same place.
[frozen]
start = "build/mac/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# MODES
[[mode]]
name = "func"
sdc = ["build/b/tree/flow/sdc/scan_off.sdc", "build/b/tree/flow/sdc/mac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/b/tree/flow/sdc/mac_shift.sdc"]

# PORT BUDGETS
# As in stepping A: each side of a spine path gets 40% of the core period, and the fold inputs,
# which the egress drives from its flops at the MAC's edge, 20%; in shift the tester's ports get
# 2 ns of the 10 ns period.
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
model = ["build/b/tree/rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/b/tree/rtl/models/fakeregfile_64x64.v"]

# Macros of the rest of the slice, which the bench simulates around this partition
[[macro]]
name = "fakeram7_128x64"
model = ["build/b/tree/rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/b/tree/rtl/models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["fold_conflict"]
reason = "stepping B's second fold engine takes every io fold that meets a cache-mem fold, so no io fold ever waits; the port is held at 0 and kept for stepping A's pins"

# MAC UNIT BENCH
# As in stepping A, from the patched tree, where the bench expects the io engine's timing.
[[extra_bench]]
top = "ide_mac_tb"
files = ["build/b/tree/tests/mac/ide_mac_tb.sv"]
plusargs = ["+stepping_b +test=fold_change_gap0", "+stepping_b +test=fold_change_gap1", "+stepping_b +test=fold_change_random", "+stepping_b +test=load_full_rate", "+stepping_b +test=retire_reload"]

# POWER
# Power and IR drop at the specification's corner, SS 0.63 V 100 C.
[power]
corner = "SS"

# No more than release 1.0's power at the same workload.
[[goal]]
figure = "power_mw"
max = 82.56
