# The engine linked flat from the top's and the tile's own netlists and parasitics, for one mode and corner

source flow/check/timing_common.tcl

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
if {$mode ni {func shift}} { fail "mode $mode is neither func nor shift" }
if {$corner ni {SS TT FF}} { fail "corner $corner is none of SS, TT and FF" }

# The flow's extraction writes one RC set, since the kit has one set of rules; it serves every corner.
set top_netlist [setting FLAT_TOP_NETLIST build/edgecheck/final.v]
set top_spef [setting FLAT_TOP_SPEF build/edgecheck/final.spef]
set tile_netlist [setting FLAT_TILE_NETLIST build/edgecheck_tile/final.v]
set tile_spef [setting FLAT_TILE_SPEF build/edgecheck_tile/final.spef]
set sdc constraints/edgecheck.$mode.sdc
set out [setting FLAT_OUT build/flat]

read_corner_libs [setting FLAT_LIBS_$corner ""] $out/liberty

# Netlists
must_exist $tile_netlist "tile netlist"
must_exist $top_netlist "top netlist"
read_verilog $tile_netlist
read_verilog $top_netlist
link_design edgecheck

set tiles [lsort -dictionary [lmap tile [get_cells -filter "ref_name == edgecheck_tile" *] { get_full_name $tile }]]
if {![llength $tiles]} { fail "the top netlist holds no edgecheck_tile" }

check_linked
puts "tiles [join $tiles {, }]"

# Parasitics
must_exist $top_spef "top SPEF"
must_exist $tile_spef "tile SPEF"
if {[set design [spef_design $top_spef]] ne "edgecheck"} { fail "top SPEF $top_spef is of $design" }
if {[set design [spef_design $tile_spef]] ne "edgecheck_tile"} { fail "tile SPEF $tile_spef is of $design" }
read_spef $top_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}

# Constraints
# The SDC takes its port budgets from the mean arrival of the built tree, which flat holds the tiles' flops too.
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Report
set title "Flat timing of the engine"
set inputs [list "top netlist $top_netlist" "top SPEF $top_spef" "tile netlist $tile_netlist" \
  "tile SPEF $tile_spef (once for each of [llength $tiles] tiles)" "constraints $sdc"]
set interfaces $top_interfaces
