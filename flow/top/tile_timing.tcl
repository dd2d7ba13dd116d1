# Top timed with the present tile's views on its layout
#
# The layout stages up to fill were built on release 1.0's tile. Here the filled top takes the present tile's views
# and must still meet setup at SS and hold at SS and FF in mission mode, by TILE_TIMING_MARGIN_PS at least (0
# unless set). A miss stops the flow, naming its endpoints: the routed ECO stage then takes the present views
# (make top TOP_ECO_VIEWS=present), and its repairs mend the paths.

set corners {slow fast}
source flow/top/setup.tcl
source flow/top/report.tcl
read_db $top_out/9_fill.odb
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top_out/10_tile.spef
read_spef $top_out/10_tile.spef
set ::clock_tree_built 1
read_sdc constraints/edgecheck.func.sdc
set_propagated_clock [all_clocks]

write_db $top_out/10_tile.odb
report_top_stage 10_tile

# Gate
set margin [expr {[info exists ::env(TILE_TIMING_MARGIN_PS)] ? $::env(TILE_TIMING_MARGIN_PS) : 0}]
set misses 0
foreach {corner side} {slow max slow min fast min} {
  set slack [worst_slack -$side -corner $corner]
  puts [format "tile timing: %s %s worst slack %.1f ps" $corner $side $slack]
  if {$slack < $margin} {
    foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max $margin -group_path_count 20] {
      puts [format "tile timing: miss at %s %s: %s %.1f ps" $corner $side \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
      incr misses
    }
  }
}
if {$misses} {
  file delete $top_out/10_tile.odb
  error "tile timing: $misses paths under $margin ps with the present tile views; run the routed ECO on them (make top TOP_ECO_VIEWS=present)"
}
