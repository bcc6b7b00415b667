# ==========================================================================
# tdx_link_reset_prep.ys: partition lowered to single-bit gates
# ==========================================================================

# The register files, core side, credit return and LCRC are cut out, so their
# outputs are free
read_slang --top tdx_port --single-unit --blackboxed-module tdx_rf64x64 --blackboxed-module tdx_crd_ret --blackboxed-module tdx_port_core --blackboxed-module tdx_lcrc rtl/tdx_pkg.sv rtl/lib/tdx_rst_sync.sv rtl/lib/tdx_sync.sv rtl/lib/tdx_rf64x64.sv rtl/models/fakeregfile_64x64.sv rtl/port/tdx_next_table.sv rtl/port/tdx_delim.sv rtl/port/tdx_xbar.sv rtl/port/tdx_cfg_out.sv rtl/port/tdx_lanebuf.sv rtl/port/tdx_lcrc.sv rtl/port/tdx_lnk_rx.sv rtl/port/tdx_crd_ret.sv rtl/port/tdx_rxbuf.sv rtl/port/tdx_port_core.sv rtl/port/tdx_port.sv
hierarchy -top tdx_port
proc
flatten -noscopeinfo
cutpoint -blackbox
hierarchy -top tdx_port

# synchronizer output follows its pin within the cycle
async2sync

# sync resets and enables become logic
memory_map
dffunmap
techmap

# No opt_merge here: two flops with the same next value, such as bit 6 of the
# commit pointer and of its Gray copy, must keep their own capture.
opt_clean
stat
write_json tdx_port_gates.json
