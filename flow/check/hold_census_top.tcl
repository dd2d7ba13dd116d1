# Hold buffers of an engine top stage by path class (flow/check/hold_census.tcl)
# HOLD_STAGE names the stage; a routed stage is timed on HOLD_SPEF, an earlier one on placement estimates.

set corners {slow fast}
source flow/top/setup.tcl
source flow/check/hold_census.tcl
set stage $::env(HOLD_STAGE)
read_db $top_out/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/edgecheck.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    census_read_spef $::env(HOLD_SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
file mkdir $top_out/reports
set total [census_hold_buffers $top_out/reports/hold_census_$stage.txt $top_out/reports/hold_census_$stage.tsv]
puts "hold census: $total hold buffers in $stage"
