# ==========================================================================
# picture.tcl: layout picture from a DEF
# ==========================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# ----------------------------------------------------------------------------
# Units in colour
# ----------------------------------------------------------------------------

# Synthesis keeps the instance path of every register as a name prefix, so
# registers are coloured by unit (the leading u_ and g_ scopes of the name).
# The eight largest units get the viewer's eight highlight colours.
set block [ord::get_db_block]
set units {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  set scopes {}
  foreach part [lrange [split [string map {\\ ""} [$inst getName]] "."] 0 end-1] {
    if { ![regexp {^[ug]_} $part] } {
      break
    }
    lappend scopes $part
  }
  if { [llength $scopes] > 0 } {
    dict lappend units [join $scopes "."] [$inst getName]
  }
}
set ranked [lsort -integer -decreasing -index 1 \
  [lmap unit [dict keys $units] { list $unit [llength [dict get $units $unit]] }]]
set colours {}
foreach entry [lrange $ranked 0 7] {
  lassign $entry unit count
  lappend colours $unit
  puts [format "picture: colour %d  %-24s %6d cells" [expr { [llength $colours] - 1 }] $unit $count]
}

# ----------------------------------------------------------------------------
# Placement view
# ----------------------------------------------------------------------------

# Display controls act only in the viewer, so the drawing runs inside it.
proc draw_placement { units colours } {
  foreach unit $colours {
    foreach name [dict get $units $unit] {
      gui::highlight_inst $name [lsearch -exact $colours $unit]
    }
  }
  set pixels [expr { [info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400 }]

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  if { [info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne "" } {
    save_image -area $::env(PICTURE_AREA) -width $pixels $::env(PICTURE_PNG)
  } else {
    save_image -width $pixels $::env(PICTURE_PNG)
  }
}

# ----------------------------------------------------------------------------
# Nets drawn over the cells
# ----------------------------------------------------------------------------

# A routed picture can draw chosen nets, such as the clock trunk, over the
# cells in the viewer's next highlight colour.
proc draw_nets { patterns } {
  foreach pattern $patterns {
    select -type Net -name $pattern -highlight 8
  }
}

set pattern [expr { [info exists ::env(PICTURE_NETS)] ? $::env(PICTURE_NETS) : "" }]
gui::show [list apply { { units colours pattern } {
  draw_nets $pattern
  draw_placement $units $colours
} } $units $colours $pattern] false
