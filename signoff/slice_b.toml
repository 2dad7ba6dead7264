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
# Each partition's views are the copies in build/b/slice/abstract that the slice was built with:
# stepping A's lane and stepping B's MAC partition (make mac_b-views).
[[macro]]
name = "ide_lane"
lef = "build/b/slice/abstract/ide_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/b/slice/abstract/ide_lane_slow.lib", typical = "build/b/slice/abstract/ide_lane_typical.lib", fast = "build/b/slice/abstract/ide_lane_fast.lib" }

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

# POWER
# Power and IR drop at the specification's corner, SS 0.63 V 100 C.
# The bridge's grid above meets every M7 strap: one feed point on each strap every 21.6 um, from
# 10.8 um above its south end, as flow/slice/sources.tcl lists them from the slice's floorplan.
[power]
corner = "SS"
sources.VDD = [["M7", 502.332, 13.713], ["M7", 502.332, 35.313], ["M7", 502.332, 56.913], ["M7", 502.332, 78.513], ["M7", 502.332, 100.113], ["M7", 502.332, 121.713], ["M7", 502.332, 143.313], ["M7", 502.332, 164.913], ["M7", 502.332, 186.513], ["M7", 502.332, 208.113], ["M7", 502.332, 229.713], ["M7", 491.532, 13.713], ["M7", 491.532, 35.313], ["M7", 491.532, 56.913], ["M7", 491.532, 78.513], ["M7", 491.532, 100.113], ["M7", 491.532, 121.713], ["M7", 491.532, 143.313], ["M7", 491.532, 164.913], ["M7", 491.532, 186.513], ["M7", 491.532, 208.113], ["M7", 491.532, 229.713], ["M7", 480.732, 13.713], ["M7", 480.732, 35.313], ["M7", 480.732, 56.913], ["M7", 480.732, 78.513], ["M7", 480.732, 100.113], ["M7", 480.732, 121.713], ["M7", 480.732, 143.313], ["M7", 480.732, 164.913], ["M7", 480.732, 186.513], ["M7", 480.732, 208.113], ["M7", 480.732, 229.713], ["M7", 469.932, 13.713], ["M7", 469.932, 35.313], ["M7", 469.932, 56.913], ["M7", 469.932, 78.513], ["M7", 469.932, 100.113], ["M7", 469.932, 121.713], ["M7", 469.932, 143.313], ["M7", 469.932, 164.913], ["M7", 469.932, 186.513], ["M7", 469.932, 208.113], ["M7", 469.932, 229.713], ["M7", 459.132, 13.713], ["M7", 459.132, 35.313], ["M7", 459.132, 56.913], ["M7", 459.132, 78.513], ["M7", 459.132, 100.113], ["M7", 459.132, 121.713], ["M7", 459.132, 143.313], ["M7", 459.132, 164.913], ["M7", 459.132, 186.513], ["M7", 459.132, 208.113], ["M7", 459.132, 229.713], ["M7", 448.332, 13.713], ["M7", 448.332, 35.313], ["M7", 448.332, 56.913], ["M7", 448.332, 78.513], ["M7", 448.332, 100.113], ["M7", 448.332, 121.713], ["M7", 448.332, 143.313], ["M7", 448.332, 164.913], ["M7", 448.332, 186.513], ["M7", 448.332, 208.113], ["M7", 448.332, 229.713], ["M7", 437.532, 13.713], ["M7", 437.532, 35.313], ["M7", 437.532, 56.913], ["M7", 437.532, 78.513], ["M7", 437.532, 100.113], ["M7", 437.532, 121.713], ["M7", 437.532, 143.313], ["M7", 437.532, 164.913], ["M7", 437.532, 186.513], ["M7", 437.532, 208.113], ["M7", 437.532, 229.713], ["M7", 426.732, 13.713], ["M7", 426.732, 35.313], ["M7", 426.732, 56.913], ["M7", 426.732, 78.513], ["M7", 426.732, 100.113], ["M7", 426.732, 121.713], ["M7", 426.732, 143.313], ["M7", 426.732, 164.913], ["M7", 426.732, 186.513], ["M7", 426.732, 208.113], ["M7", 426.732, 229.713], ["M7", 415.932, 13.713], ["M7", 415.932, 35.313], ["M7", 415.932, 56.913], ["M7", 415.932, 78.513], ["M7", 415.932, 100.113], ["M7", 415.932, 121.713], ["M7", 415.932, 143.313], ["M7", 415.932, 164.913], ["M7", 415.932, 186.513], ["M7", 415.932, 208.113], ["M7", 415.932, 229.713], ["M7", 405.132, 13.713], ["M7", 405.132, 35.313], ["M7", 405.132, 56.913], ["M7", 405.132, 78.513], ["M7", 405.132, 100.113], ["M7", 405.132, 121.713], ["M7", 405.132, 143.313], ["M7", 405.132, 164.913], ["M7", 405.132, 186.513], ["M7", 405.132, 208.113], ["M7", 405.132, 229.713], ["M7", 394.332, 13.713], ["M7", 394.332, 35.313], ["M7", 394.332, 56.913], ["M7", 394.332, 78.513], ["M7", 394.332, 100.113], ["M7", 394.332, 121.713], ["M7", 394.332, 143.313], ["M7", 394.332, 164.913], ["M7", 394.332, 186.513], ["M7", 394.332, 208.113], ["M7", 394.332, 229.713], ["M7", 383.532, 13.713], ["M7", 383.532, 35.313], ["M7", 383.532, 56.913], ["M7", 383.532, 78.513], ["M7", 383.532, 100.113], ["M7", 383.532, 121.713], ["M7", 383.532, 143.313], ["M7", 383.532, 164.913], ["M7", 383.532, 186.513], ["M7", 383.532, 208.113], ["M7", 383.532, 229.713], ["M7", 372.732, 13.713], ["M7", 372.732, 35.313], ["M7", 372.732, 56.913], ["M7", 372.732, 78.513], ["M7", 372.732, 100.113], ["M7", 372.732, 121.713], ["M7", 372.732, 143.313], ["M7", 372.732, 164.913], ["M7", 372.732, 186.513], ["M7", 372.732, 208.113], ["M7", 372.732, 229.713], ["M7", 361.932, 13.713], ["M7", 361.932, 35.313], ["M7", 361.932, 56.913], ["M7", 361.932, 78.513], ["M7", 361.932, 100.113], ["M7", 361.932, 121.713], ["M7", 361.932, 143.313], ["M7", 361.932, 164.913], ["M7", 361.932, 186.513], ["M7", 361.932, 208.113], ["M7", 361.932, 229.713], ["M7", 351.132, 13.713], ["M7", 351.132, 35.313], ["M7", 351.132, 56.913], ["M7", 351.132, 78.513], ["M7", 351.132, 100.113], ["M7", 351.132, 121.713], ["M7", 351.132, 143.313], ["M7", 351.132, 164.913], ["M7", 351.132, 186.513], ["M7", 351.132, 208.113], ["M7", 351.132, 229.713], ["M7", 340.332, 13.713], ["M7", 340.332, 35.313], ["M7", 340.332, 56.913], ["M7", 340.332, 78.513], ["M7", 340.332, 100.113], ["M7", 340.332, 121.713], ["M7", 340.332, 143.313], ["M7", 340.332, 164.913], ["M7", 340.332, 186.513], ["M7", 340.332, 208.113], ["M7", 340.332, 229.713], ["M7", 329.532, 13.713], ["M7", 329.532, 35.313], ["M7", 329.532, 56.913], ["M7", 329.532, 78.513], ["M7", 329.532, 100.113], ["M7", 329.532, 121.713], ["M7", 329.532, 143.313], ["M7", 329.532, 164.913], ["M7", 329.532, 186.513], ["M7", 329.532, 208.113], ["M7", 329.532, 229.713], ["M7", 318.732, 13.713], ["M7", 318.732, 35.313], ["M7", 318.732, 56.913], ["M7", 318.732, 78.513], ["M7", 318.732, 100.113], ["M7", 318.732, 121.713], ["M7", 318.732, 143.313], ["M7", 318.732, 164.913], ["M7", 318.732, 186.513], ["M7", 318.732, 208.113], ["M7", 318.732, 229.713], ["M7", 307.932, 13.713], ["M7", 307.932, 35.313], ["M7", 307.932, 56.913], ["M7", 307.932, 78.513], ["M7", 307.932, 100.113], ["M7", 307.932, 121.713], ["M7", 307.932, 143.313], ["M7", 307.932, 164.913], ["M7", 307.932, 186.513], ["M7", 307.932, 208.113], ["M7", 307.932, 229.713], ["M7", 297.132, 13.713], ["M7", 297.132, 35.313], ["M7", 297.132, 56.913], ["M7", 297.132, 78.513], ["M7", 297.132, 100.113], ["M7", 297.132, 121.713], ["M7", 297.132, 143.313], ["M7", 297.132, 164.913], ["M7", 297.132, 186.513], ["M7", 297.132, 208.113], ["M7", 297.132, 229.713], ["M7", 286.332, 13.713], ["M7", 286.332, 35.313], ["M7", 286.332, 56.913], ["M7", 286.332, 78.513], ["M7", 286.332, 100.113], ["M7", 286.332, 121.713], ["M7", 286.332, 143.313], ["M7", 286.332, 164.913], ["M7", 286.332, 186.513], ["M7", 286.332, 208.113], ["M7", 286.332, 229.713], ["M7", 275.532, 13.713], ["M7", 275.532, 35.313], ["M7", 275.532, 56.913], ["M7", 275.532, 78.513], ["M7", 275.532, 100.113], ["M7", 275.532, 121.713], ["M7", 275.532, 143.313], ["M7", 275.532, 164.913], ["M7", 275.532, 186.513], ["M7", 275.532, 208.113], ["M7", 275.532, 229.713], ["M7", 264.732, 13.713], ["M7", 264.732, 35.313], ["M7", 264.732, 56.913], ["M7", 264.732, 78.513], ["M7", 264.732, 100.113], ["M7", 264.732, 121.713], ["M7", 264.732, 143.313], ["M7", 264.732, 164.913], ["M7", 264.732, 186.513], ["M7", 264.732, 208.113], ["M7", 264.732, 229.713], ["M7", 253.932, 13.713], ["M7", 253.932, 35.313], ["M7", 253.932, 56.913], ["M7", 253.932, 78.513], ["M7", 253.932, 100.113], ["M7", 253.932, 121.713], ["M7", 253.932, 143.313], ["M7", 253.932, 164.913], ["M7", 253.932, 186.513], ["M7", 253.932, 208.113], ["M7", 253.932, 229.713], ["M7", 243.132, 13.713], ["M7", 243.132, 35.313], ["M7", 243.132, 56.913], ["M7", 243.132, 78.513], ["M7", 243.132, 100.113], ["M7", 243.132, 121.713], ["M7", 243.132, 143.313], ["M7", 243.132, 164.913], ["M7", 243.132, 186.513], ["M7", 243.132, 208.113], ["M7", 243.132, 229.713], ["M7", 232.332, 13.713], ["M7", 232.332, 35.313], ["M7", 232.332, 56.913], ["M7", 232.332, 78.513], ["M7", 232.332, 100.113], ["M7", 232.332, 121.713], ["M7", 232.332, 143.313], ["M7", 232.332, 164.913], ["M7", 232.332, 186.513], ["M7", 232.332, 208.113], ["M7", 232.332, 229.713], ["M7", 221.532, 13.713], ["M7", 221.532, 35.313], ["M7", 221.532, 56.913], ["M7", 221.532, 78.513], ["M7", 221.532, 100.113], ["M7", 221.532, 121.713], ["M7", 221.532, 143.313], ["M7", 221.532, 164.913], ["M7", 221.532, 186.513], ["M7", 221.532, 208.113], ["M7", 221.532, 229.713], ["M7", 210.732, 13.713], ["M7", 210.732, 35.313], ["M7", 210.732, 56.913], ["M7", 210.732, 78.513], ["M7", 210.732, 100.113], ["M7", 210.732, 121.713], ["M7", 210.732, 143.313], ["M7", 210.732, 164.913], ["M7", 210.732, 186.513], ["M7", 210.732, 208.113], ["M7", 210.732, 229.713], ["M7", 199.932, 13.713], ["M7", 199.932, 35.313], ["M7", 199.932, 56.913], ["M7", 199.932, 78.513], ["M7", 199.932, 100.113], ["M7", 199.932, 121.713], ["M7", 199.932, 143.313], ["M7", 199.932, 164.913], ["M7", 199.932, 186.513], ["M7", 199.932, 208.113], ["M7", 199.932, 229.713], ["M7", 189.132, 13.713], ["M7", 189.132, 35.313], ["M7", 189.132, 56.913], ["M7", 189.132, 78.513], ["M7", 189.132, 100.113], ["M7", 189.132, 121.713], ["M7", 189.132, 143.313], ["M7", 189.132, 164.913], ["M7", 189.132, 186.513], ["M7", 189.132, 208.113], ["M7", 189.132, 229.713], ["M7", 178.332, 13.713], ["M7", 178.332, 35.313], ["M7", 178.332, 56.913], ["M7", 178.332, 78.513], ["M7", 178.332, 100.113], ["M7", 178.332, 121.713], ["M7", 178.332, 143.313], ["M7", 178.332, 164.913], ["M7", 178.332, 186.513], ["M7", 178.332, 208.113], ["M7", 178.332, 229.713], ["M7", 167.532, 13.713], ["M7", 167.532, 35.313], ["M7", 167.532, 56.913], ["M7", 167.532, 78.513], ["M7", 167.532, 100.113], ["M7", 167.532, 121.713], ["M7", 167.532, 143.313], ["M7", 167.532, 164.913], ["M7", 167.532, 186.513], ["M7", 167.532, 208.113], ["M7", 167.532, 229.713], ["M7", 156.732, 13.713], ["M7", 156.732, 35.313], ["M7", 156.732, 56.913], ["M7", 156.732, 78.513], ["M7", 156.732, 100.113], ["M7", 156.732, 121.713], ["M7", 156.732, 143.313], ["M7", 156.732, 164.913], ["M7", 145.932, 13.713], ["M7", 145.932, 35.313], ["M7", 145.932, 56.913], ["M7", 145.932, 78.513], ["M7", 145.932, 100.113], ["M7", 145.932, 121.713], ["M7", 145.932, 143.313], ["M7", 145.932, 164.913], ["M7", 145.932, 186.513], ["M7", 145.932, 208.113], ["M7", 145.932, 229.713], ["M7", 135.132, 13.713], ["M7", 135.132, 35.313], ["M7", 135.132, 56.913], ["M7", 135.132, 78.513], ["M7", 135.132, 100.113], ["M7", 135.132, 121.713], ["M7", 135.132, 143.313], ["M7", 135.132, 164.913], ["M7", 135.132, 186.513], ["M7", 135.132, 208.113], ["M7", 135.132, 229.713], ["M7", 124.332, 13.713], ["M7", 124.332, 35.313], ["M7", 124.332, 56.913], ["M7", 124.332, 78.513], ["M7", 124.332, 100.113], ["M7", 124.332, 121.713], ["M7", 124.332, 143.313], ["M7", 124.332, 164.913], ["M7", 124.332, 186.513], ["M7", 124.332, 208.113], ["M7", 124.332, 229.713], ["M7", 113.532, 13.713], ["M7", 113.532, 35.313], ["M7", 113.532, 56.913], ["M7", 113.532, 78.513], ["M7", 113.532, 100.113], ["M7", 113.532, 121.713], ["M7", 113.532, 143.313], ["M7", 113.532, 164.913], ["M7", 113.532, 186.513], ["M7", 113.532, 208.113], ["M7", 113.532, 229.713], ["M7", 102.732, 13.713], ["M7", 102.732, 35.313], ["M7", 102.732, 56.913], ["M7", 102.732, 78.513], ["M7", 102.732, 100.113], ["M7", 102.732, 121.713], ["M7", 102.732, 143.313], ["M7", 102.732, 164.913], ["M7", 102.732, 186.513], ["M7", 102.732, 208.113], ["M7", 102.732, 229.713], ["M7", 91.932, 13.713], ["M7", 91.932, 35.313], ["M7", 91.932, 56.913], ["M7", 91.932, 78.513], ["M7", 91.932, 100.113], ["M7", 91.932, 121.713], ["M7", 91.932, 143.313], ["M7", 91.932, 164.913], ["M7", 91.932, 186.513], ["M7", 91.932, 208.113], ["M7", 91.932, 229.713], ["M7", 81.132, 13.713], ["M7", 81.132, 35.313], ["M7", 81.132, 56.913], ["M7", 81.132, 78.513], ["M7", 81.132, 100.113], ["M7", 81.132, 121.713], ["M7", 81.132, 143.313], ["M7", 81.132, 164.913], ["M7", 81.132, 186.513], ["M7", 81.132, 208.113], ["M7", 81.132, 229.713], ["M7", 70.332, 13.713], ["M7", 70.332, 35.313], ["M7", 70.332, 56.913], ["M7", 70.332, 78.513], ["M7", 70.332, 100.113], ["M7", 70.332, 121.713], ["M7", 70.332, 143.313], ["M7", 70.332, 164.913], ["M7", 70.332, 186.513], ["M7", 70.332, 208.113], ["M7", 70.332, 229.713], ["M7", 59.532, 13.713], ["M7", 59.532, 35.313], ["M7", 59.532, 56.913], ["M7", 59.532, 78.513], ["M7", 59.532, 100.113], ["M7", 59.532, 121.713], ["M7", 59.532, 143.313], ["M7", 59.532, 164.913], ["M7", 59.532, 186.513], ["M7", 59.532, 208.113], ["M7", 59.532, 229.713], ["M7", 48.732, 13.713], ["M7", 48.732, 35.313], ["M7", 48.732, 56.913], ["M7", 48.732, 78.513], ["M7", 48.732, 100.113], ["M7", 48.732, 121.713], ["M7", 48.732, 143.313], ["M7", 48.732, 164.913], ["M7", 48.732, 186.513], ["M7", 48.732, 208.113], ["M7", 48.732, 229.713], ["M7", 37.932, 13.713], ["M7", 37.932, 35.313], ["M7", 37.932, 56.913], ["M7", 37.932, 78.513], ["M7", 37.932, 100.113], ["M7", 37.932, 121.713], ["M7", 37.932, 143.313], ["M7", 37.932, 164.913], ["M7", 37.932, 186.513], ["M7", 37.932, 208.113], ["M7", 37.932, 229.713], ["M7", 27.132, 13.713], ["M7", 27.132, 35.313], ["M7", 27.132, 56.913], ["M7", 27.132, 78.513], ["M7", 27.132, 100.113], ["M7", 27.132, 121.713], ["M7", 27.132, 143.313], ["M7", 27.132, 164.913], ["M7", 27.132, 186.513], ["M7", 27.132, 208.113], ["M7", 27.132, 229.713], ["M7", 16.332, 13.713], ["M7", 16.332, 35.313], ["M7", 16.332, 56.913], ["M7", 16.332, 78.513], ["M7", 16.332, 100.113], ["M7", 16.332, 121.713], ["M7", 16.332, 143.313], ["M7", 16.332, 164.913], ["M7", 16.332, 186.513], ["M7", 16.332, 208.113], ["M7", 16.332, 229.713], ["M7", 5.532, 13.713], ["M7", 5.532, 35.313], ["M7", 5.532, 56.913], ["M7", 5.532, 78.513], ["M7", 5.532, 100.113], ["M7", 5.532, 121.713], ["M7", 5.532, 143.313], ["M7", 5.532, 164.913], ["M7", 5.532, 186.513], ["M7", 5.532, 208.113], ["M7", 5.532, 229.713]]
sources.VSS = [["M7", 501.660, 13.329], ["M7", 501.660, 34.929], ["M7", 501.660, 56.529], ["M7", 501.660, 78.129], ["M7", 501.660, 99.729], ["M7", 501.660, 121.329], ["M7", 501.660, 142.929], ["M7", 501.660, 164.529], ["M7", 501.660, 186.129], ["M7", 501.660, 207.729], ["M7", 501.660, 229.329], ["M7", 490.860, 13.329], ["M7", 490.860, 34.929], ["M7", 490.860, 56.529], ["M7", 490.860, 78.129], ["M7", 490.860, 99.729], ["M7", 490.860, 121.329], ["M7", 490.860, 142.929], ["M7", 490.860, 164.529], ["M7", 490.860, 186.129], ["M7", 490.860, 207.729], ["M7", 490.860, 229.329], ["M7", 480.060, 13.329], ["M7", 480.060, 34.929], ["M7", 480.060, 56.529], ["M7", 480.060, 78.129], ["M7", 480.060, 99.729], ["M7", 480.060, 121.329], ["M7", 480.060, 142.929], ["M7", 480.060, 164.529], ["M7", 480.060, 186.129], ["M7", 480.060, 207.729], ["M7", 480.060, 229.329], ["M7", 469.260, 13.329], ["M7", 469.260, 34.929], ["M7", 469.260, 56.529], ["M7", 469.260, 78.129], ["M7", 469.260, 99.729], ["M7", 469.260, 121.329], ["M7", 469.260, 142.929], ["M7", 469.260, 164.529], ["M7", 469.260, 186.129], ["M7", 469.260, 207.729], ["M7", 469.260, 229.329], ["M7", 458.460, 13.329], ["M7", 458.460, 34.929], ["M7", 458.460, 56.529], ["M7", 458.460, 78.129], ["M7", 458.460, 99.729], ["M7", 458.460, 121.329], ["M7", 458.460, 142.929], ["M7", 458.460, 164.529], ["M7", 458.460, 186.129], ["M7", 458.460, 207.729], ["M7", 458.460, 229.329], ["M7", 447.660, 13.329], ["M7", 447.660, 34.929], ["M7", 447.660, 56.529], ["M7", 447.660, 78.129], ["M7", 447.660, 99.729], ["M7", 447.660, 121.329], ["M7", 447.660, 142.929], ["M7", 447.660, 164.529], ["M7", 447.660, 186.129], ["M7", 447.660, 207.729], ["M7", 447.660, 229.329], ["M7", 436.860, 13.329], ["M7", 436.860, 34.929], ["M7", 436.860, 56.529], ["M7", 436.860, 78.129], ["M7", 436.860, 99.729], ["M7", 436.860, 121.329], ["M7", 436.860, 142.929], ["M7", 436.860, 164.529], ["M7", 436.860, 186.129], ["M7", 436.860, 207.729], ["M7", 436.860, 229.329], ["M7", 426.060, 13.329], ["M7", 426.060, 34.929], ["M7", 426.060, 56.529], ["M7", 426.060, 78.129], ["M7", 426.060, 99.729], ["M7", 426.060, 121.329], ["M7", 426.060, 142.929], ["M7", 426.060, 164.529], ["M7", 426.060, 186.129], ["M7", 426.060, 207.729], ["M7", 426.060, 229.329], ["M7", 415.260, 13.329], ["M7", 415.260, 34.929], ["M7", 415.260, 56.529], ["M7", 415.260, 78.129], ["M7", 415.260, 99.729], ["M7", 415.260, 121.329], ["M7", 415.260, 142.929], ["M7", 415.260, 164.529], ["M7", 415.260, 186.129], ["M7", 415.260, 207.729], ["M7", 415.260, 229.329], ["M7", 404.460, 13.329], ["M7", 404.460, 34.929], ["M7", 404.460, 56.529], ["M7", 404.460, 78.129], ["M7", 404.460, 99.729], ["M7", 404.460, 121.329], ["M7", 404.460, 142.929], ["M7", 404.460, 164.529], ["M7", 404.460, 186.129], ["M7", 404.460, 207.729], ["M7", 404.460, 229.329], ["M7", 393.660, 13.329], ["M7", 393.660, 34.929], ["M7", 393.660, 56.529], ["M7", 393.660, 78.129], ["M7", 393.660, 99.729], ["M7", 393.660, 121.329], ["M7", 393.660, 142.929], ["M7", 393.660, 164.529], ["M7", 393.660, 186.129], ["M7", 393.660, 207.729], ["M7", 393.660, 229.329], ["M7", 382.860, 13.329], ["M7", 382.860, 34.929], ["M7", 382.860, 56.529], ["M7", 382.860, 78.129], ["M7", 382.860, 99.729], ["M7", 382.860, 121.329], ["M7", 382.860, 142.929], ["M7", 382.860, 164.529], ["M7", 382.860, 186.129], ["M7", 382.860, 207.729], ["M7", 382.860, 229.329], ["M7", 372.060, 13.329], ["M7", 372.060, 34.929], ["M7", 372.060, 56.529], ["M7", 372.060, 78.129], ["M7", 372.060, 99.729], ["M7", 372.060, 121.329], ["M7", 372.060, 142.929], ["M7", 372.060, 164.529], ["M7", 372.060, 186.129], ["M7", 372.060, 207.729], ["M7", 372.060, 229.329], ["M7", 361.260, 13.329], ["M7", 361.260, 34.929], ["M7", 361.260, 56.529], ["M7", 361.260, 78.129], ["M7", 361.260, 99.729], ["M7", 361.260, 121.329], ["M7", 361.260, 142.929], ["M7", 361.260, 164.529], ["M7", 361.260, 186.129], ["M7", 361.260, 207.729], ["M7", 361.260, 229.329], ["M7", 350.460, 13.329], ["M7", 350.460, 34.929], ["M7", 350.460, 56.529], ["M7", 350.460, 78.129], ["M7", 350.460, 99.729], ["M7", 350.460, 121.329], ["M7", 350.460, 142.929], ["M7", 350.460, 164.529], ["M7", 350.460, 186.129], ["M7", 350.460, 207.729], ["M7", 350.460, 229.329], ["M7", 339.660, 13.329], ["M7", 339.660, 34.929], ["M7", 339.660, 56.529], ["M7", 339.660, 78.129], ["M7", 339.660, 99.729], ["M7", 339.660, 121.329], ["M7", 339.660, 142.929], ["M7", 339.660, 164.529], ["M7", 339.660, 186.129], ["M7", 339.660, 207.729], ["M7", 339.660, 229.329], ["M7", 328.860, 13.329], ["M7", 328.860, 34.929], ["M7", 328.860, 56.529], ["M7", 328.860, 78.129], ["M7", 328.860, 99.729], ["M7", 328.860, 121.329], ["M7", 328.860, 142.929], ["M7", 328.860, 164.529], ["M7", 328.860, 186.129], ["M7", 328.860, 207.729], ["M7", 328.860, 229.329], ["M7", 318.060, 13.329], ["M7", 318.060, 34.929], ["M7", 318.060, 56.529], ["M7", 318.060, 78.129], ["M7", 318.060, 99.729], ["M7", 318.060, 121.329], ["M7", 318.060, 142.929], ["M7", 318.060, 164.529], ["M7", 318.060, 186.129], ["M7", 318.060, 207.729], ["M7", 318.060, 229.329], ["M7", 307.260, 13.329], ["M7", 307.260, 34.929], ["M7", 307.260, 56.529], ["M7", 307.260, 78.129], ["M7", 307.260, 99.729], ["M7", 307.260, 121.329], ["M7", 307.260, 142.929], ["M7", 307.260, 164.529], ["M7", 307.260, 186.129], ["M7", 307.260, 207.729], ["M7", 307.260, 229.329], ["M7", 296.460, 13.329], ["M7", 296.460, 34.929], ["M7", 296.460, 56.529], ["M7", 296.460, 78.129], ["M7", 296.460, 99.729], ["M7", 296.460, 121.329], ["M7", 296.460, 142.929], ["M7", 296.460, 164.529], ["M7", 296.460, 186.129], ["M7", 296.460, 207.729], ["M7", 296.460, 229.329], ["M7", 285.660, 13.329], ["M7", 285.660, 34.929], ["M7", 285.660, 56.529], ["M7", 285.660, 78.129], ["M7", 285.660, 99.729], ["M7", 285.660, 121.329], ["M7", 285.660, 142.929], ["M7", 285.660, 164.529], ["M7", 285.660, 186.129], ["M7", 285.660, 207.729], ["M7", 285.660, 229.329], ["M7", 274.860, 13.329], ["M7", 274.860, 34.929], ["M7", 274.860, 56.529], ["M7", 274.860, 78.129], ["M7", 274.860, 99.729], ["M7", 274.860, 121.329], ["M7", 274.860, 142.929], ["M7", 274.860, 164.529], ["M7", 274.860, 186.129], ["M7", 274.860, 207.729], ["M7", 274.860, 229.329], ["M7", 264.060, 13.329], ["M7", 264.060, 34.929], ["M7", 264.060, 56.529], ["M7", 264.060, 78.129], ["M7", 264.060, 99.729], ["M7", 264.060, 121.329], ["M7", 264.060, 142.929], ["M7", 264.060, 164.529], ["M7", 264.060, 186.129], ["M7", 264.060, 207.729], ["M7", 264.060, 229.329], ["M7", 253.260, 13.329], ["M7", 253.260, 34.929], ["M7", 253.260, 56.529], ["M7", 253.260, 78.129], ["M7", 253.260, 99.729], ["M7", 253.260, 121.329], ["M7", 253.260, 142.929], ["M7", 253.260, 164.529], ["M7", 253.260, 186.129], ["M7", 253.260, 207.729], ["M7", 253.260, 229.329], ["M7", 242.460, 13.329], ["M7", 242.460, 34.929], ["M7", 242.460, 56.529], ["M7", 242.460, 78.129], ["M7", 242.460, 99.729], ["M7", 242.460, 121.329], ["M7", 242.460, 142.929], ["M7", 242.460, 164.529], ["M7", 242.460, 186.129], ["M7", 242.460, 207.729], ["M7", 242.460, 229.329], ["M7", 231.660, 13.329], ["M7", 231.660, 34.929], ["M7", 231.660, 56.529], ["M7", 231.660, 78.129], ["M7", 231.660, 99.729], ["M7", 231.660, 121.329], ["M7", 231.660, 142.929], ["M7", 231.660, 164.529], ["M7", 231.660, 186.129], ["M7", 231.660, 207.729], ["M7", 231.660, 229.329], ["M7", 220.860, 13.329], ["M7", 220.860, 34.929], ["M7", 220.860, 56.529], ["M7", 220.860, 78.129], ["M7", 220.860, 99.729], ["M7", 220.860, 121.329], ["M7", 220.860, 142.929], ["M7", 220.860, 164.529], ["M7", 220.860, 186.129], ["M7", 220.860, 207.729], ["M7", 220.860, 229.329], ["M7", 210.060, 13.329], ["M7", 210.060, 34.929], ["M7", 210.060, 56.529], ["M7", 210.060, 78.129], ["M7", 210.060, 99.729], ["M7", 210.060, 121.329], ["M7", 210.060, 142.929], ["M7", 210.060, 164.529], ["M7", 210.060, 186.129], ["M7", 210.060, 207.729], ["M7", 210.060, 229.329], ["M7", 199.260, 13.329], ["M7", 199.260, 34.929], ["M7", 199.260, 56.529], ["M7", 199.260, 78.129], ["M7", 199.260, 99.729], ["M7", 199.260, 121.329], ["M7", 199.260, 142.929], ["M7", 199.260, 164.529], ["M7", 199.260, 186.129], ["M7", 199.260, 207.729], ["M7", 199.260, 229.329], ["M7", 188.460, 13.329], ["M7", 188.460, 34.929], ["M7", 188.460, 56.529], ["M7", 188.460, 78.129], ["M7", 188.460, 99.729], ["M7", 188.460, 121.329], ["M7", 188.460, 142.929], ["M7", 188.460, 164.529], ["M7", 188.460, 186.129], ["M7", 188.460, 207.729], ["M7", 188.460, 229.329], ["M7", 177.660, 13.329], ["M7", 177.660, 34.929], ["M7", 177.660, 56.529], ["M7", 177.660, 78.129], ["M7", 177.660, 99.729], ["M7", 177.660, 121.329], ["M7", 177.660, 142.929], ["M7", 177.660, 164.529], ["M7", 177.660, 186.129], ["M7", 177.660, 207.729], ["M7", 177.660, 229.329], ["M7", 166.860, 13.329], ["M7", 166.860, 34.929], ["M7", 166.860, 56.529], ["M7", 166.860, 78.129], ["M7", 166.860, 99.729], ["M7", 166.860, 121.329], ["M7", 166.860, 142.929], ["M7", 166.860, 164.529], ["M7", 166.860, 186.129], ["M7", 166.860, 207.729], ["M7", 166.860, 229.329], ["M7", 156.060, 13.329], ["M7", 156.060, 34.929], ["M7", 156.060, 56.529], ["M7", 156.060, 78.129], ["M7", 156.060, 99.729], ["M7", 156.060, 121.329], ["M7", 156.060, 142.929], ["M7", 156.060, 164.529], ["M7", 145.260, 13.329], ["M7", 145.260, 34.929], ["M7", 145.260, 56.529], ["M7", 145.260, 78.129], ["M7", 145.260, 99.729], ["M7", 145.260, 121.329], ["M7", 145.260, 142.929], ["M7", 145.260, 164.529], ["M7", 145.260, 186.129], ["M7", 145.260, 207.729], ["M7", 145.260, 229.329], ["M7", 134.460, 13.329], ["M7", 134.460, 34.929], ["M7", 134.460, 56.529], ["M7", 134.460, 78.129], ["M7", 134.460, 99.729], ["M7", 134.460, 121.329], ["M7", 134.460, 142.929], ["M7", 134.460, 164.529], ["M7", 134.460, 186.129], ["M7", 134.460, 207.729], ["M7", 134.460, 229.329], ["M7", 123.660, 13.329], ["M7", 123.660, 34.929], ["M7", 123.660, 56.529], ["M7", 123.660, 78.129], ["M7", 123.660, 99.729], ["M7", 123.660, 121.329], ["M7", 123.660, 142.929], ["M7", 123.660, 164.529], ["M7", 123.660, 186.129], ["M7", 123.660, 207.729], ["M7", 123.660, 229.329], ["M7", 112.860, 13.329], ["M7", 112.860, 34.929], ["M7", 112.860, 56.529], ["M7", 112.860, 78.129], ["M7", 112.860, 99.729], ["M7", 112.860, 121.329], ["M7", 112.860, 142.929], ["M7", 112.860, 164.529], ["M7", 112.860, 186.129], ["M7", 112.860, 207.729], ["M7", 112.860, 229.329], ["M7", 102.060, 13.329], ["M7", 102.060, 34.929], ["M7", 102.060, 56.529], ["M7", 102.060, 78.129], ["M7", 102.060, 99.729], ["M7", 102.060, 121.329], ["M7", 102.060, 142.929], ["M7", 102.060, 164.529], ["M7", 102.060, 186.129], ["M7", 102.060, 207.729], ["M7", 102.060, 229.329], ["M7", 91.260, 13.329], ["M7", 91.260, 34.929], ["M7", 91.260, 56.529], ["M7", 91.260, 78.129], ["M7", 91.260, 99.729], ["M7", 91.260, 121.329], ["M7", 91.260, 142.929], ["M7", 91.260, 164.529], ["M7", 91.260, 186.129], ["M7", 91.260, 207.729], ["M7", 91.260, 229.329], ["M7", 80.460, 13.329], ["M7", 80.460, 34.929], ["M7", 80.460, 56.529], ["M7", 80.460, 78.129], ["M7", 80.460, 99.729], ["M7", 80.460, 121.329], ["M7", 80.460, 142.929], ["M7", 80.460, 164.529], ["M7", 80.460, 186.129], ["M7", 80.460, 207.729], ["M7", 80.460, 229.329], ["M7", 69.660, 13.329], ["M7", 69.660, 34.929], ["M7", 69.660, 56.529], ["M7", 69.660, 78.129], ["M7", 69.660, 99.729], ["M7", 69.660, 121.329], ["M7", 69.660, 142.929], ["M7", 69.660, 164.529], ["M7", 69.660, 186.129], ["M7", 69.660, 207.729], ["M7", 69.660, 229.329], ["M7", 58.860, 13.329], ["M7", 58.860, 34.929], ["M7", 58.860, 56.529], ["M7", 58.860, 78.129], ["M7", 58.860, 99.729], ["M7", 58.860, 121.329], ["M7", 58.860, 142.929], ["M7", 58.860, 164.529], ["M7", 58.860, 186.129], ["M7", 58.860, 207.729], ["M7", 58.860, 229.329], ["M7", 48.060, 13.329], ["M7", 48.060, 34.929], ["M7", 48.060, 56.529], ["M7", 48.060, 78.129], ["M7", 48.060, 99.729], ["M7", 48.060, 121.329], ["M7", 48.060, 142.929], ["M7", 48.060, 164.529], ["M7", 48.060, 186.129], ["M7", 48.060, 207.729], ["M7", 48.060, 229.329], ["M7", 37.260, 13.329], ["M7", 37.260, 34.929], ["M7", 37.260, 56.529], ["M7", 37.260, 78.129], ["M7", 37.260, 99.729], ["M7", 37.260, 121.329], ["M7", 37.260, 142.929], ["M7", 37.260, 164.529], ["M7", 37.260, 186.129], ["M7", 37.260, 207.729], ["M7", 37.260, 229.329], ["M7", 26.460, 13.329], ["M7", 26.460, 34.929], ["M7", 26.460, 56.529], ["M7", 26.460, 78.129], ["M7", 26.460, 99.729], ["M7", 26.460, 121.329], ["M7", 26.460, 142.929], ["M7", 26.460, 164.529], ["M7", 26.460, 186.129], ["M7", 26.460, 207.729], ["M7", 26.460, 229.329], ["M7", 15.660, 13.329], ["M7", 15.660, 34.929], ["M7", 15.660, 56.529], ["M7", 15.660, 78.129], ["M7", 15.660, 99.729], ["M7", 15.660, 121.329], ["M7", 15.660, 142.929], ["M7", 15.660, 164.529], ["M7", 15.660, 186.129], ["M7", 15.660, 207.729], ["M7", 15.660, 229.329], ["M7", 4.860, 13.329], ["M7", 4.860, 34.929], ["M7", 4.860, 56.529], ["M7", 4.860, 78.129], ["M7", 4.860, 99.729], ["M7", 4.860, 121.329], ["M7", 4.860, 142.929], ["M7", 4.860, 164.529], ["M7", 4.860, 186.129], ["M7", 4.860, 207.729], ["M7", 4.860, 229.329]]

# IO FOLD
# Stepping B's io engine takes every io fold, so no output cycle may be lost to an io MAC later than the fold's latency.
[[goal]]
figure = "bench_io_fold_wait_cycles"
max = 0

# EXTRA BENCH
# Runs that the locked bench lacks: the io hold buffer at its limit and the bridge's held request
# under a master that changes the access phase
[[extra_bench]]
top = "ide_slice_extra_tb"
files = ["build/b/tree/tb/ide_reference_pkg.sv", "build/b/tree/tb/ide_scoreboard_pkg.sv", "tests/slice_extra/ide_slice_extra_tb.sv"]
plusargs = ["+test=holdfull", "+test=apbhold"]

# COVERAGE
[[coverage.exclude]]
module = "ide_mac_control"
text = ["if (hreq_ready) begin"]
reason = "one load at a time raises hreq_valid, and the previous load ended only after its answer, which sets hreq_ready again; both ends share the synchronized core reset"

# CROSSINGS
# The reset ports are asynchronous and clear only their synchronizers. The register crossing
# carries request and acknowledge levels through two-flop synchronizers and held data loaded on
# their outputs (the clocking section of the specification).
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync_core.stage1", "u_reset_sync_core.stage2", "u_reset_sync_core_to_apb.stage1", "u_reset_sync_core_to_apb.stage2"]
reason = "asynchronous reset port, released through a synchronizer in each domain that it clears"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_reset_sync_apb.stage1", "u_reset_sync_apb.stage2", "u_reset_sync_apb_to_core.stage1", "u_reset_sync_apb_to_core.stage2"]
reason = "asynchronous reset port, released through a synchronizer in each domain that it clears"

[[crossing]]
scheme = "reset"
from = ["mesh_rst_n"]
to = ["u_reset_sync_mesh.stage1", "u_reset_sync_mesh.stage2"]
reason = "asynchronous reset port, released through the mesh domain's synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_apb_bridge.req", "u_regs.u_core_regs.ack"]
reason = "request and acknowledge levels of the register crossing, four-phase, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb_bridge.req_addr", "u_regs.u_apb_bridge.req_wdata", "u_regs.u_apb_bridge.req_write"]
to = ["u_regs.u_core_regs.cmd_addr", "u_regs.u_core_regs.cmd_wdata", "u_regs.u_core_regs.cmd_write"]
reason = "held request, written a full APB cycle before req rises and loaded by the core end when the synchronized req is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core_regs.ack_rdata", "u_regs.u_core_regs.ack_error"]
to = ["u_regs.u_apb_bridge.prdata", "u_regs.u_apb_bridge.pslverr"]
reason = "held answer, written at the edge that raises ack and loaded by the APB end when the synchronized ack is seen"

# Stepping B's MAC partition ties fold_conflict to 0, so its timing view gives the pin no clock. With the
# counters gated, the pin reaches only the conflict counter's clock gate enable and its copies.
[[crossing]]
scheme = "static"
from = ["u_mac.fold_conflict"]
to = ["u_regs.u_core_regs.g_count_gate[3].u_gate_count.u_icg*.ENA"]
reason = "stepping B's second fold engine takes every io fold, so the MAC partition holds fold_conflict at 0, and the conflict counter's clock gate behind it never opens"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are 32-bit words, so the byte address bits are unused, and the APB end takes a select seen in IDLE whether or not apb_penable is already high"

# POWER
# At least 10% below release 1.0's power at the same workload, with the clocks gated.
[[goal]]
figure = "power_mw"
max = 303.8
