# ==========================================================================
# scan_stitch.tcl: scan chains stitched by location after placement
# ==========================================================================

# The chains of each clock domain are strips of equal flop count along the
# edge that holds the scan pins. Each strip is walked in an even number of
# lanes that turn at the far side, so that a chain starts and ends near its
# pins. The design comes in globally placed, before the repair that then
# buffers the chains and scan_en.

set block [ord::get_db_block]
set db    [ord::get_db]
set level [$block getName]
set die   [$block getDieArea]

set max_length 2000
set port_cell  BUFx2_ASAP7_75t_R

# The flow sources this file inside a procedure, so what the procedures
# below share is global
set ::scan_die        $die
set ::scan_lane_pitch [ord::microns_to_dbu 2.0]

# --------------------------------------------------------------------------
# Procedures
# --------------------------------------------------------------------------

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Port at the root of a clock net, through buffers, inverters, clock gates
# and the functional input of a clock mux
proc clock_root { net } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    switch -regexp -- [[$inst getMaster] getName] {
      {^ICG}                { set pin CLK }
      {^AO22}               { set pin B1 }
      {^(BUF|HB|INV|CKINV)} { set pin A }
      default               { return "" }
    }
    set net [[$inst findITerm $pin] getNet]
  }
  return ""
}

# Port reached from a net through buffers, back to the driver or on to
# the loads
proc port_through_buffers { net direction } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { ($direction eq "back" && [$bterm getIoType] eq "INPUT") ||
           ($direction eq "on" && [$bterm getIoType] eq "OUTPUT") } {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        continue
      }
      if { $direction eq "back" && [$iterm isOutputSignal] } {
        set next [[$inst findITerm A] getNet]
      } elseif { $direction eq "on" && ![$iterm isOutputSignal] } {
        set next [[output_iterm $inst] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Position along the scan pin edge, and depth into the die from it
proc along { x y } {
  return [expr { $::scan_side in {east west} ? $y : $x }]
}

proc depth { x y } {
  switch $::scan_side {
    east  { return [expr { [$::scan_die xMax] - $x }] }
    west  { return [expr { $x - [$::scan_die xMin] }] }
    north { return [expr { [$::scan_die yMax] - $y }] }
    south { return [expr { $y - [$::scan_die yMin] }] }
  }
}

# Cut a list into count runs whose lengths differ by one at most
proc split_even { items count } {
  set runs  {}
  set total [llength $items]
  set start 0
  for { set run 1 } { $run <= $count } { incr run } {
    set end [expr { ($total * $run) / $count }]
    lappend runs [lrange $items $start [expr { $end - 1 }]]
    set start $end
  }
  return $runs
}

# Flops as {name along depth}, walked strip by strip. A lane is a band of
# the pitch along the edge, so that sparse flops in a channel don't stretch
# the lanes of a whole strip; an odd last lane joins the one before.
proc snake_chains { flops count } {
  set chains {}
  foreach strip [split_even [lsort -integer -index 1 $flops] $count] {
    set start [lindex $strip 0 1]
    set lanes [dict create]
    foreach flop $strip {
      dict lappend lanes [expr { ([lindex $flop 1] - $start) / $::scan_lane_pitch }] $flop
    }
    set lanes [dict values $lanes]
    if { [llength $lanes] % 2 && [llength $lanes] > 1 } {
      set lanes [lreplace $lanes end-1 end [concat {*}[lrange $lanes end-1 end]]]
    }
    set order {}
    set turn  0
    foreach lane $lanes {
      set sense [expr { $turn % 2 == 0 ? "-increasing" : "-decreasing" }]
      foreach flop [lsort -integer $sense -index 2 $lane] {
        lappend order [lindex $flop 0]
      }
      incr turn
    }
    lappend chains $order
  }
  return $chains
}

# The first stage of a two-flop synchronizer must not drive a scan output
# or take a scan input straight from a port
proc sync_first_stage { name } {
  return [regexp {(^|\.)u_\w*sync\.meta_q([\[$]|$)} [plain_name $name]]
}

proc plain_name { name } {
  regsub -all {\\([\[\]])} $name {\1} name
  return $name
}

proc move_inward { chain from step } {
  set index $from
  while { [sync_first_stage [lindex $chain $index]] } {
    incr index $step
    if { $index < 0 || $index >= [llength $chain] } {
      utl::error FLW 961 "scan_stitch: a chain holds synchronizer first stages only"
    }
  }
  set end  [lindex $chain $from]
  set swap [lindex $chain $index]
  lset chain $from $swap
  lset chain $index $end
  return $chain
}

proc json_text { text } {
  return "\"[string map [list \\ \\\\ \" \\\"] [plain_name $text]]\""
}

# --------------------------------------------------------------------------
# Scan flops by clock domain
# --------------------------------------------------------------------------

set flops    {}
set counts   [dict create]
set excluded {}
set roots    [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL)} $master] } {
    set reason [expr { [string match DFFASR* $master] ? "asynchronous reset" : "no scan twin" }]
    lappend excluded [list [$inst getName] $master $reason]
    continue
  }
  if { ![string match SDF* $master] } {
    continue
  }
  if { [[$inst findITerm SI] getNet] != "NULL" } {
    utl::error FLW 962 "scan_stitch: [$inst getName] is stitched already"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [expr { $clock_net == "NULL" ? "" : [$clock_net getName] }]
  if { ![dict exists $roots $key] } {
    dict set roots $key [expr { $clock_net == "NULL" ? "" : [clock_root $clock_net] }]
  }
  set domain [dict get $roots $key]
  if { $domain eq "" } {
    utl::error FLW 963 "scan_stitch: no clock port found behind [$inst getName]"
  }
  lappend flops [list [$inst getName] {*}[centre $inst] $domain]
  dict incr counts $domain
}

# --------------------------------------------------------------------------
# Free scan pins
# --------------------------------------------------------------------------

# A free pair has a scan input without loads and a scan output on a tie
# cell; the partitions' pairs at the top are wired already. Its place is
# the midpoint of its two pins, which must all stand on one edge.
set pairs {}
set sides {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if { $out_port == "NULL" } {
    continue
  }
  set in_net  [$bterm getNet]
  set out_net [$out_port getNet]
  if { $in_net != "NULL" && [llength [$in_net getITerms]] > 0 } {
    continue
  }
  set driver [expr { $out_net == "NULL" ? "NULL" : [net_driver $out_net] }]
  if { $driver != "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set place {}
  foreach port [list $bterm $out_port] {
    lassign [$port getFirstPinLocation] found x y
    if { !$found } {
      utl::error FLW 964 "scan_stitch: [$port getName] is not placed"
    }
    set edges [list west [expr { $x - [$die xMin] }] east [expr { [$die xMax] - $x }] \
                    south [expr { $y - [$die yMin] }] north [expr { [$die yMax] - $y }]]
    lappend sides [lindex [lsort -integer -stride 2 -index 1 $edges] 0]
    lappend place $x $y
  }
  lassign $place in_x in_y out_x out_y
  set x [expr { ($in_x + $out_x) / 2 }]
  set y [expr { ($in_y + $out_y) / 2 }]
  lappend pairs [list $index $x $y]
}
set sides [lsort -unique $sides]
if { [llength $sides] != 1 } {
  utl::error FLW 965 "scan_stitch: free scan pins on the edges $sides, not on one"
}
set ::scan_side $sides
set pairs [lsort -integer -index 3 [lmap pair $pairs { list {*}$pair [along {*}[lrange $pair 1 2]] }]]
set port_count [llength $pairs]

# --------------------------------------------------------------------------
# Chains of each domain
# --------------------------------------------------------------------------

# The chains are shared out by flop count, at least one a domain
if { $port_count < [dict size $counts] } {
  utl::error FLW 966 "scan_stitch: $port_count free scan pin pairs for [dict size $counts] clock domains"
}
set total  [tcl::mathop::+ {*}[dict values $counts]]
set spare  [expr { $port_count - [dict size $counts] }]
set shares [dict create]
set given  0
set remainders {}
dict for {domain count} $counts {
  set exact [expr { double($spare) * $count / $total }]
  dict set shares $domain [expr { 1 + int($exact) }]
  incr given [expr { 1 + int($exact) }]
  lappend remainders [list $domain [expr { $exact - int($exact) }]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr { $port_count - $given - 1 }]] {
  dict incr shares [lindex $entry 0]
}

set by_domain [dict create]
foreach flop $flops {
  lassign $flop name x y domain
  dict lappend by_domain $domain [list $name [along $x $y] [depth $x $y]]
}
set strips {}
dict for {domain members} $by_domain {
  set count [dict get $shares $domain]
  if { [llength $members] > $count * $max_length } {
    utl::error FLW 967 "scan_stitch: [llength $members] flops of $domain need more than $count chains"
  }
  foreach order [snake_chains $members $count] {
    set order [move_inward $order 0 1]
    set order [move_inward $order [expr { [llength $order] - 1 }] -1]
    lassign [centre [$block findInst [lindex $order 0]]] x y
    lappend strips [list $domain $order [along $x $y]]
  }
}

# Chains meet their pins in order along the edge
set chains {}
foreach strip [lsort -integer -index 2 $strips] pair $pairs {
  lappend chains [list [lindex $pair 0] {*}[lrange $strip 0 1]]
}

# --------------------------------------------------------------------------
# Wiring
# --------------------------------------------------------------------------

set inset  [ord::microns_to_dbu 0.6]
set buffer [$db findMaster $port_cell]
foreach chain $chains {
  lassign $chain index domain order

  # Scan input buffer at the pin, then the head
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set in_net  [$in_port getNet]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $in_net
  }
  set in_buffer [odb::dbInst_create $block $buffer scan_in_buffer_$index]
  set head_net  [odb::dbNet_create $block scan_head_$index]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $head_net
  set previous $head_net

  # Each flop shifts from the one before
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_link_[regsub -all {\W} [plain_name $name] _]"]
      $output connect $previous
    }
  }

  # Tie cell off, and the tail through a buffer to the scan output
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set out_net  [$out_port getNet]
  if { $out_net == "NULL" } {
    set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $out_port connect $out_net
  }
  set tie [net_driver $out_net]
  if { $tie != "NULL" } {
    odb::dbInst_destroy [$tie getInst]
  }
  set out_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$index]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net

  # Buffers stand at their pins, inside the die, and legalization settles them
  foreach {cell port} [list $in_buffer $in_port $out_buffer $out_port] {
    lassign [$port getFirstPinLocation] found x y
    set width  [[$cell getMaster] getWidth]
    set height [[$cell getMaster] getHeight]
    set x [expr { max([$die xMin] + $inset, min($x, [$die xMax] - $inset - $width)) }]
    set y [expr { max([$die yMin] + $inset, min($y, [$die yMax] - $inset - $height)) }]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}

# --------------------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------------------

set enable_net [[$block findBTerm scan_en] getNet]
set open_enables 0
foreach flop $flops {
  set pin [[$block findInst [lindex $flop 0]] findITerm SE]
  if { [$pin getNet] == "NULL" } {
    $pin connect $enable_net
    incr open_enables
  }
}
if { $open_enables > 0 } {
  utl::warn FLW 968 "scan_stitch: $open_enables scan enables were open and now take scan_en"
}

# --------------------------------------------------------------------------
# Chains through the partitions at the top
# --------------------------------------------------------------------------

set passes {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> pin] } {
      continue
    }
    set out_iterm [$inst findITerm "scan_out\[$pin\]"]
    set head [port_through_buffers [$iterm getNet] back]
    set tail [port_through_buffers [$out_iterm getNet] on]
    if { $head eq "" || $tail eq "" } {
      utl::error FLW 969 "scan_stitch: scan pin $pin of [$inst getName] reaches no scan port"
    }
    regexp {\[(\d+)\]} $head -> index
    lappend passes [list $index [$inst getName] $pin $head $tail]
  }
}

# --------------------------------------------------------------------------
# Chain list
# --------------------------------------------------------------------------

set entries {}
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index domain order
  set length [llength $order]
  lappend entries [format "    {\"chain\": %d, \"domain\": %s, \"length\": %d, \"head\": %s, \"tail\": %s,\n     \"inverted\": %s,\n     \"flops\": \[\n      %s\]}" \
    $index [json_text $domain] $length [json_text "scan_in\[$index\]"] [json_text "scan_out\[$index\]"] \
    [expr { $length % 2 ? "true" : "false" }] [join [lmap name $order { json_text $name }] ",\n      "]]
}
foreach pass [lsort -integer -index 0 $passes] {
  lassign $pass index inst pin head tail
  lappend entries [format "    {\"chain\": %d, \"through\": %s, \"pin\": %d, \"head\": %s, \"tail\": %s}" \
    $index [json_text $inst] $pin [json_text $head] [json_text $tail]]
}
set left_out [lmap flop [lsort -index 0 $excluded] {
  format "    {\"name\": %s, \"cell\": %s, \"reason\": %s}" {*}[lmap field $flop { json_text $field }]
}]

set path [file join $::env(REPORTS_DIR) scan_chains.json]
set file [open $path w]
puts $file "{\n  \"level\": [json_text $level],\n  \"chains\": \["
puts $file "[join $entries ",\n"]\n  \],\n  \"excluded\": \["
puts $file "[join $left_out ",\n"]\n  \]\n}"
close $file

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------

dict for {domain count} $counts {
  set lengths [lmap chain $chains { expr { [lindex $chain 1] eq $domain ? [llength [lindex $chain 2]] : 0 } }]
  set number  [llength [lsearch -all -exact -index 1 $chains $domain]]
  utl::info FLW 970 [format "scan_stitch: %s, %d flops in %d chains, longest %d" \
    $domain $count $number [tcl::mathfunc::max {*}$lengths]]
}
utl::info FLW 971 "scan_stitch: scan pins on the $::scan_side edge,\
  [llength $passes] chains through partitions, [llength $excluded] flops left out, list in $path"
