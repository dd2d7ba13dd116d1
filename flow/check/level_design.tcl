# One level linked alone from its own final netlist and parasitics, for one mode and corner

source flow/check/timing_common.tcl

set level [setting TIMING_LEVEL edgecheck_tile]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
if {$level ni {edgecheck_tile edgecheck}} { fail "level $level is neither edgecheck_tile nor edgecheck" }
if {$mode ni {func shift}} { fail "mode $mode is neither func nor shift" }
if {$corner ni {SS TT FF}} { fail "corner $corner is none of SS, TT and FF" }

set netlist [setting TIMING_NETLIST build/$level/final.v]
set spef [setting TIMING_SPEF build/$level/final.spef]
set sdc [setting TIMING_SDC constraints/$level.$mode.sdc]
set out [setting FLAT_OUT build/handoff/timing/$level]

# The top times its tiles by their own timing view of the corner, which the Liberty list names.
read_corner_libs [setting FLAT_LIBS_$corner ""] $out/liberty

# Netlist
must_exist $netlist netlist
read_verilog $netlist
link_design $level
check_linked
set tiles [lsort -dictionary [lmap tile [get_cells -quiet -filter "ref_name == edgecheck_tile" *] { get_full_name $tile }]]
if {$level eq "edgecheck" && [llength $tiles] != 8} { fail "the top netlist holds [llength $tiles] tiles, not 8" }

# Parasitics
must_exist $spef SPEF
if {[set design [spef_design $spef]] ne $level} { fail "SPEF $spef is of $design" }
read_spef $spef

# Constraints
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Report
set title "Timing of $level"
set inputs [list "netlist $netlist" "SPEF $spef" "constraints $sdc"]
if {[llength $tiles]} { lappend inputs "tiles [join $tiles {, }] as their timing view" }
set interfaces [expr {$level eq "edgecheck" ? $top_interfaces : $tile_interfaces}]
