# Top leakage recovery on the routed design

set corners {slow fast}
source flow/top/setup.tcl
source flow/top/report.tcl
source flow/lib/leakage.tcl
read_db $top_out/8_eco.odb
source $platform/setRC.tcl
read_spef $top_out/8_eco.spef
set ::clock_tree_built 1
read_sdc constraints/edgecheck.func.sdc
set_propagated_clock [all_clocks]

# An LVT twin has the SLVT cell's footprint and pins, so the wires stay as routed. Cells with 15 ps of setup slack
# or more are tried, most slack first, while the worst setup slack stays at 20 ps or above (or where it stands, if under).
recover_leakage 15 20 400

write_db $top_out/9_leakage.odb
write_def $top_out/9_leakage.def
report_top_stage 9_leakage
