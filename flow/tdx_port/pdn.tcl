# ==========================================================================
# pdn.tcl: partition grid with supply pins on M5
# ==========================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Each register file draws about 10 mA through the M5 straps that cross its
# M4 supply pins. Straps of 0.216 um every 2.7 um put three pairs over every
# macro, against one or two at the stock 5.4 um, and hold the macros' drop
# within the partition's share. Their offset keeps the M2 to M5 vias clear of
# the M3 straps, where a via would short and the strap would be dropped.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09  -spacing 0.126 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7  -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M3 M5}

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------

# Their supply pins run along M4 across the whole macro, so the core M5
# straps that pass over them take them with M4 to M5 vias.
define_pdn_grid -name register_files -macro -cells fakeregfile_64x64 -halo {1.08 0.54 1.08 0.54} -voltage_domains CORE
add_pdn_connect -grid register_files -layers {M4 M5}
