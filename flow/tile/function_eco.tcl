# Tile functional ECO: the node buffer's fetch select reads zero for a tag past 11
#
# The released select reads an entry again for the tags past 11 because some of its decoders ignore the upper
# tag bits there. flow/eco/select_patch.py finds those decoders. Each gets a gate behind it that holds it idle for
# tags 12 to 15, fill gives way to the new cells, every other cell stays locked, and the touched nets lose their
# wires. flow/tile/eco_route.tcl routes them.

source [file join [file dirname [info script]] setup.tcl]
load_stage $results 11_fill
source $::env(TILE_ECO_POINTS)

set block [ord::get_db_block]
set db [ord::get_db]
set eco_dir [file join $results eco]
file mkdir $eco_dir

# Cells of the patch
# A gate takes over the decoder's net with its loads, and the decoder drives the gate alone, so the gate is sized
# by the loads: x2 up to four, x4 above.
proc patch_master {function net} {
    set loads [llength [$net getITerms]]
    set drive [expr {$loads > 4 ? 4 : 2}]
    return [[ord::get_db] findMaster ${function}2x${drive}_ASAP7_75t_L]
}

proc inst_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

# Fill out of the way
# Fill and decap leave the rows, so that the new cells find sites next to their drivers. They come back below
# wherever no new cell sits.
set removed_fill {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $fill_cells $master] >= 0} {
        set box [$inst getBBox]
        lappend removed_fill [list [$inst getName] $master [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbInst_destroy $inst
    }
}
puts "eco: [llength $removed_fill] fill cells taken out"

# Tags past the entries
# The registers give QN, so the NOR of bits 3 and 2 is high for tags 12 to 15 and their OR is high below.
set tag_nets {}
foreach bit {3 2} {
    set register [inst_of [lindex $select_tag_registers $bit]]
    lappend tag_nets [[$register findITerm QN] getNet]
}
set new_insts {}
set route_nets $tag_nets
set term_insts {}
# Cells and nets take names of their own, since a netlist can't give a cell and a wire the same name.
foreach {master name net_name} {NOR2x2_ASAP7_75t_L eco_tag_past_end eco_past_end OR2x2_ASAP7_75t_L eco_tag_below_end eco_below_end} {
    set net [odb::dbNet_create $block $net_name]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$gate findITerm A] connect [lindex $tag_nets 0]
    [$gate findITerm B] connect [lindex $tag_nets 1]
    [$gate findITerm Y] connect $net
    dict set term_insts $name $gate
    lappend new_insts $gate
    lappend route_nets $net
}

# Decoders
# The decoder keeps its place and feeds the new gate, which takes over the decoder's net. A decoder that picks
# with a high level is ANDed with the term for tags below 12, one that picks low is ORed with the term past 11.
set index 0
set sum_x 0
set sum_y 0
foreach decoder $select_decoders {
    lassign $decoder net_name driver_name pin level kept_loads
    set driver [inst_of $driver_name]
    set output [$driver findITerm $pin]
    set net [$output getNet]
    if {[$net getName] ne $net_name} {
        error "eco: $driver_name/$pin drives [$net getName], not $net_name"
    }
    set inner [odb::dbNet_create $block "eco_decoder_$index"]
    $output disconnect
    $output connect $inner
    foreach load $kept_loads {
        lassign $load load_name load_pin
        set term [[inst_of $load_name] findITerm $load_pin]
        if {[$term getNet] ne $net} {
            error "eco: $load_name/$load_pin is not on $net_name"
        }
        $term disconnect
        $term connect $inner
    }
    if {$level eq "high"} {
        set gate [odb::dbInst_create $block [patch_master AND $net] "eco_decode_$index"]
        set term [$block findNet eco_below_end]
    } else {
        set gate [odb::dbInst_create $block [patch_master OR $net] "eco_decode_$index"]
        set term [$block findNet eco_past_end]
    }
    # The gate starts halfway between the decoder and the centre of its loads, which keeps the new gates from
    # piling up beside the decoders, all of which sit next to the tag register.
    set load_x 0
    set load_y 0
    foreach term_of_load [$net getITerms] {
        lassign [[$term_of_load getInst] getLocation] x y
        set load_x [expr {$load_x + $x}]
        set load_y [expr {$load_y + $y}]
    }
    set load_count [llength [$net getITerms]]
    lassign [$driver getLocation] x y
    [$gate findITerm A] connect $inner
    [$gate findITerm B] connect $term
    [$gate findITerm Y] connect $net
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend new_insts $gate
    lappend route_nets $inner $net
    incr index
}

# The two tag terms start at the centre of the gates that they feed.
foreach gate [dict values $term_insts] {
    $gate setLocation [expr {$sum_x / $index}] [expr {$sum_y / $index}]
    $gate setPlacementStatus PLACED
}
global_connect
puts "eco: [llength $new_insts] cells added for $index decoders"

# Legalizing the new cells
# Every other cell is locked, so only the new ones move.
set statuses {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0} {
        lappend statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach {inst status} $statuses {
    $inst setPlacementStatus $status
}

# Fill back
# A fill cell comes back with its name, place and orientation unless a new cell overlaps it, and new fill closes
# the gaps that are left.
set new_boxes {}
foreach inst $new_insts {
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
foreach fill $removed_fill {
    lassign $fill name master orient x0 y0 x1 y1
    set free 1
    foreach box $new_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            set free 0
            break
        }
    }
    if {$free} {
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x0 $y0
        $inst setPlacementStatus PLACED
        set box [$inst getBBox]
        if {[$box xMin] != $x0 || [$box yMin] != $y0 || [$box xMax] != $x1 || [$box yMax] != $y1} {
            error "eco: fill $name came back at another place"
        }
        incr restored
    }
}
puts "eco: [expr {[llength $removed_fill] - $restored}] fill cells gave way to new cells"
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement

# Touched nets
# Their wires go, and eco_route.tcl routes them with every other wire held.
set route_nets [lsort -unique $route_nets]
set listing [open [file join $eco_dir route_nets.txt] w]
foreach net $route_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $listing [$net getName]
}
close $listing
puts "eco: [llength $route_nets] nets to route"

write_def [file join $eco_dir placed.def]
