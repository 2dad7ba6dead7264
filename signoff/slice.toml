include = "signoff/slice.limits.toml"
design = "design.json"

[files]
synth = "build/slice/synth/ide_slice.v"
def = "build/slice/final.def"
gds = "build/slice/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/scan_off.sdc", "flow/sdc/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/slice_shift.sdc"]

# PORT BUDGETS
# In func every scan port keeps at least the 40% of the mesh_clk period that the slice's SDC gives
# the mesh chains; the core chains get 40% of the core_clk period and the APB chain 4 ns. In shift
# the tester's ports get 2 ns of the 10 ns period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.266]
output_ns = [0.0, 0.266]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# HARDENED PARTITIONS
[[macro]]
name = "ide_lane"
lef = "build/slice/abstract/ide_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/slice/abstract/ide_lane_slow.lib", typical = "build/slice/abstract/ide_lane_typical.lib", fast = "build/slice/abstract/ide_lane_fast.lib" }

[[macro]]
name = "ide_mac"
lef = "build/slice/abstract/ide_mac.lef"
gds = "build/mac/final.gds"
lib = { slow = "build/slice/abstract/ide_mac_slow.lib", typical = "build/slice/abstract/ide_mac_typical.lib", fast = "build/slice/abstract/ide_mac_fast.lib" }

# MEMORIES
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# Memories inside the partitions
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
