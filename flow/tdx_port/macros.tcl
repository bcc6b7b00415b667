# ==========================================================================
# macros.tcl: receive buffer register files in one row
# ==========================================================================

source $::env(FLOORPLAN_VALUES)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Register files by master, in bank order
# ----------------------------------------------------------------------------

set names {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_64x64" } {
    lappend names [$inst getName]
  }
}
set names [lsort -dictionary $names]
if { [llength $names] != [llength $::floorplan(rf_places)] } {
  utl::error FLW 910 "macros: [llength $names] register files against\
    [llength $::floorplan(rf_places)] places"
}

# ----------------------------------------------------------------------------
# Mirrored pairs, pin edges facing the pair channel
# ----------------------------------------------------------------------------

foreach name $names place $::floorplan(rf_places) {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}
