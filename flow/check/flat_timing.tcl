# Setup and hold of the engine flat across its tiles, or of one level alone, for one mode and corner

set design_script flow/check/flat_design.tcl
if {[info exists ::env(TIMING_LEVEL)]} { set design_script flow/check/level_design.tcl }
if {[catch {source $design_script} message]} {
  puts "FAIL design could not be loaded: $message"
  exit 1
}

set report [open $out/timing_${mode}_$corner.txt w]

proc say {{line ""}} {
  puts $line
  puts $::report $line
}

# A section that errors or prints nothing ends the run, so that a report never goes out with a hole in it.
proc section {title script} {
  say
  say "== $title"
  if {[catch {uplevel #0 $script} text]} {
    say "FAIL $title: $text"
    close $::report
    exit 1
  }
  if {[string trim $text] eq ""} {
    say "FAIL $title: empty report"
    close $::report
    exit 1
  }
  say [string trimright $text]
}

say "$title: mode $mode, corner $corner, times in ps"
foreach line $inputs { say $line }

# Parasitics
# Adder outputs that drive nothing have no parasitics, so a few hundred unannotated drivers are normal.
section "parasitics" {
  with_output_to_variable text {report_parasitic_annotation}
  set text
}

# Slack by path group
# Every violating endpoint is gathered once per side, and its slack goes into the TNS of its own group.
set path_limit 1000000
set slack_table {}
foreach side {max min} {
  set worst_ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set failing [find_timing_paths -path_delay $side -group_path_count $path_limit -endpoint_path_count 1 -slack_max 0]
  if {[llength $failing] >= $path_limit} {
    say "FAIL slack by path group: $side paths reached the limit of $path_limit"
    close $report
    exit 1
  }
  foreach end $worst_ends {
    set group [$end path_group]
    dict set slack_table $group $side worst [get_property $end slack]
    dict set slack_table $group $side tns 0.0
    dict set slack_table $group $side failing 0
  }
  foreach end $failing {
    set slack [get_property $end slack]
    if {$slack >= 0} continue
    set group [$end path_group]
    dict set slack_table $group $side tns [expr {[dict get $slack_table $group $side tns] + $slack}]
    dict set slack_table $group $side failing [expr {[dict get $slack_table $group $side failing] + 1}]
  }
}

section "slack by path group" {
  set lines [list [format "%-14s %10s %10s %8s %10s %10s %8s" group "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]]
  dict for {group sides} $slack_table {
    set row [list $group]
    foreach side {max min} {
      if {[dict exists $sides $side]} {
        lappend row [format %.1f [dict get $sides $side worst]] [format %.1f [dict get $sides $side tns]] \
          [dict get $sides $side failing]
      } else {
        lappend row - - -
      }
    }
    lappend lines [format "%-14s %10s %10s %8s %10s %10s %8s" {*}$row]
  }
  lappend lines [format "%-14s %10.1f %10.1f %8d %10.1f %10.1f %8d" all \
    [worst_slack -max] [total_negative_slack -max] [sta::endpoint_violation_count max] \
    [worst_slack -min] [total_negative_slack -min] [sta::endpoint_violation_count min]]
  join $lines \n
}

section "violating endpoints" {
  format "setup %d\nhold %d" [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]
}

# Worst paths
# The paths are cut at the tenth worst slack, because report_checks counts its paths by group.
proc worst_paths {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} { error "no $side paths" }
  set cut [get_property [lindex $ends [expr {min(9, [llength $ends] - 1)}]] slack]
  with_output_to_variable text [list report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -slack_max [expr {$cut + 0.05}] -fields {slew cap fanout input_pin} -digits 1]
  return $text
}

section "10 worst setup paths" { worst_paths max }
section "10 worst hold paths" { worst_paths min }

# Constraint gaps
section "unconstrained endpoints" {
  with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
  if {![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> count]} {
    if {[string trim $text] ne ""} { error "unreadable check_setup output" }
    set count 0
  }
  string trimright "unconstrained endpoints $count\n$text"
}

section "other constraint checks" {
  with_output_to_variable text {check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops \
    -generated_clocks -clock_gating}
  if {[string trim $text] eq ""} { set text "no warnings" }
  set text
}

# Interface paths
# The worst path into and out of each interface, with the port delay that the constraints give it as its budget.
# Flat, the tiles' interfaces are their pins in all eight tiles, where no budget applies.
proc worst_end {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  return $worst
}

proc interface_path {name direction side args} {
  set check [dict get {max setup min hold} $side]
  set end [worst_end $side {*}$args]
  if {$end eq ""} {
    lappend ::interface_lines "interface $name $direction $check slack - budget - from - to -"
    return
  }
  with_output_to_variable text { sta::report_path_end $end }
  set budget -
  if {[string match {*external delay*} $text] &&
      ![regexp {(-?\d+\.\d+)\s+-?\d+\.\d+\s+[v^]?\s*(?:input|output) external delay} $text -> budget]} {
    error "unreadable external delay on the $name path"
  }
  # An output delay enters the report negated, as it is taken off the required time.
  if {$budget ne "-" && $direction eq "out"} { set budget [format %.1f [expr {0.0 - $budget + 0.0}]] }
  lappend ::interface_lines [format "interface %s %s %s slack %.1f budget %s from %s to %s" $name $direction $check \
    [get_property $end slack] $budget [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
  lappend ::interface_reports "-- $name $direction $check" [string trimright $text]
}

proc interface_table {} {
  set ::interface_lines {}
  set ::interface_reports {}
  foreach {name patterns} $::interfaces {
    set in_ports [get_ports -quiet $patterns -filter "direction == input"]
    set out_ports [get_ports -quiet $patterns -filter "direction == output"]
    if {![llength $in_ports] && ![llength $out_ports]} { error "interface $name has no ports" }
    foreach side {max min} {
      if {[llength $in_ports]} { interface_path $name in $side -from $in_ports }
      if {[llength $out_ports]} { interface_path $name out $side -to $out_ports }
    }
  }
  if {[llength $::tiles] && ![info exists ::env(TIMING_LEVEL)]} {
    foreach {name patterns} $::tile_interfaces {
      set pins [get_pins [lmap pattern $patterns { string cat u_tile_*/ $pattern }]]
      foreach direction {in out} {
        set through [get_pins -quiet $pins -filter "direction == [dict get {in input out output} $direction]"]
        if {![llength $through]} continue
        foreach side {max min} { interface_path "tile $name" $direction $side -through $through }
      }
    }
  }
  join $::interface_lines \n
}

section "interface paths" { interface_table }
section "interface path reports" { join $::interface_reports \n }

# Tile pins
# The worst slack through each tile pin, for comparison of the tile's timing view with its netlist.
if {[llength $tiles]} {
  section "tile pin slacks" {
    set lines {}
    foreach tile $tiles {
      foreach pin [lsort -dictionary [lmap pin [get_pins $tile/*] { get_full_name $pin }]] {
        if {[string match */core_clk $pin]} continue
        lappend lines [format "pin %s %s setup %s hold %s" $pin [get_property [get_pins $pin] direction] \
          [get_property [get_pins $pin] slack_max] [get_property [get_pins $pin] slack_min]]
      }
    }
    join $lines \n
  }
}

set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
say
say [format "%s %s %s setup %.1f hold %.1f" [setting TIMING_LEVEL flat] $mode $corner $setup_worst $hold_worst]
close $report
