# ==========================================================================
# tdx_first_ptr_read.sby: first_ptr_q read only after its first write
# ==========================================================================

[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 16

[engines]
prove: abc pdr
cover: smtbmc yices

# The receive buffer, core side and credit return are cut out, so read_ptr,
# commit_ptr and the partition's other outputs of them are free
[script]
read_slang --top tdx_port --single-unit --blackboxed-module tdx_rxbuf --blackboxed-module tdx_crd_ret --blackboxed-module tdx_port_core rtl/tdx_pkg.sv rtl/lib/tdx_rst_sync.sv rtl/lib/tdx_sync.sv rtl/lib/tdx_rf64x64.sv rtl/models/fakeregfile_64x64.sv rtl/port/tdx_next_table.sv rtl/port/tdx_delim.sv rtl/port/tdx_xbar.sv rtl/port/tdx_cfg_out.sv rtl/port/tdx_lanebuf.sv rtl/port/tdx_lcrc.sv rtl/port/tdx_lnk_rx.sv rtl/port/tdx_crd_ret.sv rtl/port/tdx_rxbuf.sv rtl/port/tdx_port_core.sv rtl/port/tdx_port.sv tdx_first_ptr_read.sv
cutpoint -blackbox
prep -top tdx_port

[files]
rtl ../rtl
tdx_first_ptr_read.sv
