# CLOCKS
create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 22.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM and register file views are typical only, so their delays get the 10% derate of a
# single-view cell.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 4 [all_outputs]

# SPINE PORTS
# Every MAC port is a register-to-register path through the spine's egress end. Each side gets
# 40% of the period: the top's clock-to-output, up to 150 um of buffered spine wire and the
# pin's share of skew fit in it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set fold_inputs [get_ports {cm_fold_valid cm_fold_data* cm_fold_last cm_fold_close io_fold_valid io_fold_data* io_fold_first io_fold_last io_fold_ctx* io_fold_len*}]
set spine_inputs [delete_from_list [all_inputs] [concat [get_ports core_clk] $fold_inputs]]
set_input_delay {*}$outside -max 296 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 296 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# FOLD INTERFACE
# The egress drives the fold inputs straight from its own flops, which stand at the MAC's spine
# edge, so they get 20% of the period and the fold logic behind the pins the rest.
set_input_delay {*}$outside -max 148 $fold_inputs
set_input_delay {*}$outside -min 0 $fold_inputs

# SCAN PORTS
# The chains leave the slice at its south edge, so after the pin a scan output still crosses the
# spine to its port: 204 ps of buffered wire at SS in the slice (u_mac/scan_out[0] to scan_out[8]),
# on top of the 296 ps that the slice gives its core chains outside.
set_output_delay {*}$outside -max 500 [get_ports {scan_out*}]
