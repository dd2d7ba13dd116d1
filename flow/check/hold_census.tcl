# Hold buffers of a stage by the class of path that they sit on
#
# Sourced after a level's libraries, design, constraints and parasitics are loaded (flow/check/hold_census_tile.tcl
# and hold_census_top.tcl). A hold buffer is a cell whose name starts with "hold", as the repair names them. The
# buffers are grouped in chains: a chain starts at a buffer whose input is not driven by another hold buffer and
# takes every hold buffer that its output reaches through hold buffers alone. Each chain is classed by the worst
# hold path at the fast corner through its first buffer: the start and end of that path, and for a register the
# clock gate that clocks it. Every buffer counts once, in its chain's class.
#
# census_hold_buffers REPORT TSV writes the table to REPORT and one line a buffer to TSV. A chain through which no
# path is found, or whose path cannot be classed, is counted under "not traced" and the table says how many; the
# script fails if a class name is not one of those below, so a new kind of path is seen and not folded in. It also
# fails on a block without instances and when no chain at all is traced, as with constraints that time nothing.

set census_classes {
    "spine register to a tile input"
    "input port to a register"
    "register to an output port"
    "input port to an output port"
    "gated register to a register of another gate"
    "registers of one gate"
    "between gated and free registers"
    "free to free"
    "register to an SRAM"
    "SRAM to a register"
    "tile output to a register"
    "tile output to a tile input"
    "into a clock gate's enable"
    "scan input, registers of one gate"
    "scan input, registers of different gates or free"
    "not traced"
}

proc census_is_register {master} {
    return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]
}

# The clock gate that clocks a register, found by walking its clock pin back through buffers and inverters,
# or "free" when the walk reaches the clock port or anything other than a gate
proc census_clock_gate {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { return free }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term; break }
        }
        if {$driver eq "NULL"} { return free }
        set drive_inst [$driver getInst]
        set master [[$drive_inst getMaster] getName]
        if {[string match ICG* $master]} { return [$drive_inst getName] }
        if {![regexp {^(BUF|INV|HB|CKINV)} $master]} { return free }
        set net [[$drive_inst findITerm A] getNet]
    }
    return free
}

# What a path's end or start pin is: port, tile, sram, gate_enable, register, logic
proc census_pin_kind {pin} {
    if {[$pin is_top_level_port]} { return port }
    set inst [census_pin_inst $pin]
    set master [[$inst getMaster] getName]
    if {$master eq "edgecheck_tile"} { return tile }
    if {[string match fakeram* $master]} { return sram }
    if {[string match ICG* $master]} { return gate_enable }
    if {[census_is_register $master]} { return register }
    return logic
}

proc census_pin_inst {pin} {
    return [sta::sta_to_db_inst [$pin instance]]
}

# Class of the path from START to END (Tcl pin objects)
proc census_class {start end} {
    set start_kind [census_pin_kind $start]
    set end_kind [census_pin_kind $end]
    if {$end_kind eq "gate_enable"} { return "into a clock gate's enable" }
    switch -- $start_kind/$end_kind {
        port/port { return "input port to an output port" }
        port/register { return "input port to a register" }
        port/tile { return "input port to a register" }
        port/sram { return "input port to a register" }
        register/port { return "register to an output port" }
        register/tile { return "spine register to a tile input" }
        register/sram { return "register to an SRAM" }
        sram/register { return "SRAM to a register" }
        tile/register { return "tile output to a register" }
        tile/tile { return "tile output to a tile input" }
        register/register {
            set start_gate [census_clock_gate [census_pin_inst $start]]
            set end_gate [census_clock_gate [census_pin_inst $end]]
            set scan [regexp {/SI$} [get_full_name $end]]
            if {$scan} {
                if {$start_gate eq $end_gate && $start_gate ne "free"} {
                    return "scan input, registers of one gate"
                }
                return "scan input, registers of different gates or free"
            }
            if {$start_gate eq "free" && $end_gate eq "free"} { return "free to free" }
            if {$start_gate eq "free" || $end_gate eq "free"} { return "between gated and free registers" }
            if {$start_gate eq $end_gate} { return "registers of one gate" }
            return "gated register to a register of another gate"
        }
    }
    return "not traced"
}

# Parasitics of another design would leave most nets unannotated with only a warning, so the file's design
# name must be the block's.
proc census_read_spef {path} {
    set channel [open $path]
    set design ""
    for {set line 0} {$line < 20 && [gets $channel text] >= 0} {incr line} {
        if {[regexp {^\*DESIGN\s+"([^"]*)"} $text -> design]} break
    }
    close $channel
    set block [[ord::get_db_block] getName]
    if {$design ne $block} { error "hold census: $path is of '$design', not of $block" }
    read_spef $path
}

proc census_hold_buffers {report tsv} {
    global census_classes
    set block [ord::get_db_block]
    if {![llength [$block getInsts]]} { error "hold census: [$block getName] holds no instances" }
    set holds {}
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} { lappend holds $inst }
    }
    set is_hold [dict create]
    foreach inst $holds { dict set is_hold [$inst getName] 1 }

    # Chains: roots are hold buffers not driven by another hold buffer
    set chains {}
    foreach inst $holds {
        set input_net [[$inst findITerm A] getNet]
        set driven_by_hold 0
        foreach term [$input_net getITerms] {
            if {[$term isOutputSignal] && [dict exists $is_hold [[$term getInst] getName]]} { set driven_by_hold 1 }
        }
        if {$driven_by_hold} continue
        set members [list $inst]
        set queue [list $inst]
        while {[llength $queue]} {
            set current [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach term [[[$current findITerm Y] getNet] getITerms] {
                set load [$term getInst]
                if {[$term isInputSignal] && [dict exists $is_hold [$load getName]]} {
                    lappend members $load
                    lappend queue $load
                }
            }
        }
        lappend chains [list $inst $members]
    }

    set counts [dict create]
    set chain_counts [dict create]
    foreach class $census_classes {
        dict set counts $class 0
        dict set chain_counts $class 0
    }
    set out [open $tsv w]
    puts $out "buffer\tcell\tclass\tstart\tend\tslack_ps"
    set traced_buffers 0
    foreach chain $chains {
        lassign $chain root members
        set through [get_pins [$root getName]/A]
        set ends [find_timing_paths -through $through -path_delay min -corner fast -group_path_count 1 \
            -endpoint_path_count 1]
        set class "not traced"
        set start_name -
        set end_name -
        set slack -
        if {[llength $ends]} {
            set path_end [lindex $ends 0]
            set start [get_property $path_end startpoint]
            set end [get_property $path_end endpoint]
            set class [census_class $start $end]
            set start_name [get_full_name $start]
            set end_name [get_full_name $end]
            set slack [get_property $path_end slack]
        }
        if {![dict exists $counts $class]} { error "hold census: class '$class' is not listed" }
        dict incr counts $class [llength $members]
        dict incr chain_counts $class
        foreach member $members {
            puts $out [join [list [$member getName] [[$member getMaster] getName] $class $start_name $end_name $slack] \t]
        }
    }
    close $out

    set total [llength $holds]
    set sum 0
    set channel [open $report w]
    puts $channel [format "%-50s %8s %8s" class buffers chains]
    foreach class $census_classes {
        set count [dict get $counts $class]
        incr sum $count
        if {$count == 0 && $class ne "not traced"} continue
        puts $channel [format "%-50s %8d %8d" $class $count [dict get $chain_counts $class]]
    }
    puts $channel [format "%-50s %8d %8d" total $total [llength $chains]]
    close $channel
    if {$sum != $total} { error "hold census: $sum buffers classed of $total" }
    if {$total && [dict get $counts "not traced"] == $total} {
        error "hold census: no hold path found through any of the $total buffers"
    }
    return $total
}
