# ==========================================================================
# cts_pre.tcl: register files and input buffers before the tree
# ==========================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Register file clock pins
# ----------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, well ahead of the
# flops. The register file clock pins therefore leave their nets here, and
# cts_post.tcl hangs them on the register trees once these are built.
set ::register_file_clocks {}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_64x64" } {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    lappend ::register_file_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}

utl::info FLW 940 "cts: [llength $::register_file_clocks] register file clock pins held back from the tree"

# ----------------------------------------------------------------------------
# Inputs without a port buffer
# ----------------------------------------------------------------------------

# Placement buffers neither the clock inputs nor those under case analysis,
# so the clocks went straight into their loads and scan_en and scan_mode
# straight into logic. Each input with loads and no buffer of its own gets
# one at its pin, and each tree then starts behind it.
set port_buffer BUFx6f_ASAP7_75t_SL
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] == 0 } {
    continue
  }
  if { [llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name port_buf -net_name port_net
  utl::info FLW 945 "cts: input [$bterm getName] buffered at its pin"
}
