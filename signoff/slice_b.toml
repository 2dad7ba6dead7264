include = "signoff/slice.limits.toml"
design = "designs/slice_b.json"

# Stepping B's sources and scripts are those of build/b/tree, the committed tree with
# eco/stepping_b.patch applied (make b-tree). The design JSON names them there, since
# signoff reads every path from the project's root. The lanes are stepping A's.
[files]
synth = "build/b/slice/synth/ide_slice.v"
def = "build/b/slice/final.def"
gds = "build/b/slice/final.gds"

# STEPPING A
# The slice keeps stepping A's outline and pins.
[frozen]
start = "build/slice/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# MODES
[[mode]]
name = "func"
sdc = ["build/b/tree/flow/sdc/scan_off.sdc", "build/b/tree/flow/sdc/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/b/tree/flow/sdc/slice_shift.sdc"]

# HARDENED PARTITIONS
[[macro]]
name = "ide_lane"
lef = "build/slice/abstract/ide_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/slice/abstract/ide_lane_slow.lib", typical = "build/slice/abstract/ide_lane_typical.lib", fast = "build/slice/abstract/ide_lane_fast.lib" }

[[macro]]
name = "ide_mac"
lef = "build/b/slice/abstract/ide_mac.lef"
gds = "build/b/mac/final.gds"
lib = { slow = "build/b/slice/abstract/ide_mac_slow.lib", typical = "build/b/slice/abstract/ide_mac_typical.lib", fast = "build/b/slice/abstract/ide_mac_fast.lib" }

# MEMORIES
[[macro]]
name = "fakeregfile_128x64"
model = ["build/b/tree/rtl/models/fakeregfile_128x64.v"]

# Memories inside the partitions
[[macro]]
name = "fakeram7_128x64"
model = ["build/b/tree/rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/b/tree/rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/b/tree/rtl/models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
