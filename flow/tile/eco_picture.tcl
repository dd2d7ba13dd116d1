# Picture of the tile's functional ECO: the new cells and the nets that were routed again, around the patch

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set listing [open $::env(PICTURE_NETS)]
set nets [split [string trim [read $listing]] \n]
close $listing

# The view takes in every new cell with 6 um around them.
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
if {$x1 < $x0} {
    error "eco_picture: no eco_ cell in $::env(PICTURE_DEF)"
}
set area [list [expr {$x0 / $dbu - 6}] [expr {$y0 / $dbu - 6}] [expr {$x1 / $dbu + 6}] [expr {$y1 / $dbu + 6}]]


# Other wiring is hidden, so that the cells and the highlighted wiring of the ECO stand out.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
foreach net $nets {
    select -type Net -name $net -highlight 0
}
select -type Inst -name eco_* -highlight 1
save_image -area $area -resolution 0.01 $::env(PICTURE_PNG)
