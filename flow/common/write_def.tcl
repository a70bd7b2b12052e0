# ============================================================================
# write_def.tcl : DEF copy of one stage's database
# ============================================================================

read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)
write_def $::env(STAGE_DEF)
