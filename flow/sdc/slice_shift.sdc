# CLOCKS
# Scan shift runs every clock at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name mesh_clk -period 10000 [get_ports mesh_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# SHIFT MODE
# The tester holds scan_en high and every reset released for the whole shift, so only the chains'
# paths are live.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {core_rst_n apb_rst_n mesh_rst_n}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file views are typical only, so their delays get the 10% derate of a single-view cell.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 4 [all_outputs]

# PORTS
# The tester drives and samples every port with 2 ns of the 10 ns period on each side, each port
# against the clock of the logic behind it.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set mesh [at_mean_arrival mesh_clk]
set apb [at_mean_arrival apb_clk]
set mesh_inputs [get_ports {mesh_in_* scan_in[14] scan_in[15]}]
set mesh_outputs [get_ports {mesh_out_* scan_out[14] scan_out[15]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[13]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[13]}]
set clocks [get_ports {core_clk mesh_clk apb_clk}]
set core_inputs [delete_from_list [all_inputs] \
    [concat $clocks $mesh_inputs $apb_inputs [get_ports {scan_en core_rst_n apb_rst_n mesh_rst_n}]]]
set core_outputs [delete_from_list [all_outputs] [concat $mesh_outputs $apb_outputs]]
foreach {clock inputs outputs} [list $core $core_inputs $core_outputs $mesh $mesh_inputs $mesh_outputs \
        $apb $apb_inputs $apb_outputs] {
    set_input_delay {*}$clock -max 2000 $inputs
    set_input_delay {*}$clock -min 0 $inputs
    set_output_delay {*}$clock -max 2000 $outputs
    set_output_delay {*}$clock -min 0 $outputs
}

# REGISTER CROSSING
# The crossing's paths stay in the netlist in shift; each direction is held to one period without
# clock latency and has no hold check, as in func.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
