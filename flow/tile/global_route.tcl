# Tile global route with timing repair on the routes

source [file join [file dirname [info script]] setup.tcl]
load_stage $results 7_cts
source [file join $platform setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

global_route -congestion_iterations 100 -verbose -congestion_report_file [file join $results reports 8_grt.congestion]

estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin_placed {*}$::env(HOLD_TOOL_ARGS)
detailed_placement
global_route -end_incremental -verbose -congestion_report_file [file join $results reports 8_grt_repaired.congestion]
estimate_parasitics -global_routing

save_stage $results 8_grt
report_stage $results 8_grt
