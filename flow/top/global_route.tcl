# Top global route, with repair on its routes at both corners

set corners {slow fast}
source flow/top/setup.tcl
source flow/top/report.tcl
read_db $top_out/5_cts.odb
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFF*_ASAP7_75t_SL}

# Layers
# M8 and M9 carry the grid alone, so signals and clocks stop at M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

file mkdir $top_out/reports
global_route -congestion_iterations 100 -verbose -congestion_report_file $top_out/reports/6_grt_congestion.rpt

# Port budgets follow the tree's mean arrival, which the SDC finds from the wires at hand.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/edgecheck.func.sdc
set_propagated_clock [all_clocks]

# No repair_design here: on global routes it sharpens every net into or over a tile against crosstalk that no
# limit asks for, which took 31,000 buffers and overflowed the spine. Placement has already met the limits.
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5 {*}$::env(HOLD_TOOL_ARGS)
detailed_placement
check_placement -verbose
global_route -end_incremental -verbose -congestion_report_file $top_out/reports/6_grt_congestion_repaired.rpt
estimate_parasitics -global_routing

write_db $top_out/6_grt.odb
write_def $top_out/6_grt.def
report_top_stage 6_grt
