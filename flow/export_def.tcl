# ==========================================================================
# export_def.tcl: placed database to DEF for the open viewers
# ==========================================================================

read_db $::env(EXPORT_DB)
write_def $::env(EXPORT_DEF)
