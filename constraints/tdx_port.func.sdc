# ==========================================================================
# tdx_port.func.sdc: port partition, functional mode
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name core_clk -period 709 [get_ports core_clk]
create_clock -name lnk_clk -period 1280 [get_ports lnk_clk]

set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 38 [get_clocks lnk_clk]
set_clock_uncertainty -hold 10 [get_clocks lnk_clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Functional mode: the scan muxes pass data and the reset synchronizers act.
# The timing views are written from a copy without these two lines, so that
# one view carries the data and scan arcs and serves the top in both modes.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Link clock: receive stream, ack, credits and wake
# --------------------------------------------------------------------------

set link [at_mean_arrival lnk_clk]

set receive [get_ports {rx_valid rx_sop rx_eop rx_start* rx_end* rx_data*}]
set_input_delay {*}$link -max 600 $receive

# The partner's beat can change right at the lnk_clk edge at the pin, and the
# receive registers see that edge a whole link tree later. Their hold is
# therefore timed from the clock at the pin, so that the delay it needs lies
# beside them and not in the top's strip under the partition. The bound
# counts from the same reference register as the budget above, back by the
# mean arrival, which puts it at the edge at the pin. A session with several
# corners (the flow) takes the fast corner's arrival, at which hold binds;
# sign-off reads one corner a session.
if {[catch {mean_clock_arrival lnk_clk} pin_edge]} {
  set pin_edge [mean_clock_arrival lnk_clk fast]
}
set_input_delay {*}$link -min [expr {-$pin_edge}] $receive

set returns [get_ports {ack_valid ack_nak ack_seq* crd_beat* crd_msg*}]
set_output_delay {*}$link -max 700 $returns
set_output_delay {*}$link -min 0 $returns

# The wake meets the top's core clock synchronizer, which bounds the crossing
# at one core period from this clock. The partition takes 300 ps of it and
# leaves the top 409, as for the credit counts.
set_output_delay {*}$link -max 980 [get_ports wake]
set_output_delay {*}$link -min 0 [get_ports wake]

# --------------------------------------------------------------------------
# Core clock: top interface
# --------------------------------------------------------------------------

set core [at_mean_arrival core_clk]

set control [get_ports {core_rst_n flush agt_enable*}]
set_input_delay {*}$core -max 350 $control
set_input_delay {*}$core -min 0 $control

# Grants arrive late from the top's transport register
set grants [get_ports {gnt_valid* gnt_agent*}]
set_input_delay {*}$core -max 250 $grants
set_input_delay {*}$core -min 0 $grants

# Registered outputs leave most of the cycle to the top's wires
set toward_top [get_ports {ann_valid* ann_agent* ann_class* ann_drop* lane_flit* cfg_valid cfg_addr* cfg_data* idle}]
set_output_delay {*}$core -max 500 $toward_top
set_output_delay {*}$core -min 0 $toward_top

# --------------------------------------------------------------------------
# Asynchronous inputs
# --------------------------------------------------------------------------

# The link reset is asynchronous and meets a reset synchronizer first. One
# core period bounds the whole crossing from the top's register, and the
# top takes 400 ps of it to this pin, so the partition keeps to the rest.
set_max_delay 309 -ignore_clock_latency -from [get_ports lnk_rst_n]
set_false_path -hold -from [get_ports lnk_rst_n]

# Credit counts arrive in Gray code from the top's core clock and meet
# two-flop synchronizers. The partition takes 300 ps of the one-period bound
# and leaves the rest to the top.
set_max_delay 300 -ignore_clock_latency -from [get_ports crd_gray*]
set_false_path -hold -from [get_ports crd_gray*]

# --------------------------------------------------------------------------
# Crossings between lnk_clk and core_clk
# --------------------------------------------------------------------------

# Gray pointers, committed beat metadata and the core reset into the link
# reset synchronizer cross here. One core period bounds their skew.
set_max_delay 709 -ignore_clock_latency -from [get_clocks lnk_clk] -to [get_clocks core_clk]
set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lnk_clk]
set_false_path -hold -from [get_clocks lnk_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lnk_clk]

# --------------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------------

# Scan inputs reach only the scan inputs of flops, whose setup the kit's
# scan flop checks whatever scan_en holds. The crossing bound above covers
# the chains of the link clock.
set_input_delay {*}$core -max 350 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]

# A scan output carries the last flop of its chain, which only shift mode
# reads, so the chain's end keeps most of the period
set_output_delay {*}$core -max 100 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
