# Hold buffers of a tile stage by path class (flow/check/hold_census.tcl)
# HOLD_STAGE names the stage; a routed stage is timed on HOLD_SPEF, an earlier one on placement estimates.

source flow/tile/setup.tcl
source flow/check/hold_census.tcl
set stage $::env(HOLD_STAGE)
load_stage $results $stage
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
source [file join $platform setRC.tcl]
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    census_read_spef $::env(HOLD_SPEF)
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}
set total [census_hold_buffers [file join $results reports hold_census_$stage.txt] \
    [file join $results reports hold_census_$stage.tsv]]
puts "hold census: $total hold buffers in $stage"
