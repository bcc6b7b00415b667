# ==========================================================================
# scan_enable.tcl: scan_en nets split to at most 64 loads
# ==========================================================================

# The repair after placement buffers the scan_en tree by slew and load
# alone, so one buffer can be left driving a whole cluster of scan flops.
# Each net of the tree with more loads than the limit gets buffers of its
# own, one for each group of nearby loads, ahead of detailed placement.

set block       [ord::get_db_block]
set max_loads   64
set split_cell  BUFx4_ASAP7_75t_R
set split_master [[ord::get_db] findMaster $split_cell]
if { $split_master == "NULL" } {
  utl::error FLW 981 "scan_enable: no master $split_cell"
}

# --------------------------------------------------------------------------
# Nets of the tree
# --------------------------------------------------------------------------

proc tree_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

set front [list [[$block findBTerm scan_en] getNet]]
set wide {}
set depth 0
while { [llength $front] > 0 && $depth < 64 } {
  set after {}
  foreach net $front {
    set loads [tree_loads $net]
    if { [llength $loads] > $max_loads } {
      lappend wide $net
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      if { [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend after [$out getNet]
          }
        }
      }
    }
  }
  set front $after
  incr depth
}

# --------------------------------------------------------------------------
# Split
# --------------------------------------------------------------------------

# Loads are sorted along the row and cut into equal groups, each driven by
# a buffer at the group's centre.
set added 0
foreach net $wide {
  set loads {}
  foreach iterm [tree_loads $net] {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set box [[$iterm getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    lappend loads [list $iterm $x $y]
  }
  set loads  [lsort -integer -index 1 $loads]
  set count  [llength $loads]
  set groups [expr { ($count + $max_loads - 1) / $max_loads }]
  set size   [expr { ($count + $groups - 1) / $groups }]
  for { set g 0 } { $g < $groups } { incr g } {
    set group [lrange $loads [expr { $g * $size }] [expr { ($g + 1) * $size - 1 }]]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      set sum_x [expr { $sum_x + [lindex $load 1] }]
      set sum_y [expr { $sum_y + [lindex $load 2] }]
    }
    set name "scan_en_split_${added}"
    set buffer [odb::dbInst_create $block $split_master $name]
    set out_net [odb::dbNet_create $block "${name}_net"]
    $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $out_net
    }
    incr added
  }
  utl::info FLW 982 "scan_enable: [$net getName] split from $count loads into $groups groups"
}

if { $added > 0 } {
  global_connect
}
utl::info FLW 983 "scan_enable: $added buffers added to the scan_en tree"
