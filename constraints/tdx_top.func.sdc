# ==========================================================================
# tdx_top.func.sdc: top level, functional mode
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name core_clk -period 709 [get_ports core_clk]
foreach port {0 1 2 3} {
    create_clock -name lnk_clk$port -period 1280 [get_ports lnk_clk$port]
}

set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 38 [get_clocks lnk_clk*]
set_clock_uncertainty -hold 10 [get_clocks lnk_clk*]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Functional mode: every clock mux passes its functional clock, the gates'
# test enables are off and the scan muxes pass data
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Link clocks: south edge, one port each
# --------------------------------------------------------------------------

foreach port {0 1 2 3} {
    set link [at_mean_arrival lnk_clk$port]

    set receive [get_ports rx${port}_*]
    set_input_delay {*}$link -max 510 $receive
    set_input_delay {*}$link -min 0 $receive

    set returns [get_ports "ack${port}_* crd${port}_*"]
    set_output_delay {*}$link -max 640 $returns
    set_output_delay {*}$link -min 0 $returns
}

# --------------------------------------------------------------------------
# Core clock: north edge agent ports
# --------------------------------------------------------------------------

set core [at_mean_arrival core_clk]

set_input_delay {*}$core -max 320 [get_ports agt*_ready]
set_input_delay {*}$core -min 0 [get_ports agt*_ready]

set agent_out [get_ports {agt*_valid agt*_flit* agt*_tag*}]
set_output_delay {*}$core -max 320 $agent_out
set_output_delay {*}$core -min 0 $agent_out

# --------------------------------------------------------------------------
# Asynchronous inputs
# --------------------------------------------------------------------------

# Resets are asynchronous at the block's edge and meet reset synchronizers
# or two-flop request synchronizers first
set_max_delay 709 -ignore_clock_latency -from [get_ports {core_rst_n lnk_rst_n*}]
set_false_path -hold -from [get_ports {core_rst_n lnk_rst_n*}]

# --------------------------------------------------------------------------
# Partition pins across clocks
# --------------------------------------------------------------------------

# A partition's link reset is asynchronous at its pin and is synchronized
# inside the partition. Across the hierarchy one core period bounds the
# whole crossing from the top's register to the synchronizer; the top takes
# 400 ps of it, as for the credit counts below. With the whole period here,
# the partition's view, whose check at the pin takes off the partition's
# link clock insertion, let the top spend it all: flat timing read the path
# into partition 3's synchronizer 123.8 ps over the period (run 013).
set_max_delay 400 -ignore_clock_latency -to [get_pins u_port*/lnk_rst_n]
set_false_path -hold -to [get_pins u_port*/lnk_rst_n]

# A partition's core reset also enters its link clock through the full-reset
# synchronizer, which its timing view shows as a setup arc to lnk_clk. One
# core period bounds that crossing, as in the partition's own constraints.
# That arc leaves out the partition's link clock insertion, so the top holds
# its own share to the pin, the 350 ps that the partition's input budget
# leaves it, which also bounds the pin's core-clock paths.
set_max_delay 350 -ignore_clock_latency -to [get_pins u_port*/core_rst_n]
# The top has no other core to link path outside the credit counts, whose
# pin bounds below take precedence.
set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lnk_clk*]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lnk_clk*]

# Credit counts leave in Gray code and are synchronized in the partition's
# link clock. The top takes 400 ps of the one-period bound, the partition
# the other 300.
set_max_delay 400 -ignore_clock_latency -to [get_pins u_port*/crd_gray*]
set_false_path -hold -to [get_pins u_port*/crd_gray*]

# A partition's wake is a registered lnk_clk level that meets a two-flop
# synchronizer in the core clock
set_max_delay 709 -ignore_clock_latency -from [get_clocks lnk_clk*] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lnk_clk*] -to [get_clocks core_clk]

# --------------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------------

# Scan ports keep the budgets of every port, but their paths into the core
# clock are false in functional mode, where scan_en holds at 0. No register
# takes a scan input's value then, as the proof of the routed netlist
# against the RTL under that constant shows, and the tester reads the scan
# outputs in shift mode only. Shift mode times both against scan_clk. The
# scan inputs that enter a partition's link-clock chains cross into lnk_clk
# and keep the one-period bound of the core to link crossing above. That
# bound counts from the clock edge at the pin (-ignore_clock_latency), so
# the scan inputs' budget counts from there too: against the mean arrival
# of the top's registers, 451 ps later at SS, the bound would have passed
# before the input changed.
set_input_delay -clock core_clk -max 320 [get_ports scan_in*]
set_input_delay -clock core_clk -min 0 [get_ports scan_in*]
set_false_path -from [get_ports scan_in*] -to [get_clocks core_clk]

set_output_delay {*}$core -max 100 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# The scan outputs are read in shift mode only (see above)
set_false_path -to [get_ports scan_out*]
