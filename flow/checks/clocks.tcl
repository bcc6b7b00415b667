# ==========================================================================
# clocks.tcl: insertion delay, skew and gate match by region
# ==========================================================================

source [file join [file dirname [info script]] load.tcl]

# Limits in ps
set limits [dict create \
  core_insertion 650 \
  link_insertion 380 \
  region_skew    60 \
  block_skew     120 \
  gate_match     25]

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------

# The walk goes from a clock's port along each net and through every cell
# that is not a register, over the arcs that the timer uses, so a clock mux
# passes only its selected input. Each driver pin is a node. Two sinks in
# different branches of a node share the clock path up to its pin, and the
# derate on that shared part is given back for the pair.

# A port's pin has no net in every timer, so a port's net is found by its
# name. Nets are followed pin by pin across the hierarchy.
proc net_loads { driver } {
  set loads {}
  set name [get_full_name $driver]
  if { [get_property $driver is_port] } {
    set nets [get_nets -quiet $name]
  } else {
    set nets [get_nets -quiet -of_objects $driver]
  }
  foreach net $nets {
    set pins [$net connected_pin_iterator]
    while { [$pins has_next] } {
      set pin [$pins next]
      if { [get_full_name $pin] ne $name && [get_property $pin direction] eq "input" } {
        lappend loads $pin
      }
    }
    $pins finish
  }
  return $loads
}

proc walk_tree { source } {
  set root [get_full_name $source]
  set ::tree_object($root) $source
  set nodes [list $root]
  set ::tree_gate($root) ""
  set sinks {}
  set dead {}
  set front [list $source]
  while { [llength $front] > 0 } {
    set next {}
    foreach driver $front {
      set node [get_full_name $driver]
      set ::tree_children($node) {}
      foreach load [net_loads $driver] {
        set name [get_full_name $load]
        if { [get_property $load is_register_clock] } {
          set ::tree_parent($name) $node
          set ::tree_gate($name) $::tree_gate($node)
          set ::tree_object($name) $load
          lappend ::tree_children($node) $name
          lappend sinks $name
          continue
        }
        set cell [get_cells -of_objects $load]
        set outputs {}
        foreach pin [get_fanout -from $load -pin_levels 1 -trace_arcs enabled] {
          if { [get_full_name $pin] ne $name && [get_property $pin direction] eq "output" } {
            lappend outputs $pin
          }
        }
        if { [llength $outputs] == 0 } {
          # A macro's write clock has checks but no output arc, so it is
          # no register clock to the timer. It is a sink all the same.
          set port [$load liberty_port]
          if { $port ni {"" NULL} && [get_property $port is_clock] } {
            set ::tree_parent($name) $node
            set ::tree_gate($name) $::tree_gate($node)
            set ::tree_object($name) $load
            lappend ::tree_children($node) $name
            lappend sinks $name
          } else {
            lappend dead $name
          }
          continue
        }
        set tag $::tree_gate($node)
        if { [string match ICG* [get_property $cell ref_name]] } {
          set tag [get_full_name $cell]
        }
        foreach output $outputs {
          set out [get_full_name $output]
          set ::tree_parent($out) $node
          set ::tree_gate($out) $tag
          set ::tree_object($out) $output
          lappend ::tree_children($node) $out
          lappend nodes $out
          lappend next $output
        }
      }
    }
    set front $next
  }
  return [list $nodes $sinks $dead]
}

# ----------------------------------------------------------------------------
# Arrivals and pairs
# ----------------------------------------------------------------------------

# Sinks are timed on the rising edge. A node gives back the smaller of its
# rising and falling spread, which never overstates the credit, and none
# where the clock does not arrive. A sink that the clock does not reach is
# counted apart.
proc arrivals { pin } {
  set times [lmap property {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall} {
    get_property $pin $property
  }]
  foreach time $times {
    if { ![string is double -strict $time] || abs($time) > 1e6 } {
      return {}
    }
  }
  return $times
}

# The queue banks are clocked level with their queue's registers. Skew
# pairs take every sink at its arrival, banks too, and the trunk report
# gives each bank's lead on its region's other sinks beside the plan's.
set ::planned_lead [dict create fakeram7_64x256 0.0]

# The planned lead of a bank, none for other sinks
proc sink_lead { name } {
  set cell [get_property [get_cells -of_objects $::tree_object($name)] ref_name]
  if { [dict exists $::planned_lead $cell] } {
    return [dict get $::planned_lead $cell]
  }
  return ""
}

proc read_arrivals { nodes sinks } {
  array unset ::tree_unclocked
  foreach name $sinks {
    set ::tree_lead($name) [sink_lead $name]
    set times [arrivals $::tree_object($name)]
    if { [llength $times] == 0 } {
      set ::tree_unclocked($name) 1
      continue
    }
    lassign $times ::tree_late($name) ::tree_early($name)
  }
  foreach name $nodes {
    set times [arrivals $::tree_object($name)]
    if { [llength $times] == 0 } {
      set ::tree_late($name) ""
      set ::tree_early($name) ""
      set ::tree_shared($name) 0.0
      continue
    }
    lassign $times late_rise early_rise late_fall early_fall
    set ::tree_late($name)  $late_rise
    set ::tree_early($name) $early_rise
    set ::tree_shared($name) [expr { min($late_rise - $early_rise, $late_fall - $early_fall) }]
  }
}

# Worst late-against-early pair of the sinks in the group, with the spread
# of their last common pin taken off. Children are done before their parents.
proc worst_pair { nodes group } {
  upvar 1 $group member
  array unset ::tree_extent
  set worst [list "" "" "" ""]
  if { [array size member] == 1 } {
    set worst [list 0.0 [array names member] [array names member] ""]
  }
  foreach node [lreverse $nodes] {
    set branches {}
    foreach child $::tree_children($node) {
      if { [info exists ::tree_extent($child)] } {
        lappend branches $::tree_extent($child)
      } elseif { [info exists member($child)] } {
        lappend branches [list $::tree_late($child) $child $::tree_early($child) $child]
      }
    }
    if { [llength $branches] == 0 } {
      continue
    }
    set by_late  [lsort -real -decreasing -index 0 $branches]
    set by_early [lsort -real -increasing -index 2 $branches]
    set ::tree_extent($node) [list {*}[lrange [lindex $by_late 0] 0 1] {*}[lrange [lindex $by_early 0] 2 3]]
    if { [llength $branches] < 2 } {
      continue
    }
    set latest   [lindex $by_late 0]
    set earliest [lindex $by_early 0]
    if { $latest ne $earliest } {
      set pairs [list [list $latest $earliest]]
    } else {
      set pairs [list [list $latest [lindex $by_early 1]] [list [lindex $by_late 1] $earliest]]
    }
    foreach pair $pairs {
      lassign $pair launch capture
      set skew [expr { [lindex $launch 0] - [lindex $capture 2] - $::tree_shared($node) }]
      if { [lindex $worst 0] eq "" || $skew > [lindex $worst 0] } {
        set worst [list $skew [lindex $launch 1] [lindex $capture 3] $node]
      }
    }
  }
  return $worst
}

proc insertion { root group } {
  upvar 1 $group member
  set latest -1e9
  set earliest 1e9
  foreach name [array names member] {
    set latest   [expr { max($latest,   $::tree_late($name)  - $::tree_late($root)) }]
    set earliest [expr { min($earliest, $::tree_early($name) - $::tree_early($root)) }]
  }
  return [list $earliest $latest]
}

proc ancestors { name } {
  set chain {}
  while { [info exists ::tree_parent($name)] } {
    set name $::tree_parent($name)
    lappend chain $name
  }
  return $chain
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# A sink belongs to the partition instance whose name it starts with, and in
# the top to the queue whose gate it hangs under; top sinks behind no gate
# form the ungated branch.
proc region_of { sink } {
  if { [regexp {^(u_port(\d))/} $sink -> instance port] } {
    return "P$port"
  }
  if { [regexp {g_queue_gate\[(\d+)\]} $::tree_gate($sink) -> queue] } {
    return "queue$queue"
  }
  if { $::tree_gate($sink) ne "" } {
    return "stray"
  }
  return "ungated"
}

set walks [dict create]
set regions [dict create]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  if { $source eq "" } {
    continue
  }
  lassign [walk_tree $source] nodes sinks dead
  dict set walks $clock [list [get_full_name $source] $nodes $sinks $dead]
  foreach sink $sinks {
    if { $::check_level ne "flat" } {
      set region "tdx_port"
    } else {
      set region [region_of $sink]
    }
    dict lappend regions "$clock $region" $sink
  }
}

# Regions of the core clock that are judged together
proc groups_of { clock } {
  set names [lsort -dictionary [lmap key [dict keys $::regions "$clock *"] { lindex $key 1 }]]
  set groups {}
  foreach name $names {
    lappend groups [list $name [list $name]]
  }
  if { $clock eq "core_clk" && $::check_level eq "flat" } {
    lappend groups [list top [lsearch -all -inline -regexp $names {^(ungated|queue\d+|stray)$}]]
    lappend groups [list block $names]
  }
  return $groups
}

proc group_members { clock parts } {
  set members {}
  foreach part $parts {
    if { [dict exists $::regions "$clock $part"] } {
      lappend members {*}[dict get $::regions "$clock $part"]
    }
  }
  return $members
}

# ----------------------------------------------------------------------------
# Figures with derates, then nominal
# ----------------------------------------------------------------------------

proc measure { } {
  set figures [dict create]
  dict for {clock walk} $::walks {
    lassign $walk root nodes sinks dead
    read_arrivals $nodes $sinks
    foreach group [groups_of $clock] {
      lassign $group name parts
      array unset member
      set unclocked 0
      foreach sink [group_members $clock $parts] {
        if { [info exists ::tree_unclocked($sink)] } {
          incr unclocked
        } else {
          set member($sink) 1
        }
      }
      if { [array size member] == 0 } {
        continue
      }
      set gate_late ""
      set gates [lsort -unique [lmap sink [array names member] { set ::tree_gate($sink) }]]
      if { [llength $gates] == 1 && [lindex $gates 0] ne "" && $::tree_late([lindex $gates 0]/GCLK) ne "" } {
        set gate_late [expr { $::tree_late([lindex $gates 0]/GCLK) - $::tree_late($root) }]
      }
      dict set figures "$clock $name" [list [array size member] $gate_late \
        [insertion $root member] [worst_pair $nodes member] $unclocked $gates]
    }
  }
  return $figures
}

proc gate_match { gates } {
  set worst [list "" "" ""]
  foreach first $gates {
    set chain [ancestors $first/GCLK]
    foreach second $gates {
      if { $first eq $second } {
        continue
      }
      set common 0.0
      foreach node [ancestors $second/GCLK] {
        if { [lsearch -exact $chain $node] >= 0 } {
          set common $::tree_shared($node)
          break
        }
      }
      if { $::tree_late($first/GCLK) eq "" || $::tree_early($second/GCLK) eq "" } {
        return [list "" $first $second]
      }
      set match [expr { $::tree_late($first/GCLK) - $::tree_early($second/GCLK) - $common }]
      if { [lindex $worst 0] eq "" || $match > [lindex $worst 0] } {
        set worst [list $match $first $second]
      }
    }
  }
  return $worst
}

set gates {}
foreach cell [get_cells -quiet * -filter "ref_name =~ ICG*"] {
  set name [get_full_name $cell]
  if { [info exists ::tree_parent($name/GCLK)] } {
    lappend gates $name
  }
}
set gates [lsort -dictionary $gates]

# Mean insertion of each region, over every sink's early and late arrival,
# and the early arrival at the region's gate output
proc region_means { } {
  set means [dict create]
  dict for {clock walk} $::walks {
    set root [lindex $walk 0]
    foreach group [groups_of $clock] {
      lassign $group name parts
      set total 0.0
      set count 0
      set gates {}
      foreach sink [group_members $clock $parts] {
        if { ![info exists ::tree_late($sink)] || ![string is double -strict $::tree_late($sink)] } {
          continue
        }
        set late  [expr { $::tree_late($sink)  - $::tree_late($root) }]
        set early [expr { $::tree_early($sink) - $::tree_early($root) }]
        set total [expr { $total + ($late + $early) / 2.0 }]
        incr count
        lappend gates $::tree_gate($sink)
      }
      set gates [lsort -unique $gates]
      set gate [lindex $gates 0]
      set gate_early ""
      if { [llength $gates] == 1 && $gate ne "" && $::tree_early($gate/GCLK) ne "" } {
        set gate_early [expr { $::tree_early($gate/GCLK) - $::tree_early($root) }]
      }
      if { $count > 0 } {
        dict set means "$clock $name" [list [expr { $total / $count }] $gate_early]
      }
    }
  }
  return $means
}

set derated [measure]
set derated_gates [gate_match $gates]
set derated_means [region_means]
set gate_arrivals [lmap gate $gates { list $gate $::tree_early($gate/GCLK) $::tree_late($gate/GCLK) }]

set_timing_derate -early 1.0
set_timing_derate -late 1.0
set nominal [measure]
set nominal_gates [lsort -real [lmap gate $gates { set ::tree_late($gate/GCLK) }]]

# Each bank's nominal lead on the mean of its region's other sinks
set bank_leads {}
dict for {key members} $regions {
  set total 0.0
  set count 0
  set banks {}
  foreach sink $members {
    if { [info exists ::tree_unclocked($sink)] || ![info exists ::tree_late($sink)] } {
      continue
    }
    if { $::tree_lead($sink) ne "" } {
      lappend banks $sink
    } else {
      set total [expr { $total + $::tree_late($sink) }]
      incr count
    }
  }
  if { [llength $banks] > 0 && $count > 0 } {
    set mean [expr { $total / $count }]
    foreach bank $banks {
      lappend bank_leads [list $key $bank [expr { $mean - $::tree_late($bank) }] $::tree_lead($bank)]
    }
  }
}

# ----------------------------------------------------------------------------
# Trunk report
# ----------------------------------------------------------------------------

proc ps { value } {
  if { $value eq "" } {
    return "-"
  }
  return [format %.1f $value]
}

set trunk [open $::env(CHECK_TRUNK) w]
puts $trunk "# Clock arrival by region, $::check_level, $::check_corner corner, times in ps from the clock's port"
puts $trunk "# Skew is the worst pair of the region, late against early with 5% OCV, less the derate on their common path."
puts $trunk "# Each queue bank's nominal lead on its region's other sinks is listed last, beside the plan's."
puts $trunk ""
puts $trunk [format "%-9s %-10s %7s %9s %9s %9s %8s %9s %9s %8s" clock region sinks gate early late skew \
  nom_early nom_late nom_skew]
dict for {key figure} $derated {
  lassign $key clock region
  lassign $figure count gate_late span pair
  set nominal_span [lindex [dict get $nominal $key] 2]
  set nominal_pair [lindex [dict get $nominal $key] 3]
  puts $trunk [format "%-9s %-10s %7d %9s %9s %9s %8s %9s %9s %8s" $clock $region $count [ps $gate_late] \
    [ps [lindex $span 0]] [ps [lindex $span 1]] [ps [lindex $pair 0]] \
    [ps [lindex $nominal_span 0]] [ps [lindex $nominal_span 1]] [ps [lindex $nominal_pair 0]]]
}
if { [llength $gates] > 0 } {
  puts $trunk ""
  puts $trunk [format "%-36s %9s %9s" gate early late]
  foreach entry $gate_arrivals {
    lassign $entry gate early late
    puts $trunk [format "%-36s %9s %9s" $gate [ps $early] [ps $late]]
  }
  puts $trunk [format "gate outputs: %s ps apart with OCV (%s against %s), %s ps nominal" \
    [ps [lindex $derated_gates 0]] [lindex $derated_gates 1] [lindex $derated_gates 2] \
    [ps [expr { [lindex $nominal_gates end] - [lindex $nominal_gates 0] }]]]
}
if { [llength $bank_leads] > 0 } {
  puts $trunk ""
  puts $trunk [format "%-9s %-10s %-56s %9s %9s" clock region bank nom_lead planned]
  foreach entry $bank_leads {
    lassign $entry key bank lead planned
    puts $trunk [format "%-9s %-10s %-56s %9s %9s" {*}$key $bank [ps $lead] [ps $planned]]
  }
}
close $trunk

# ----------------------------------------------------------------------------
# Trunk report as a document section
# ----------------------------------------------------------------------------

# CHECK_TRUNK_RST names the section of this corner, which the trunk
# document takes in. The figures are those with derates.
proc region_label { clock region } {
  if { [regexp {^P(\d)$} $region -> port] } {
    return [expr { $clock eq "core_clk" ? "P$port core side" : "P$port link side" }]
  }
  if { [regexp {^queue(\d+)$} $region -> queue] } {
    return "queue $queue"
  }
  if { $region eq "ungated" } {
    return "ungated top"
  }
  return $region
}

proc rst_table { columns rows } {
  set widths {}
  foreach column $columns {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr { max([lindex $widths $index], [string length $cell]) }]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach line [list $columns {} {*}$rows] {
    if { $line eq {} } {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach cell $line width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  return [join $lines "\n"]
}

if { [info exists ::env(CHECK_TRUNK_RST)] && $::env(CHECK_TRUNK_RST) ne "" } {
  set corner_names [dict create slow SS typical TT fast FF]
  set corner [expr { [dict exists $corner_names $::check_corner] ? [dict get $corner_names $::check_corner] : $::check_corner }]

  # Gated regions first, then the ungated branch, then the other clocks
  set keys {}
  foreach key [dict keys $derated] {
    lassign $key clock region
    if { $region in {top block} } {
      continue
    }
    set rank [expr { $clock ne "core_clk" ? 2 : ($region eq "ungated" ? 1 : 0) }]
    lappend keys [list $rank $key]
  }
  set rows {}
  foreach entry [lsort -dictionary $keys] {
    set key [lindex $entry 1]
    lassign $key clock region
    lassign [dict get $derated $key] count gate_late span pair unclocked region_gates
    lassign {"" ""} mean gate_early
    if { [dict exists $derated_means $key] } {
      lassign [dict get $derated_means $key] mean gate_early
    }
    lappend rows [list [region_label $clock $region] $clock $count [ps [lindex $span 0]] [ps $mean] \
      [ps [lindex $span 1]] [ps [lindex $pair 0]] [ps $gate_early] [ps $gate_late]]
  }

  # Figures against their limits
  set latest [dict create core_clk "" link ""]
  set partition_skew ""
  foreach key [dict keys $derated] {
    lassign $key clock region
    lassign [dict get $derated $key] count gate_late span pair
    set kind [expr { $clock eq "core_clk" ? "core_clk" : "link" }]
    if { [dict get $latest $kind] eq "" || [lindex $span 1] > [dict get $latest $kind] } {
      dict set latest $kind [lindex $span 1]
    }
    if { [regexp {^(P\d|tdx_port)$} $region] && ($partition_skew eq "" || [lindex $pair 0] > $partition_skew) } {
      set partition_skew [lindex $pair 0]
    }
  }
  set group_skew {}
  foreach group {top block} {
    set key "core_clk $group"
    dict set group_skew $group [expr { [dict exists $derated $key] ? [lindex [dict get $derated $key] 3 0] : "" }]
  }
  set summary [list \
    [list "gate outputs, spread of [llength $gates]" [ps [lindex $derated_gates 0]] [dict get $limits gate_match]] \
    [list "skew within a partition, worst side" [ps $partition_skew] [dict get $limits region_skew]] \
    [list "skew within the top" [ps [dict get $group_skew top]] [dict get $limits region_skew]] \
    [list "skew across the block" [ps [dict get $group_skew block]] [dict get $limits block_skew]] \
    [list "core insertion, latest sink" [ps [dict get $latest core_clk]] [dict get $limits core_insertion]] \
    [list "link insertion, latest sink" [ps [dict get $latest link]] [dict get $limits link_insertion]]]

  set section [open $::env(CHECK_TRUNK_RST) w]
  set title "$corner corner"
  puts $section $title
  puts $section [string repeat = [string length $title]]
  puts $section ""
  puts $section "The regions at the $corner corner are listed below, with every time in ps"
  puts $section "from the clock's port of the block."
  puts $section ""
  puts $section [rst_table {Region Clock Sinks Min Mean Max Skew "Gate early" "Gate late"} $rows]
  puts $section ""
  puts $section "The spread of the gate outputs and the worst skews at the $corner corner are"
  puts $section "given against their limits in the next table."
  puts $section ""
  puts $section [rst_table {Figure "Measured (ps)" "Limit (ps)"} $summary]
  close $section
}

# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

set failed 0
proc judge { what value limit detail } {
  if { $value eq "" } {
    report_line "MISSING $what: no figure"
    incr ::failed
  } elseif { $value > $limit } {
    report_line [format "FAIL %-40s %7.1f ps, limit %d  %s" $what $value $limit $detail]
    incr ::failed
  } else {
    report_line [format "PASS %-40s %7.1f ps, limit %d  %s" $what $value $limit $detail]
  }
}

# Every clock and region of the design must be there
if { $::check_level eq "flat" } {
  set expected [list {core_clk P0} {core_clk P1} {core_clk P2} {core_clk P3} {core_clk ungated}]
  foreach queue {0 1 2 3 4 5} {
    lappend expected "core_clk queue$queue"
  }
  foreach port {0 1 2 3} {
    lappend expected "lnk_clk$port P$port"
  }
} else {
  set expected [list {core_clk tdx_port} {lnk_clk tdx_port}]
}
foreach key $expected {
  if { ![dict exists $derated $key] } {
    report_line "MISSING $key: no clock sinks found in this region"
    incr failed
  }
}

dict for {key figure} $derated {
  lassign $key clock region
  lassign $figure count gate_late span pair unclocked region_gates
  lassign $pair skew launch capture
  if { $unclocked > 0 } {
    report_line "FAIL $clock $region: $unclocked sinks on the tree have no clock arrival"
    incr failed
  }
  if { $clock eq "core_clk" && [regexp {^P(\d)$} $region -> port] } {
    if { $region_gates ne [list "g_part_gate\[$port\].u_gate.u_icg"] } {
      report_line "FAIL core_clk $region: sinks hang under [join $region_gates {, }], not under the gate of partition $port"
      incr failed
    }
  }
  set link [string match lnk_clk* $clock]
  if { $region in {P0 P1 P2 P3 tdx_port top block} || $link } {
    set limit [dict get $limits [expr { $region eq "block" ? "block_skew" : "region_skew" }]]
    judge "skew $clock $region" $skew $limit "($count sinks, $launch late against $capture)"
  }
  if { $region in {tdx_port block} || $link } {
    set limit [dict get $limits [expr { $link ? "link_insertion" : "core_insertion" }]]
    set from [expr { $::check_level eq "flat" ? "block port" : "partition pin" }]
    judge "insertion $clock $region" [lindex $span 1] $limit "(latest sink, from the $from)"
  }
  if { $region eq "stray" } {
    report_line "FAIL $count $clock sinks of the top hang under a partition gate"
    incr failed
  }
}

if { $::check_level eq "flat" } {
  if { [llength $gates] != 10 } {
    report_line "FAIL gate outputs: [llength $gates] clock gates on the core clock tree, not 10"
    incr failed
  }
  judge "gate outputs" [lindex $derated_gates 0] [dict get $limits gate_match] \
    "([lindex $derated_gates 1] late against [lindex $derated_gates 2])"
}

dict for {clock walk} $walks {
  set dead [lindex $walk 3]
  if { [llength $dead] > 0 } {
    report_line "NOTE $clock reaches [llength $dead] pins that lead to no register, such as [lindex $dead 0]"
  }
}

report_missing
incr failed [llength $::missing]
report_line [expr { $failed ? "FAIL" : "PASS" }] "clocks $::check_level: $failed failed or missing"
close $::report
exit [expr { $failed ? 1 : 0 }]
