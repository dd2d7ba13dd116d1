# Top timing view for one corner, in a session of its own

# With several corners loaded, every view would take the slow corner's clock-to-output.
set corners [list $::env(VIEW_CORNER)]
source flow/top/setup.tcl
read_db $top_out/10_fill.odb
read_spef $top_out/final.spef

# A parent's own cells drive the pins, so the view counts no driving cell into its arcs.
set views_without_drivers 1
set ::clock_tree_built 1
read_sdc constraints/edgecheck.func.sdc
set_propagated_clock [all_clocks]

file mkdir $top_out/views
write_timing_model -library_name edgecheck_$::env(VIEW_CORNER) $top_out/views/edgecheck_$::env(VIEW_CORNER).lib
