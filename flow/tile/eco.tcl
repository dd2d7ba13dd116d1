# Tile timing repair on extracted wires, with the touched nets routed again

source [file join [file dirname [info script]] setup.tcl]
load_stage $results 9_route
source [file join $platform setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef [file join $results 9_route.spef]
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_TOOL_ARGS)
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer \
    -output_drc [file join $results reports 10_eco.drc]

# Extraction drops the router's patches, so the stage is saved ahead of it.
save_stage $results 10_eco
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
report_stage $results 10_eco
