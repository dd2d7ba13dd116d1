# Flat clock insertion and skew of the routed engine at SS or FF, spine and tile flops alike
# The tree was balanced at SS. At FF the tiles' cells and the spine's scale apart, so the skew is judged at both.

# The limits are those of the specification (Edge validation engine, Clocking).
proc limit {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { set value $::env($name) } else { set value $default }
  if {![string is double -strict $value] || $value <= 0} {
    puts "FAIL limit $name is not a positive number of ps: $value"
    exit 1
  }
  return $value
}
set insertion_limit [limit FLAT_INSERTION_LIMIT 650]
set tile_skew_limit [limit FLAT_TILE_SKEW_LIMIT 60]
set engine_skew_limit [limit FLAT_ENGINE_SKEW_LIMIT 120]

if {[info exists ::env(FLAT_MODE)] && $::env(FLAT_MODE) ni {"" func}} {
  puts "FAIL the clock check runs in func alone, not in FLAT_MODE $::env(FLAT_MODE)"
  exit 1
}
set ::env(FLAT_MODE) func
if {![info exists ::env(FLAT_CORNER)] || $::env(FLAT_CORNER) eq ""} { set ::env(FLAT_CORNER) SS }
if {$::env(FLAT_CORNER) ni {SS FF}} {
  puts "FAIL the clock check runs at SS or FF, not at FLAT_CORNER $::env(FLAT_CORNER)"
  exit 1
}
set clock_corner $::env(FLAT_CORNER)
if {[catch {source flow/check/flat_design.tcl} message]} {
  puts "FAIL flat design could not be loaded: $message"
  exit 1
}

set report [open $out/clock_$clock_corner.txt w]
proc say {{line ""}} {
  puts $line
  puts $::report $line
}

set failures 0
proc verdict {passed text} {
  if {!$passed} { incr ::failures }
  say "[expr {$passed ? "PASS" : "FAIL"}] $text"
}

# Flop arrivals
# Every figure takes the rising edge midway between early and late, as the port budgets do, which leaves
# the derates out. The late arrival of the slowest flop is printed beside its limit.
proc flop_arrivals {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_memory] || [get_property $inst is_macro]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { error "[get_full_name $pin] has no arrival of $clock" }
    dict set found [get_full_name $pin] [list [expr {($early + $late) / 2}] $late]
  }
  if {![dict size $found]} { error "$clock reaches no flop" }
  return $found
}

proc summary {label times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  format "%-10s %-10s %7d %8.1f %8.1f %8.1f %8.1f" [lindex $label 0] [lindex $label 1] [llength $times] \
    $low $mean $high [expr {$high - $low}]
}

say "Flat clock tree of the engine: mode func, corner $clock_corner, propagated clocks, times in ps"
say "top netlist $top_netlist, tile netlist $tile_netlist"
say "top SPEF $top_spef, tile SPEF $tile_spef"

set rows {}
set checks {}
foreach clock {core_clk pclk} {
  if {[catch {flop_arrivals $clock} arrivals]} {
    say "FAIL $arrivals"
    close $report
    exit 1
  }
  set groups [dict create spine {}]
  foreach tile $tiles { dict set groups $tile {} }
  set everything {}
  set latest ""
  dict for {pin times} $arrivals {
    lassign $times middle late
    set group spine
    if {[regexp {^(u_tile_\d+)/} $pin -> tile] && [dict exists $groups $tile]} { set group $tile }
    dict lappend groups $group $middle
    lappend everything $middle
    if {$latest eq "" || $middle > [lindex $latest 0]} { set latest [list $middle $late $pin] }
  }

  set filled 0
  dict for {group times} $groups {
    if {[llength $times]} {
      lappend rows [summary [list $clock $group] $times]
      incr filled
    }
  }
  if {$filled > 1} { lappend rows [summary [list $clock engine] $everything] }
  dict set checks $clock [dict create groups $groups everything $everything latest $latest]
}

say
say [format "%-10s %-10s %7s %8s %8s %8s %8s" clock group sinks min mean max spread]
foreach row $rows { say $row }

# Limits
# Every tile holds the same netlist, so a tile with no flops means its netlist did not link.
say
dict for {clock check} $checks {
  set groups [dict get $check groups]
  if {$clock eq "core_clk"} {
    foreach tile $tiles {
      set times [dict get $groups $tile]
      if {![llength $times]} {
        verdict 0 "$clock skew within $tile: no flops"
        continue
      }
      set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
      verdict [expr {$spread <= $tile_skew_limit}] [format "%s skew within %s %.1f, limit %g" $clock $tile $spread $tile_skew_limit]
    }
  }
  set everything [dict get $check everything]
  set spread [expr {[tcl::mathfunc::max {*}$everything] - [tcl::mathfunc::min {*}$everything]}]
  verdict [expr {$spread <= $engine_skew_limit}] [format "%s skew across the engine %.1f, limit %g" $clock $spread $engine_skew_limit]
  lassign [dict get $check latest] latest late pin
  verdict [expr {$latest <= $insertion_limit}] [format "%s largest insertion %.1f (late %.1f) at %s, limit %g" \
    $clock $latest $late $pin $insertion_limit]
}

say
say "flat clock $clock_corner: $failures of the limits failed"
close $report
exit [expr {$failures > 0}]
