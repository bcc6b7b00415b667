# ==========================================================================
# pdn.tcl: top grid, M6 and M7 straps under an M8 and M9 mesh
# ==========================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The kit gives M8 and M9 no resistance, which stops the drop analysis of
# the final report. They take the extraction rules' values here, and the
# database carries them to the later stages.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Bump grid
# ----------------------------------------------------------------------------

# The bumps sit on a 40 x 30 um grid centred on the outline. A VSS and VDD
# pair of M9 straps lies under every bump column, so each bump opening holds
# a strap of its own net, and a second pair lies midway. An M8 pair lies
# under every bump row and at each quarter between.
set core [ord::get_core_area]
set core_width  [expr {[lindex $core 2] - [lindex $core 0]}]
set core_height [expr {[lindex $core 3] - [lindex $core 1]}]
set bump_columns [expr {max(1, round($core_width / 40.0))}]
set bump_rows    [expr {max(1, round($core_height / 30.0))}]
set first_column [expr {$core_width / 2.0 - ($bump_columns - 1) * 20.0}]
set first_row    [expr {$core_height / 2.0 - ($bump_rows - 1) * 15.0}]

# A strap's offset places its centre, and a pair's centres lie 3.2 um apart.
set column_offset [expr {fmod($first_column, 20.0) - 1.6}]
set row_offset    [expr {fmod($first_row, 7.5) - 1.6}]
if {$column_offset < 0.8} { set column_offset [expr {$column_offset + 20.0}] }
if {$row_offset < 0.8}    { set row_offset    [expr {$row_offset + 7.5}] }

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M5 pairs come every 2.7 um and M6 pairs every 5.4 um. With both at twice
# these pitches the top region drew 2.9% on VDD and 3.2% on VSS (limit 2%),
# worst in the channels between the banks. Halving the M5 pitch brought the
# routed top to 1.83% and 2.00%, and halving the M6 pitch as well to 1.47%
# and 1.70%, with the top still routed clean.
#
# The strip under the partitions, between the block's south pins and the
# partitions' south edge at 2.688 um, gets an M6 pair of its own from 1.0 um
# up. The M7 straps that cross it feed it every 10.8 um, and it feeds the
# strip's M5 stubs and through them the rails of the link port buffers
# (pdn_strip.tcl takes out the stubs in the link wires' way).
#
# M6 straps cross the inner partitions under the end partitions' lane
# buses: two 0.288 um straps every 5.4 um take about 14% of the M6 tracks,
# which leaves about 1,880 over a partition for its neighbour's 740 wires.
# The first pair lies 8.1 um up, clear of the partitions' south pins at
# 2.688 um. M7 carries few signals, so its pairs come every 10.8 um to
# spread each partition's current over more of its M6 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 8.1
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0 \
  -number_of_straps 1
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 7.5  -offset $row_offset
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 20.0 -offset $column_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules, so their cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

define_pdn_grid -name partitions -macro -cells tdx_port -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}

# ----------------------------------------------------------------------------
# Queue banks
# ----------------------------------------------------------------------------

# Upright banks take the core M5 straps on their M4 supply pins. Turned
# banks have upright M4 pins, which only the M6 straps cross.
define_pdn_grid -name banks -macro -cells fakeram7_64x256 -orient {R0 R180 MX MY} \
  -halo {1.08 0.54 1.08 0.54} -voltage_domains CORE
add_pdn_connect -grid banks -layers {M4 M5}
define_pdn_grid -name banks_turned -macro -cells fakeram7_64x256 -orient {R90 R270 MXR90 MYR90} \
  -halo {1.08 0.54 1.08 0.54} -voltage_domains CORE
add_pdn_connect -grid banks_turned -layers {M4 M6}
