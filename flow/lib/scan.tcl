# Scan flops: the swap to scan twins and the stitching of chains by location

# Replaces every instance of a master in twins (master to scan master) by its twin under the same
# name, keeps the connections of the pins that both have, and ties the twin's scan enable to the
# net of the enable port. odb's swapMaster refuses a master with more pins, so the instance is made
# anew.
proc scan_swap_flops {twins enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $twins $master]} continue
        set twin [$db findMaster [dict get $twins $master]]
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        lappend swapped $scan_inst
    }
    return $swapped
}

# Orders flops by the clock net at their CLK pin, then along horizontal bands, south to north, west
# to east in even bands and east to west in odd ones. Links behind one clock gate share its branch
# of the tree, which keeps their skew, and so the hold buffers on SI, low.
proc scan_order {insts band_height} {
    set band [ord::microns_to_dbu $band_height]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        set clock [[[$inst findITerm CLK] getNet] getName]
        lappend keyed [list $clock $row $along [$inst getName] $inst]
    }
    # lsort is stable, so sorting by name, place along the band, band and clock net gives one order.
    set ordered [lsort -dictionary -index 3 $keyed]
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -dictionary -index 0 $ordered]
    return [lmap entry $ordered { lindex $entry 4 }]
}

# Moves the flop nearest a port to the end of the chain. The top times its scan outputs against the
# stream budget, and a chain that ended across the tile took 60 ps more from the clock to the pin than
# a result output.
proc scan_end_near {flops port} {
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best 0
    set nearest ""
    set index 0
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set best $index
            set nearest $distance
        }
        incr index
    }
    return [concat [lreplace $flops $best $best] [list [lindex $flops $best]]]
}

# Joins scan_in to the first flop's SI, each flop's QN to the next SI, and puts scan_out on the
# last flop's output net. The constant that drove scan_out before is removed with its net.
proc scan_stitch {scan_in scan_out flops} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $scan_in] getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $net
        }
    }
    set port [$block findBTerm $scan_out]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    remove_dead_logic $old
}

# Removes the cells that drive only this net, and those before them, once nothing reads it.
proc remove_dead_logic {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set iterms [$net getITerms]
    if {[llength $iterms] > 1} return
    set inputs {}
    foreach iterm $iterms {
        if {![$iterm isOutputSignal]} return
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_logic $input
    }
}

# Chain tracing
# A chain is followed from a net through buffers and inverters, which repair puts on the links, to the
# one scan pin that it feeds: a flop's SI, a lockup latch's D, a scan input of a block or a scan output port.
proc scan_next {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list block $iterm]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan trace: net [$net getName] feeds [llength $found] scan pins"
    }
    return [lindex $found 0]
}

# Follows the chain from an input port and returns the flops on it and where it ends, as
# {port NAME} or {block INSTANCE/PIN}.
proc scan_trace {scan_in} {
    set block [ord::get_db_block]
    return [scan_trace_net [[$block findBTerm $scan_in] getNet] $scan_in]
}

# The same from any net, such as a block's scan output
proc scan_trace_net {net from} {
    set block [ord::get_db_block]
    set flops 0
    set limit [llength [$block getInsts]]
    while {$flops <= $limit} {
        lassign [scan_next $net] kind item
        switch -- $kind {
            flop {
                incr flops
                set net [[$item findITerm QN] getNet]
            }
            latch {
                set net [[$item findITerm Q] getNet]
            }
            block {
                return [list $flops block [[$item getInst] getName]/[[$item getMTerm] getName]]
            }
            port {
                return [list $flops port $item]
            }
        }
        if {$net eq "NULL"} {
            error "scan trace: the chain from $from stops after $flops flops"
        }
    }
    error "scan trace: the chain from $from runs in a loop"
}
