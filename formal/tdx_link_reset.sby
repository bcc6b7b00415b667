# ==========================================================================
# tdx_link_reset.sby: commit pointer across a link reset assertion
# ==========================================================================

[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 32

[engines]
prove: abc --keep-going pdr
cover: smtbmc yices

# tdx_port_mixed.json is the partition from tdx_link_reset_prep.ys after
# tdx_link_reset_mix.py
[script]
read_json tdx_port_mixed.json
read_slang --top tdx_link_reset --single-unit tdx_pkg.sv tdx_link_reset.sv
prep -top tdx_link_reset

[files]
tdx_port_mixed.json ../build/formal/link_reset/tdx_port_mixed.json
tdx_pkg.sv ../rtl/tdx_pkg.sv
tdx_link_reset.sv
