# ==========================================================================
# pins.tcl: partition pin regions on the south and top-facing edges
# ==========================================================================

# Coordinates are those of the unmirrored partition, whose east edge faces
# the top region. P2 and P3 are placed MY, so their west edge does.

set block  [ord::get_db_block]
set die    [$block getDieArea]
set width  [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

proc ports_of { args } {
  set names {}
  foreach pattern $args {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

proc bits_of { bus first last } {
  set names {}
  for { set bit $first } { $bit <= $last } { incr bit } {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

proc span { edge length from to } {
  return [format "%s:%.3f-%.3f" $edge [expr { $from * $length }] [expr { $to * $length }]]
}

# ----------------------------------------------------------------------------
# South edge: receive stream, link clock, ack and credits
# ----------------------------------------------------------------------------

set_io_pin_constraint -group -order \
  -pin_names [concat [bits_of rx_data 0 255]] \
  -region [span bottom $width 0.02 0.28]
set_io_pin_constraint -group -order \
  -pin_names [concat [ports_of rx_valid rx_sop rx_eop rx_start* rx_end*] [bits_of rx_data 256 511]] \
  -region [span bottom $width 0.32 0.58]
set_io_pin_constraint -pin_names [ports_of lnk_clk lnk_rst_n] \
  -region [span bottom $width 0.295 0.305]

# The top buffers every output in the strip under the partition, so the ack
# and credit pins are spread to keep those buffers apart.
set_io_pin_constraint -pin_names [ports_of ack_* crd_beat* crd_msg*] \
  -region [span bottom $width 0.62 0.98]

# ----------------------------------------------------------------------------
# Top-facing edge: credit counts, control, clock, lane buses
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [ports_of crd_gray*] \
  -region [span right $height 0.02 0.13]
set_io_pin_constraint -pin_names [ports_of flush agt_enable* core_rst_n idle wake cfg_* ann_* gnt_* \
                                           scan_mode scan_en scan_in* scan_out*] \
  -region [span right $height 0.14 0.25]
set_io_pin_constraint -pin_names [ports_of core_clk] \
  -region [span right $height 0.595 0.605]

# Bit k of every lane bus sits together, since one slice of the lane buffer
# holds bit k of all slots and drives bit k of every lane.
set lanes [expr { [llength [ports_of lane_flit*]] / 256 }]
set lane_bits {}
for { set bit 0 } { $bit < 256 } { incr bit } {
  for { set lane 0 } { $lane < $lanes } { incr lane } {
    lappend lane_bits "lane_flit\[[expr { 256 * $lane + $bit }]\]"
  }
}
set_io_pin_constraint -group -order -pin_names $lane_bits -region [span right $height 0.26 0.98]
