# Tile scan chains, joined by location after the first global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage $results 4_gplace

# Flops in chain order
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in [dict values $scan_twins] && ![is_spare $inst]} {
        lappend flops $inst
    }
}
set flops [scan_order $flops $scan_band]

# Chains of equal length
set length [expr {int(ceil([llength $flops] / double([llength $scan_chains])))}]
set first 0
foreach chain $scan_chains {
    lassign $chain scan_in scan_out
    set links [scan_end_near [lrange $flops $first [expr {$first + $length - 1}]] $scan_out]
    scan_stitch $scan_in $scan_out $links
    puts "scan chain $scan_in to $scan_out: [llength $links] flops"
    incr first $length
}

save_stage $results 5_scan
