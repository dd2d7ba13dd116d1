# Top floorplan: tile rows, spine macro row, rows and taps, pins

source flow/top/setup.tcl
read_verilog $top_out/1_synth.v
link_design edgecheck
read_sdc constraints/edgecheck.func.sdc

set block [ord::get_db_block]
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc snap {value step} { expr {round($value / $step) * $step} }

# Grid
set site_width 0.054
set row_height 0.270

# Tile size from its abstract
set tile_master [[$block findInst u_tile_0] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]

# Outline
# Tiles sit flush with the core's south and north edges. The strips beside the tile rows hold the clock entry and
# the load bus buffers. A tile's x must lie on both the site grid and the M5 tracks of its pins, so tile origins
# step by 0.432 um, the least common multiple of the two.
set tile_step 0.432
set core_inset [snap 1.08 $row_height]
set first_tile_x [expr {ceil(($core_inset + 4.32) / $tile_step) * $tile_step}]
set tile_pitch [expr {floor(($tile_width + 8.0) / $tile_step) * $tile_step}]
set channel [expr {$tile_pitch - $tile_width}]
# Only M6 runs east-west over the macro row, so the bands beside it carry most of the buses past the tree banks.
# With banks 4 to 7 moved east (below), global routing left 3,803 tracks of overflow at 120 um, 150 at 130 um and
# 68 at 134 um with the macro row 2 um north of the middle, where the south band is busiest.
set spine_height [snap 134.0 $row_height]
set core_width [expr {2 * ($first_tile_x - $core_inset) + 3 * $tile_pitch + $tile_width}]
set core_height [expr {2 * $tile_height + $spine_height}]
set die_width [expr {$core_width + 2 * $core_inset}]
set die_height [expr {$core_height + 2 * $core_inset}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$core_inset + $core_width}] [expr {$core_inset + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7

# Tile rows
# South row mirrored about x so that both rows face their pins into the spine.
set spine_bottom [expr {$core_inset + $tile_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$first_tile_x + $column * $tile_pitch}]
  place_macro -macro_name u_tile_$column -location [list $x $core_inset] -orientation MX -exact
  place_macro -macro_name u_tile_[expr {$column + 4}] -location [list $x $spine_top] -orientation R0 -exact
}

# Spine macros by master and owner
set queue_banks {}
set vertex_banks {}
set tree_banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram_256x* $master]} continue
  set name [$inst getName]
  switch -glob -- $name {
    u_edge_queue* { lappend queue_banks $name }
    u_vertex_table* { lappend vertex_banks $name }
    u_tree* { lappend tree_banks $name }
    default { error "floorplan: macro $name ($master) belongs to no known memory" }
  }
}
set queue_banks [lsort -dictionary $queue_banks]
set vertex_banks [lsort -dictionary $vertex_banks]
set tree_banks [lsort -dictionary $tree_banks]
if {[llength $queue_banks] != 2 || [llength $vertex_banks] != 4 || [llength $tree_banks] != 8} {
  error "floorplan: expected 2, 4 and 8 macros, found [llength $queue_banks], [llength $vertex_banks] and [llength $tree_banks]"
}

# Macro row, west to east
# Numbers are logic column widths. A pair stands back to back, the first R0 with its pins to the west and the second
# MY with its pins to the east. The two edge queue banks are half height and stack into one column, pins to the
# east. Every tree bank stands alone with its pins towards the crossbar (east for banks 0 to 3, west for banks 4
# to 7), so no bank's pins face the back of its neighbour across a shared column.
# The crossbar column is centred midway between the node pins of the outer tiles and takes whatever the columns
# west of it leave, so every node bus is about equally long and the crossbar logic has room on all layers.
set macro_master [[$block findInst [lindex $tree_banks 0]] getMaster]
set macro_width [um [$macro_master getWidth]]
set tree_column 6.0
# The east end has room to spare, so the banks east of the crossbar, whose pin columns were the tightest in global
# routing, get wider ones.
set east_tree_column 10.0
set west_columns {16.0 5.0 5.0 22.0}
# Every bus into the crossbar passes over the bank next to it on M6 or in the bands, which took most of the overflow
# in global routing. So only banks 0 to 2 stand west of it, and banks 3 to 7 start east of the node pins of tiles 2
# and 6, in the east end that was empty. Bank 3's read data leaves its west edge in the lowest 37 um, and 12 um from
# the node pins of tile 2 it met their bus in the south band, where the overflow gathered; 25 um clears it.
set west_banks 3
set east_banks_x [expr {$first_tile_x + 2 * $tile_pitch + $tile_width / 2 + 25.0}]
lassign $west_columns port_column queue_column vertex_column scheduler_column
set macro_row [list \
  $port_column [list stack {*}$queue_banks] \
  $queue_column [list pair {*}[lrange $vertex_banks 0 1]] \
  $vertex_column [list pair {*}[lrange $vertex_banks 2 3]] \
  $scheduler_column]
foreach bank [lrange $tree_banks 0 [expr {$west_banks - 1}]] {
  lappend macro_row [list east $bank] $tree_column
}
set west_width [expr {[tcl::mathop::+ {*}$west_columns] + (5 + $west_banks) * $macro_width + $west_banks * $tree_column}]
set crossbar_width [expr {$east_banks_x - $core_inset - $west_width}]
if {$crossbar_width < 24.0} { error "floorplan: the crossbar column is only $crossbar_width um wide" }
set crossbar_x [expr {$core_inset + $west_width + $crossbar_width / 2}]
lset macro_row end [expr {$tree_column + $crossbar_width}]
foreach bank [lrange $tree_banks $west_banks end] {
  lappend macro_row [list west $bank] $east_tree_column
}
set macro_height [um [$macro_master getHeight]]
set queue_height [um [[[$block findInst [lindex $queue_banks 0]] getMaster] getHeight]]
set macro_lift 2.0
set macro_y [expr {$spine_bottom + [snap [expr {($spine_height - $macro_height) / 2 + $macro_lift}] $row_height]}]
# The lowest pin of a 256x64 bank lies 48 nm above its edge, so abutting banks left it no room for a legal
# wire. The stacked pair stands 1.08 um apart, which the taps' halo keeps free of rows.
set stack_gap 1.08
# The macros west of the crossbar stand a further 2.7 um north, since the south band beside them carries the tasks
# to the east tiles and the node buses of tiles 0 and 1 past tile 1's pins, and overflowed in every run.
set west_macro_y [expr {$macro_y + [snap 2.7 $row_height]}]
set x $core_inset
foreach entry $macro_row {
  if {[string is double -strict $entry]} {
    set x [expr {$x + [snap $entry $site_width]}]
    continue
  }
  lassign $entry kind first second
  switch $kind {
    stack {
      place_macro -macro_name $first -location [list $x $west_macro_y] -orientation MY
      place_macro -macro_name $second -location [list $x [expr {$west_macro_y + $queue_height + $stack_gap}]] -orientation MY
      set x [expr {$x + $macro_width}]
    }
    pair {
      place_macro -macro_name $first -location [list $x $west_macro_y] -orientation R0
      place_macro -macro_name $second -location [list [expr {$x + $macro_width}] $west_macro_y] -orientation MY
      set x [expr {$x + 2 * $macro_width}]
    }
    east {
      place_macro -macro_name $first -location [list $x $west_macro_y] -orientation MY
      set x [expr {$x + $macro_width}]
    }
    west {
      place_macro -macro_name $first -location [list $x $macro_y] -orientation R0
      set x [expr {$x + $macro_width}]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Bands along the tiles
# Every tile pin comes up on M5 at the tile's edge and turns east or west within a few microns, where global routing
# overflowed by a few tracks in every run. The first 2.7 um of the spine along both tile rows therefore hold no rows,
# so no cell adds its own wires there.
set pin_strip [expr {round(2.7 * [$block getDbUnitsPerMicron])}]
set south_edge [[[$block findInst u_tile_0] getBBox] yMax]
set north_edge [[[$block findInst u_tile_4] getBBox] yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box yMin] >= $south_edge && [$box yMax] <= $south_edge + $pin_strip)
      || ([$box yMin] >= $north_edge - $pin_strip && [$box yMax] <= $north_edge)} {
    odb::dbRow_destroy $row
  }
}

# Rows and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 0.54

# Load bus
# The load pins stand over the north tiles, and their port buffers went into the channel between tiles 5 and 6, the
# nearest rows. Global routing then ran the bits along the die's edge to that channel, which overflowed there. The
# north channels therefore lose their rows, so that the buffers stand in the spine, and the strip above the north
# tiles takes no wires below M6, so that each bit runs down on M7 over its tile.
set tech [ord::get_db_tech]
set die_top [[$block getDieArea] yMax]
for {set column 4} {$column < 8} {incr column} {
  set tile [[$block findInst u_tile_$column] getBBox]
  foreach layer {M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$tile xMin] [$tile yMax] [$tile xMax] $die_top
  }
  if {$column == 7} continue
  set west_edge [$tile xMax]
  set east_edge [[[$block findInst u_tile_[expr {$column + 1}]] getBBox] xMin]
  set bottom [$tile yMin]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $west_edge && [$box xMax] <= $east_edge && [$box yMin] >= $bottom} { odb::dbRow_destroy $row }
  }
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $west_edge && [$box xMax] <= $east_edge && [$box yMin] >= $bottom} { odb::dbInst_destroy $inst }
  }
}

# Spares
source flow/lib/spares.tcl
place_spares $top_out/reports/spares.txt

# Pins
source flow/top/pins.tcl

# Scan flops
source flow/top/scan_swap.tcl

write_db $top_out/2_floorplan.odb
write_def $top_out/2_floorplan.def
puts [format "floorplan: die %.3f x %.3f um (%.0f um2), spine %.3f um tall, channels %.3f um, crossbar column %.3f um at x %.3f um" \
  $die_width $die_height [expr {$die_width * $die_height}] $spine_height $channel $crossbar_width $crossbar_x]
