# CLOCKS
create_clock -name core_clk -period 740.7 [get_ports core_clk]
create_clock -name mesh_clk -period 666.6 [get_ports mesh_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 22.3 [get_clocks core_clk]
set_clock_uncertainty -setup 20.0 [get_clocks mesh_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file views are typical only, so their delays get the 10% derate of a single-view cell.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 4 [all_outputs]

# CACHE-MEM AND IO INPUTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 300 [get_ports {cm_in_valid cm_in_data*}]
set_input_delay {*}$core -min 0 [get_ports {cm_in_valid cm_in_data*}]
set_output_delay {*}$core -max 300 [get_ports cm_in_ready]
set_output_delay {*}$core -min 0 [get_ports cm_in_ready]
set io_inputs [delete_from_list [get_ports io_in_*] [get_ports io_in_ready]]
set_input_delay {*}$core -max 370 $io_inputs
set_input_delay {*}$core -min 0 $io_inputs
set_output_delay {*}$core -max 370 [get_ports io_in_ready]
set_output_delay {*}$core -min 0 [get_ports io_in_ready]

# CIPHERTEXT OUTPUT
set ct_outputs [delete_from_list [get_ports ct_out_*] [get_ports ct_out_ready]]
set_output_delay {*}$core -max 260 $ct_outputs
set_output_delay {*}$core -min 0 $ct_outputs
set_input_delay {*}$core -max 260 [get_ports ct_out_ready]
set_input_delay {*}$core -min 0 [get_ports ct_out_ready]

# MESH BUS
set mesh [at_mean_arrival mesh_clk]
set_input_delay {*}$mesh -max 330 [get_ports mesh_in_*]
set_input_delay {*}$mesh -min 0 [get_ports mesh_in_*]
set_output_delay {*}$mesh -max 330 [get_ports mesh_out_*]
set_output_delay {*}$mesh -min 0 [get_ports mesh_out_*]

# APB
set apb [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN PORTS
# Chains 0 to 12 are on core_clk, 13 on apb_clk, 14 and 15 on mesh_clk. In func the chains still
# end at their ports, which get 40% of their clock's period on each side, as the partitions' do.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set_input_delay {*}$core -max 296 $core_scan
set_input_delay {*}$core -min 0 $core_scan
set core_scan [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_output_delay {*}$core -max 296 $core_scan
set_output_delay {*}$core -min 0 $core_scan
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[13]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[13]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[13]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[13]}]
set_input_delay {*}$mesh -max 266 [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$mesh -min 0 [get_ports {scan_in[14] scan_in[15]}]
set_output_delay {*}$mesh -max 266 [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$mesh -min 0 [get_ports {scan_out[14] scan_out[15]}]

# scan_en reaches flops of all three clocks and stands still in func, where sign-off holds it at
# 0 by case analysis. A delay on one clock would time it into the other two as a crossing, so it
# gets none.

# RESETS
# Each reset port clears its synchronizers asynchronously. The paths from the port, through the
# synchronizers' clear, are held to one period of the fastest clock that the reset reaches, and
# have no hold check, since the port is not timed against any clock edge.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock apb_clk -add_delay [get_ports core_rst_n]
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]
set_input_delay 0 -clock core_clk -add_delay [get_ports apb_rst_n]
set_input_delay 0 -clock mesh_clk [get_ports mesh_rst_n]
set_max_delay 740.7 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_max_delay 666.6 -ignore_clock_latency -from [get_ports mesh_rst_n]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n mesh_rst_n}]

# REGISTER CROSSING
# apb_clk and core_clk meet only at the register crossing: the request and acknowledge levels into
# their synchronizers, and the held request and answer, which are loaded a full APB cycle before
# they are read. Each direction is held to one core_clk period without clock latency, and has no
# hold check, since the two clocks keep no phase.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
