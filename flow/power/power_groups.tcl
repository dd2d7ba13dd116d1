# Power of a level at TT under the workload window, by group, from the inputs of its sign-off power run

set classes_procs_only 1
source [file join [file dirname [info script]] cell_classes.tcl]

set libs [setting POWER_LIBS]
set odb [setting POWER_ODB]
set spef [setting POWER_SPEF]
set sdc [setting POWER_SDC]
set activity [setting POWER_ACTIVITY]
set table [setting POWER_TABLE]
set report [setting POWER_REPORT]
# Configured macro power, master and mW in pairs (edgecheck_tile 8.34), which the tiles need
set macro_mw {}
if {[info exists ::env(POWER_MACRO_MW)]} { set macro_mw $::env(POWER_MACRO_MW) }
foreach path [concat $libs $odb $spef $sdc $activity $table] {
    if {![file readable $path]} { fail "$path cannot be read" }
}
if {[llength $macro_mw] % 2} { fail "POWER_MACRO_MW '$macro_mw' is not master and mW in pairs" }
dict for {master figure} $macro_mw {
    if {![string is double -strict $figure]} { fail "POWER_MACRO_MW gives $master '$figure'" }
}

foreach lib $libs { read_liberty $lib }
read_db $odb
read_spef $spef
# The port file states no units. It is in ns, pF and kOhm, where the Liberty files' own would make its loads fF.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $sdc
set block [ord::get_db_block]
set tree [clock_tree $block]

# Activity
# The file applies itself through two setters in sta's namespace that the router lacks, so they are given here
# on set_power_activity. The file's densities are per second and the command's per ns.
proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
namespace eval ::so {}
source $activity
if {![array exists ::so::activity]} { fail "$activity sets no ::so::activity" }

set pins 0
set unannotated 0
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} { incr unannotated }
}
if {$pins && $unannotated == $pins} { fail "$activity gives activity to none of the $pins pins" }

# Power of every instance
set scene [sta::cmd_scene]
set groups {clock 0.0 register_internal 0.0 register_switching 0.0 logic 0.0 hold 0.0
    LVT 0.0 SLVT 0.0 RVT 0.0 spare 0.0 sram 0.0 tile_nets 0.0}
set masters {}
set counts {}
set macro_counts {}
set registers {}
set lockups 0
set spare_cells 0
set total 0.0
set names {}
foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    set master [[$db_inst getMaster] getName]
    set class [cell_class $db_inst $tree]
    lassign [sta::instance_power $inst $scene] internal switching leakage instance_total
    set dynamic [expr {$internal + $switching}]
    set total [expr {$total + $instance_total}]
    dict set names [string map {\\ {}} [$db_inst getName]] 1
    if {![dict exists $masters $master]} { dict set masters $master 0.0 }
    dict set masters $master [expr {[dict get $masters $master] + $dynamic}]
    dict incr counts $master
    switch $class {
        register - lockup {
            if {$class eq "lockup"} { incr lockups }
            dict set groups register_internal [expr {[dict get $groups register_internal] + $internal}]
            dict set groups register_switching [expr {[dict get $groups register_switching] + $switching}]
            lappend registers $inst
        }
        clock - hold - logic {
            dict set groups $class [expr {[dict get $groups $class] + $dynamic}]
        }
        physical {
            if {$dynamic != 0} { fail "physical-only cell [$db_inst getName] draws dynamic power" }
        }
        spare {
            # Tied off, a spare draws leakage alone, which stays out of the threshold rows.
            dict set groups spare [expr {[dict get $groups spare] + $instance_total}]
            incr spare_cells
            continue
        }
        sram {
            dict set groups sram [expr {[dict get $groups sram] + $instance_total}]
            dict incr macro_counts $master
            continue
        }
        tile {
            # The configured figure stands for the whole tile, so a tile view with power of its own would count it
            # twice. The switching power of the top's nets that the tile outputs drive is apart and has its own
            # row, though the sign-off's table gives the tiles none.
            if {$internal != 0 || $leakage != 0} { fail "[$db_inst getName]: the tile view gives power of its own" }
            dict set groups tile_nets [expr {[dict get $groups tile_nets] + $switching}]
            dict incr macro_counts $master
            continue
        }
    }
    set vt [vt_class $master]
    dict set groups $vt [expr {[dict get $groups $vt] + $leakage}]
}
if {![dict size $names]} { fail "$odb holds no instances" }
set sum 0.0
dict for {group watts} $groups { set sum [expr {$sum + $watts}] }
if {abs($sum - $total) > 1e-9 * abs($total)} { fail "groups add up to $sum W, the instances to $total W" }

# Sign-off table
set channel [open $table]
gets $channel header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} { fail "$table: header '$header'" }
set table_total 0.0
set table_names {}
set line_number 1
while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6} { fail "$table line $line_number: cannot read '$line'" }
    foreach value [lrange $fields 2 5] {
        if {![string is double -strict $value]} { fail "$table line $line_number: cannot read '$line'" }
    }
    set name [lindex $fields 0]
    if {![dict exists $names $name]} { fail "$table line $line_number: $name is not in $odb" }
    if {[dict exists $table_names $name]} { fail "$table line $line_number: $name comes twice" }
    dict set table_names $name 1
    set table_total [expr {$table_total + [lindex $fields 5]}]
}
close $channel
if {[dict size $table_names] != [dict size $names]} {
    fail "$table names [dict size $table_names] instances, $odb holds [dict size $names]"
}
set difference [expr {($total - $table_total) / $table_total}]
if {abs($difference) > 0.005} {
    fail [format "%.4f mW here against %.4f mW in %s" [expr {$total * 1e3}] [expr {$table_total * 1e3}] $table]
}

# Register clock pins
# Every register pin but the clock pin is held at zero toggles, with its duty kept, and the registers' internal
# power that is left is the part that the clock pin causes.
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq "CLK"} continue
        set key [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists ::so::activity($key)]} {
            set duty [lindex $::so::activity($key) 1]
        } else {
            set duty [lindex [get_property $pin activity] 1]
        }
        set_power_activity -pins $pin -density 0 -duty $duty
    }
}
set clock_pins 0.0
foreach inst $registers {
    set clock_pins [expr {$clock_pins + [lindex [sta::instance_power $inst $scene] 0]}]
}
set register_data [expr {[dict get $groups register_internal] - $clock_pins + [dict get $groups register_switching]}]

# Configured macro power
set configured {}
dict for {master count} $macro_counts {
    if {[dict exists $macro_mw $master]} {
        dict set configured $master [expr {$count * [dict get $macro_mw $master] * 1e-3}]
    } elseif {$master eq "edgecheck_tile"} {
        fail "POWER_MACRO_MW gives no figure for the $count tiles"
    }
}
set level_total $total
dict for {master watts} $configured { set level_total [expr {$level_total + $watts}] }

# Tables
proc row {channel label watts level_total} {
    puts $channel [format "%-46s %10.4f %7.1f%%" $label [expr {$watts * 1e3}] [expr {100.0 * $watts / $level_total}]]
}
set channel [open $report w]
puts $channel "Power by group, [$block getName], TT, workload window"
puts $channel ""
puts $channel [format "%-46s %10s %8s" group mW share]
row $channel "clock tree buffers and gates" [dict get $groups clock] $level_total
row $channel "register clock pins" $clock_pins $level_total
row $channel "register data" $register_data $level_total
row $channel "combinational logic" [dict get $groups logic] $level_total
row $channel "hold buffers" [dict get $groups hold] $level_total
foreach vt {LVT SLVT RVT} { row $channel "leakage $vt" [dict get $groups $vt] $level_total }
row $channel "spare cells, $spare_cells tied off" [dict get $groups spare] $level_total
if {[dict exists $macro_counts fakeram_256x64] || [dict exists $macro_counts fakeram_256x128]} {
    row $channel "SRAMs, from their Liberty" [dict get $groups sram] $level_total
}
if {[dict exists $macro_counts edgecheck_tile]} {
    row $channel "top nets driven by the tiles" [dict get $groups tile_nets] $level_total
}
row $channel "all instances" $total $level_total
foreach master [lsort [dict keys $configured]] {
    set watts [dict get $configured $master]
    set count [dict get $macro_counts $master]
    set figure [dict get $macro_mw $master]
    row $channel [format "%s, configured %d x %.3f mW" $master $count $figure] $watts $level_total
}
row $channel "level total" $level_total $level_total
puts $channel ""
puts $channel [format "Sign-off instance table: %.4f mW, %+.3f%% here; %d instances in both." \
    [expr {$table_total * 1e3}] [expr {100.0 * $difference}] [dict size $table_names]]
puts $channel "Pins without activity from the file: $unannotated of $pins."
puts $channel "Register clock pins are the registers' internal power with every other register pin (D, SI, SE, Q, QN,"
puts $channel "reset, set) at zero toggles and its duty kept. Register data is the rest of their internal power and"
puts $channel "their switching power. The rows above the leakage rows hold no leakage, and the spare cells' row"
puts $channel "holds their whole power, which is their leakage."
if {$lockups} { puts $channel "The registers include $lockups scan lockup latches." }
if {[dict get $groups sram] != 0} { puts $channel "The SRAM row holds their whole power, leakage included." }
if {[dict size $configured]} {
    puts $channel "Configured figures are the sign-off configuration's macro_mw, taken as given, not computed here."
}
puts $channel ""
puts $channel "Cell masters of highest dynamic power (internal and switching)"
puts $channel ""
puts $channel [format "%-30s %8s %10s %8s" master cells mW share]
set dynamic_total 0.0
dict for {master watts} $masters { set dynamic_total [expr {$dynamic_total + $watts}] }
foreach {master watts} [lrange [lsort -stride 2 -index 1 -real -decreasing $masters] 0 19] {
    puts $channel [format "%-30s %8d %10.4f %7.1f%%" $master [dict get $counts $master] [expr {$watts * 1e3}] \
        [expr {100.0 * $watts / $dynamic_total}]]
}
close $channel
puts [format "power_groups: %.4f mW in the instances, %.4f mW with configured macros, sign-off table %.4f mW" \
    [expr {$total * 1e3}] [expr {$level_total * 1e3}] [expr {$table_total * 1e3}]]
