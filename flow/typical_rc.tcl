source flow/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(STAGE_INPUT)

# TYPICAL PARASITICS
# The kit's nominal rules, beside the maximum and minimum ones that the finish stage extracts.
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
write_spef $::env(VIEW_SPEF)
