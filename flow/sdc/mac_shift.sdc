# CLOCKS
# Scan shift runs every clock at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# SHIFT MODE
# The tester holds scan_en high for the whole shift, so only the chains' paths are live.
set_case_analysis 1 [get_ports scan_en]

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

# PORTS
# In shift the tester drives and samples every port through the top, with 2 ns of the 10 ns
# period on each side, as the top's own scan ports allow.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set shift_inputs [delete_from_list [all_inputs] [get_ports {core_clk scan_en}]]
set_input_delay {*}$outside -max 2000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
