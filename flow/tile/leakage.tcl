# Tile leakage recovery on the routed design

source [file join [file dirname [info script]] setup.tcl]
load_stage $results 10_eco
source [file join $platform setRC.tcl]
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $results 10_eco.spef]
read_spef [file join $results 10_eco.spef]
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

# An LVT twin has the SLVT cell's footprint and pins, so the wires stay as routed.
recover_leakage $leakage_guard $leakage_setup_floor 400

save_stage $results 11_leakage
report_stage $results 11_leakage
