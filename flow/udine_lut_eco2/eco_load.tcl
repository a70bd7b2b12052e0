# ============================================================================
# eco_load.tcl : database of the spliced ECO layout
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_INPUT_DEF)
write_db $::env(ECO_OUTPUT)
