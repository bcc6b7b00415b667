# ==========================================================================
# tdx_top.shift.sdc: top level, scan shift mode
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 38 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Shift mode: every clock mux passes scan_clk, the gates' test enables hold
# them open and every scan mux shifts
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# The resets are held off in scan mode (specification, section 11), and the
# tester holds the reset inputs inactive while the chains shift. Timed
# against scan_clk instead, the reset inputs were padded with hold buffers
# for shift mode, which their functional recovery paths then carried (flat
# timing, lnk_rst_n2 into partition 2's link reset synchronizer, 12 hold
# buffers at the top and -9.0 ps at SS in run 009).
set_case_analysis 1 [get_ports {core_rst_n lnk_rst_n*}]

# --------------------------------------------------------------------------
# Derates and loads
# --------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The agent queue banks have a typical view only, so they carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

set_load 10 [all_outputs]

# --------------------------------------------------------------------------
# Input drivers
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# The tester drives every scan input and samples every scan output half a
# scan_clk period from the edge. Bits 16 to 79 run through the partitions.
set tester [at_mean_arrival scan_clk]

set_input_delay {*}$tester -max 5000 [get_ports scan_in*]
set_input_delay {*}$tester -min 0 [get_ports scan_in*]

set_output_delay {*}$tester -max 5000 [get_ports scan_out*]
set_output_delay {*}$tester -min 0 [get_ports scan_out*]

# --------------------------------------------------------------------------
# Other ports against scan_clk
# --------------------------------------------------------------------------

set inputs [get_ports {core_rst_n lnk_rst_n* rx* agt*_ready}]
set_input_delay {*}$tester -max 5000 $inputs
set_input_delay {*}$tester -min 0 $inputs

# The functional clocks reach no register in shift mode, where every clock
# mux passes scan_clk; the tester holds them like the other inputs
set clock_inputs [get_ports {core_clk lnk_clk*}]
set_input_delay {*}$tester -max 5000 $clock_inputs
set_input_delay {*}$tester -min 0 $clock_inputs

set outputs [get_ports {ack* crd* agt*_valid agt*_flit* agt*_tag*}]
set_output_delay {*}$tester -max 5000 $outputs
set_output_delay {*}$tester -min 0 $outputs
