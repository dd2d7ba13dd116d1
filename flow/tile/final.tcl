# Tile results: DEF, netlist, parasitics, LEF abstract and chain lengths

source [file join [file dirname [info script]] setup.tcl]
set out $results
load_stage $results 12_fill
source [file join $platform setRC.tcl]
spare_dont_touch_held [ord::get_db_block]

write_def [file join $out final.def]
write_verilog [file join $out final.v]
write_abstract_lef -bloat_occupied_layers [file join $out $design.lef]
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $out final.spef]

# Chain lengths
# Each chain is traced on the final netlist, so a link that repair or fill broke stops the stage.
file mkdir [file join $out reports]
set lengths [open [file join $out reports scan_lengths.txt] w]
foreach chain $scan_chains {
    lassign $chain scan_in scan_out
    lassign [scan_trace $scan_in] flops kind end
    if {$kind ne "port" || $end ne $scan_out} {
        error "scan: the chain from $scan_in ends at $end, not at $scan_out"
    }
    regexp {\[(\d+)\]} $scan_in -> index
    puts $lengths "$index $flops"
    puts "scan chain $scan_in to $scan_out: $flops flops on the final netlist"
}
close $lengths
