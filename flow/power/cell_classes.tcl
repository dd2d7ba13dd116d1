# Cells and cell area of a final layout by class
# flow/power/power_groups.tcl sources this file for its procs alone.

source [file join [file dirname [info script]] .. lib spares.tcl]

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

proc is_register {master} {
    return [regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master]
}

proc is_buffer {master} {
    return [regexp {^(BUF|INV|HB|CKINV)} $master]
}

proc vt_class {master} {
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $master -> suffix]} { fail "$master has no threshold voltage class" }
    return [dict get {L LVT SL SLVT R RVT} $suffix]
}

# Clock network
# The walk back from each register's and clock gate's clock pin through buffers and inverters ends at a root, a
# port or some other cell's output. Every buffer, inverter and gate reached forward from a root is on the network.
proc clock_tree {block} {
    set roots {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![is_register $master] && ![string match ICG* $master]} continue
        if {[is_spare $inst]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        for {set depth 0} {$depth < 64} {incr depth} {
            set driver NULL
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} { set driver $term; break }
            }
            if {$driver eq "NULL" || ![is_buffer [[[$driver getInst] getMaster] getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
        dict set roots [$net getName] $net
    }

    set tree {}
    set queue [dict values $roots]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[is_buffer $master]} {
                set output Y
            } elseif {[string match ICG* $master] && [[$term getMTerm] getName] eq "CLK"} {
                set output GCLK
            } else {
                continue
            }
            if {[dict exists $tree [$inst getName]]} continue
            dict set tree [$inst getName] 1
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} { lappend queue $next }
        }
    }
    return $tree
}

# Class of an instance: tile, sram, physical, spare, hold, lockup, register, clock or logic
proc cell_class {inst tree} {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "edgecheck_tile"} { return tile }
    if {[string match fakeram* $master]} { return sram }
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $master]} { fail "$name: $master is of no class" }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { return physical }
    if {[is_spare $inst]} { return spare }
    if {[string match hold* $name]} { return hold }
    if {[regexp {^(DHL|DLL)} $master] && [string match *lockup* $name]} { return lockup }
    if {[is_register $master]} { return register }
    if {[string match ICG* $master] || [dict exists $tree $name]} { return clock }
    return logic
}

if {[info exists classes_procs_only]} return

set odb [setting CLASSES_ODB]
set report [setting CLASSES_REPORT]
set signoff_area [setting CLASSES_SIGNOFF_AREA]
if {![file readable $odb]} { fail "$odb cannot be read" }
if {![string is double -strict $signoff_area]} { fail "CLASSES_SIGNOFF_AREA '$signoff_area' is not a number" }

read_db $odb
set block [ord::get_db_block]
set tree [clock_tree $block]
set dbu [$block getDbUnitsPerMicron]

# Count and area by row
# Scan lockup latches count with the clock tree, not with the registers.
set rows {
    register "registers"
    clock "clock tree"
    hold "hold buffers"
    logic "logic"
    spare "spare cells"
    TAPCELL "tap cells"
    FILLER "fill cells"
    DECAP "decap cells"
    sram "SRAMs"
    tile "tiles"
}
dict for {row label} $rows {
    dict set cells $row 0
    dict set areas $row 0.0
}
set lockups 0
set lockup_area 0.0
set slvt_cells 0
set slvt_area 0.0
set slvt_clock {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set class [cell_class $inst $tree]
    set row $class
    if {$class eq "physical"} { regexp {^(TAPCELL|FILLER|DECAP)} [$master getName] -> row }
    if {$class eq "lockup"} {
        set row clock
        incr lockups
        set lockup_area [expr {$lockup_area + $area}]
    }
    dict incr cells $row
    dict set areas $row [expr {[dict get $areas $row] + $area}]
    if {$class ni {physical sram tile} && [vt_class [$master getName]] eq "SLVT"} {
        incr slvt_cells
        set slvt_area [expr {$slvt_area + $area}]
        if {$row eq "clock"} { lappend slvt_clock [$inst getName] }
    }
}

set counted_cells 0
set cell_area 0.0
foreach row {register clock hold logic spare} {
    incr counted_cells [dict get $cells $row]
    set cell_area [expr {$cell_area + [dict get $areas $row]}]
}
if {$counted_cells == 0} { fail "$odb holds no standard cells" }
set instances 0
dict for {row count} $cells { incr instances $count }
if {$instances != [llength [$block getInsts]]} { fail "$instances of [llength [$block getInsts]] instances classed" }

# Table
set channel [open $report w]
puts $channel "Cells by class, [$block getName] ([file tail $odb])"
puts $channel ""
puts $channel [format "%-34s %8s %12s %8s" class cells "area um2" share]
foreach row {register clock hold logic spare} {
    puts $channel [format "%-34s %8d %12.1f %7.1f%%" [dict get $rows $row] [dict get $cells $row] \
        [dict get $areas $row] [expr {100.0 * [dict get $areas $row] / $cell_area}]]
}
puts $channel [format "%-34s %8d %12.1f %7.1f%%" "cell area" $counted_cells $cell_area 100.0]
puts $channel [format "%-34s %8s %12.1f   %+.3f um2 against cell area" "sign-off cell_area_um2" "" $signoff_area \
    [expr {round(($signoff_area - $cell_area) * 1000) / 1000.0}]]
if {$lockups} {
    puts $channel [format "The clock tree holds %d scan lockup latches (%.1f um2)." $lockups $lockup_area]
}
puts $channel ""
puts $channel "Not in cell area"
foreach row {TAPCELL FILLER DECAP sram tile} {
    if {[dict get $cells $row] == 0 && $row in {sram tile}} continue
    puts $channel [format "%-34s %8d %12.1f" [dict get $rows $row] [dict get $cells $row] [dict get $areas $row]]
}
puts $channel ""
puts $channel "SLVT share of the standard cells without physical-only cells"
puts $channel [format "  by count %d of %d (%.1f%%), by area %.1f of %.1f um2 (%.1f%%)" \
    $slvt_cells $counted_cells [expr {100.0 * $slvt_cells / $counted_cells}] \
    $slvt_area $cell_area [expr {100.0 * $slvt_area / $cell_area}]]
puts $channel "SLVT cells on the clock network: [llength $slvt_clock][expr {[llength $slvt_clock] ? " ([lindex $slvt_clock 0] and others)" : ""}]"
close $channel
puts "cell_classes: [format %.1f $cell_area] um2 in $counted_cells cells, sign-off [format %.1f $signoff_area] um2"
