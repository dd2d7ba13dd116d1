# Tile timing view for one corner, in a session of its own

source [file join [file dirname [info script]] settings.tcl]
set results $::env(TILE_RESULTS)
set corner $::env(VIEW_CORNER)

# With several corners loaded, every view would take the slow corner's clock-to-output.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
set out $results
read_db [file join $results 12_fill.odb]
read_spef [file join $out final.spef]

# The top's own cells drive the pins, so the view counts no driving cell into its arcs.
set views_without_drivers 1
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

file mkdir [file join $out views]
write_timing_model -library_name ${design}_$corner [file join $out views ${design}_$corner.lib]
