# Holds a placed or final tile DEF and the flow settings to the floorplan, scan and spare-cell targets

source [file join [file dirname [info script]] .. tile settings.tcl]
source [file join [file dirname [info script]] .. lib spares.tcl]

set failures 0
proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "pass: $text"
    } else {
        puts "FAIL: $text"
        incr failures
    }
}

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Settings
verdict [expr {$core_utilisation == 0.68}] "target utilisation $core_utilisation"
verdict [expr {$pin_layer eq "M5"}] "pin layer $pin_layer"
verdict [expr {$power_pin_layer eq "M6"}] "power pin layer $power_pin_layer"
verdict [expr {[llength $scan_chains] == 2}] "[llength $scan_chains] scan chains"
set top_level [[$tech findLayer M6] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] low high
    set low_level [[$tech findLayer $low] getRoutingLevel]
    set high_level [[$tech findLayer $high] getRoutingLevel]
    verdict [expr {$low_level >= 1 && $high_level <= $top_level}] "routing layers $range within M1 to M6"
}
verdict [expr {$top_routing_layer eq "M6"}] "top routing layer $top_routing_layer"

# Die and utilisation
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
verdict [expr {[$die dx] == [$die dy]}] "square die, $die_width by $die_height um"
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set unplaced 0
set lvt_cells 0
set slvt_cells 0
set other_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {![string match TAPCELL* [$master getName]]} {
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt_cells
        } elseif {[string match *_ASAP7_75t_L [$master getName]]} {
            incr lvt_cells
        } else {
            incr other_cells
        }
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set utilisation [expr {100.0 * $cell_area / $core_area}]
verdict [expr {$unplaced == 0}] "$unplaced cells unplaced"
# Repair and the tree add cells after placement, so the final layout's utilisation is printed, not judged.
if {[info exists ::env(CHECK_FINAL)]} {
    puts [format "utilisation %.1f%% of the core" $utilisation]
} else {
    verdict [expr {abs($utilisation - 68.0) <= 2.0}] [format "utilisation %.1f%% of the core" $utilisation]
}

# Threshold mix
set cells [expr {$lvt_cells + $slvt_cells}]
set slvt_share [expr {$cells ? 100.0 * $slvt_cells / $cells : 100.0}]
verdict [expr {$slvt_share <= 28.0}] [format "SLVT %.1f%% of %d LVT and SLVT cells" $slvt_share $cells]
verdict [expr {$other_cells == 0}] "$other_cells cells of another threshold"

# Pins
set off_edge {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $power_pin_layer} {
                    lappend off_edge "[$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    incr signal_pins
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend off_edge "[$bterm getName] unplaced"
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne "M5" || [$box yMin] != [$die yMin]} {
                lappend off_edge "[$bterm getName] on $layer at y [ord::dbu_to_microns [$box yMin]]"
            }
        }
    }
}
verdict [expr {![llength $off_edge]}] "$signal_pins signal pins on the south edge on M5, power pins on M6 [lrange $off_edge 0 4]"

# Supply wires above M6
set high_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                incr high_wires
            }
        }
    }
}
verdict [expr {$high_wires == 0}] "$high_wires supply wires above M6"

# Scan flops
set scan_masters [dict values $scan_twins]
set plain_flops {}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[is_spare $inst]} continue
    set name [[$inst getMaster] getName]
    if {$name in $scan_masters || [string match SDFH* $name]} {
        lappend scan_flops $inst
    } elseif {[string match DFF* $name] || [string match SDF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
        lappend plain_flops [$inst getName]
    }
}
verdict [expr {[llength $scan_flops] > 0}] "[llength $scan_flops] scan flops"
verdict [expr {![llength $plain_flops]}] "[llength $plain_flops] registers without scan [lrange $plain_flops 0 4]"

# Loads of a net, through buffers and inverters
proc loads_through_buffers {net} {
    set found {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend todo [$output getNet]
                    }
                }
            } else {
                lappend found $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            lappend found $bterm
        }
    }
    return $found
}

# Chains from scan_in to scan_out
set linked [dict create]
foreach chain $scan_chains {
    lassign $chain scan_in scan_out
    set net [[$block findBTerm $scan_in] getNet]
    set length 0
    set end ""
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
        set next ""
        foreach load [loads_through_buffers $net] {
            if {[$load getName] eq $scan_out} {
                set end $scan_out
            } elseif {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
                set next [$load getInst]
            }
        }
        if {$next eq "" || $end ne ""} break
        if {[dict exists $linked [$next getName]]} break
        dict set linked [$next getName] $scan_in
        incr length
        set net [[$next findITerm QN] getNet]
    }
    verdict [expr {$end eq $scan_out && $length > 0}] "chain $scan_in to $scan_out through $length flops"
}
verdict [expr {[dict size $linked] == [llength $scan_flops]}] "[dict size $linked] of [llength $scan_flops] scan flops on a chain"

# Scan enable and clock of every scan flop
proc source_through_buffers {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$driver getMaster] getName]]} {
            return ""
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}
set stray_enables 0
set other_clocks 0
foreach flop $scan_flops {
    if {[source_through_buffers [$flop findITerm SE]] ne "scan_en"} {
        incr stray_enables
    }
    if {[source_through_buffers [$flop findITerm CLK]] ne "core_clk"} {
        incr other_clocks
    }
}
verdict [expr {$stray_enables == 0}] "$stray_enables scan flops with an enable other than scan_en"
verdict [expr {$other_clocks == 0}] "$other_clocks scan flops off core_clk, so every chain keeps to one clock"

# Spare cells
# Every group of the floorplan's record where it was put, FIXED, of its mix and tied off, and every row site within
# the distance bound of a group.
set spares [spare_problems $block [file join [file dirname $::env(CHECK_DEF)] reports spares.txt]]
lassign [dict get $spares summary] groups spare_area spare_share distance far_x far_y
foreach {key text} {
    groups "spare groups present"
    placed "spare groups FIXED where the floorplan put them"
    mix "spare groups of their mix"
    ties "spare inputs on their group's tie nets, outputs open"
    area "spare area at most 2% of the cell area"
    coverage "every row site within the spare distance"
} {
    set problems [dict get $spares $key]
    verdict [expr {![llength $problems]}] "$text [lrange $problems 0 4]"
}
puts [format "spares: %d groups, %.1f um2 (%.2f%%), farthest site %.1f um from a group at (%.1f, %.1f), bound %.1f um" \
    $groups $spare_area $spare_share $distance $far_x $far_y $spare_distance]

puts "$failures failed"
if {$failures} {
    exit 1
}
