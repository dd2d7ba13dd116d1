# Tile functional ECO: the patched design with its new wiring, saved and timed as a stage

source [file join [file dirname [info script]] setup.tcl]
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def [file join $results eco routed.def]

save_stage $results 12_eco
source [file join $platform setRC.tcl]
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $results 12_eco.spef]
read_spef [file join $results 12_eco.spef]
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
report_stage $results 12_eco
