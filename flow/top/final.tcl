# Top results: DEF, netlist, extracted parasitics, LEF abstract and the spine's chain lengths

set corners slow
source flow/top/setup.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
read_db $top_out/10_fill.odb
source $platform/setRC.tcl
spare_dont_touch_held [ord::get_db_block]

write_def $top_out/final.def
write_verilog $top_out/final.v
write_abstract_lef -bloat_occupied_layers $top_out/edgecheck.lef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top_out/final.spef

# Chain lengths
# Each chain is traced on the final netlist, spine flops only. Chain 2t + k must run from its input port straight to
# chain k of tile t, and from that chain's end through the spine to its own output port, so a link that repair broke
# stops the stage. Chain 16 runs from port to port.
file mkdir $top_out/reports
set lengths [open $top_out/reports/scan_lengths.txt w]
for {set chain 0} {$chain <= 16} {incr chain} {
  lassign [scan_trace "scan_in\[$chain\]"] flops kind end
  if {$chain < 16} {
    set tile u_tile_[expr {$chain / 2}]
    set bit [expr {$chain % 2}]
    if {$flops != 0 || $end ne "$tile/scan_in\[$bit\]"} {
      error "scan: scan_in\[$chain\] reaches $end after $flops flops, not $tile/scan_in\[$bit\] directly"
    }
    set tile_out [[[ord::get_db_block] findInst $tile] findITerm "scan_out\[$bit\]"]
    lassign [scan_trace_net [$tile_out getNet] "$tile/scan_out\[$bit\]"] flops kind end
  }
  if {$end ne "scan_out\[$chain\]"} {
    error "scan: chain $chain ends at $end, not at scan_out\[$chain\]"
  }
  puts $lengths "$chain $flops"
  puts "scan: chain $chain has $flops spine flops on the final netlist, ending at $end"
}
close $lengths
