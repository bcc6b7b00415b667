# ==========================================================================
# final_netlist.tcl: logical netlist of a final database
# ==========================================================================

read_db $::env(FINAL_DB)

# Fill, decap and tap cells carry no logic and are left out
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(FINAL_NETLIST)
