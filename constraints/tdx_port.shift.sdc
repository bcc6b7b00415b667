# ==========================================================================
# tdx_port.shift.sdc: port partition, scan shift mode
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

# The top puts scan_clk on both clock pins in shift mode, through each
# partition's gate and the link clock mux in front of lnk_clk
create_clock -name scan_clk -period 10000 [get_ports {core_clk lnk_clk}]

set_clock_uncertainty -setup 38 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Shift mode: every scan mux shifts and the reset synchronizers hold their
# outputs released
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------------------
# Derates and loads
# --------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The receive buffer macros have a typical view only, so they carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

set_load 10 [all_outputs]

# --------------------------------------------------------------------------
# Input drivers
# --------------------------------------------------------------------------

# A partition's timing views are written from a copy without this line, since
# a driver on its clock port would be counted into every arc
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# The tester drives every scan input and samples every scan output half a
# scan_clk period from the edge
set tester [at_mean_arrival scan_clk]

set_input_delay {*}$tester -max 5000 [get_ports scan_in*]
set_input_delay {*}$tester -min 0 [get_ports scan_in*]

set_output_delay {*}$tester -max 5000 [get_ports scan_out*]
set_output_delay {*}$tester -min 0 [get_ports scan_out*]

# --------------------------------------------------------------------------
# Other ports against scan_clk
# --------------------------------------------------------------------------

set inputs [get_ports {core_rst_n lnk_rst_n rx_* crd_gray* flush agt_enable* gnt_*}]
set_input_delay {*}$tester -max 5000 $inputs
set_input_delay {*}$tester -min 0 $inputs

set outputs [get_ports {ack_* crd_beat* crd_msg* wake ann_* lane_flit* cfg_* idle}]
set_output_delay {*}$tester -max 5000 $outputs
set_output_delay {*}$tester -min 0 $outputs
