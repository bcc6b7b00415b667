# ==========================================================================
# scan_swap.tcl: plain flops to scan flops after the floorplan
# ==========================================================================

# The stock scan_replace fails on this kit, so each DFFHQNx<n> is rebuilt as
# SDFHx<n> of the same threshold voltage with its D, CLK and QN nets. Both
# cells have QN only, so no polarity changes. SE goes to scan_en. SI stays
# open until the chains are stitched by location after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
if { $enable_port == "NULL" } {
  utl::error FLW 901 "scan_swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if { $enable_net == "NULL" } {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $master -> drive flavour] } {
    if { [regexp {^(DFF|DHL|DLL|SDF)} $master] } {
      dict incr kept $master
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if { $twin == "NULL" } {
    utl::error FLW 902 "scan_swap: no LEF for SDFHx${drive}_ASAP7_75t_$flavour"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

utl::info FLW 903 "scan_swap: $swapped flops now scan flops"
dict for {master count} $kept {
  utl::info FLW 904 "scan_swap: $count $master left as they are"
}
