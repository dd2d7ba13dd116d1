# Tile functional ECO: routing the touched nets with every other wire held
#
# The router moves neighbouring wires when it routes in a full design, so this runs in a scratch design read
# from the DEF: every net that keeps its wiring becomes a special net whose shapes are its wires and vias, and
# only the touched nets are left to route. splice_routes.py then copies their wiring into the patched DEF.

source [file join [file dirname [info script]] settings.tcl]
set results $::env(TILE_RESULTS)
set platform $::env(PLATFORM_DIR)
set eco_dir [file join $results eco]
set_thread_count $::env(LAYOUT_THREADS)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def [file join $eco_dir placed.def]
set block [ord::get_db_block]

set route_nets {}
set listing [open [file join $eco_dir route_nets.txt]]
foreach name [split [string trim [read $listing]] \n] {
    dict set route_nets $name 1
}
close $listing

# Held wiring
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $route_nets [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set origin [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] \
                    [expr {[$shape yMin] - [$origin yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
        incr held
    }
    $net setSpecial
}
puts "eco: $held nets held as special wiring, [dict size $route_nets] to route"

# Routing
source [file join $platform setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer \
    -output_drc [file join $eco_dir route.drc]
write_def [file join $eco_dir routed_scratch.def]
