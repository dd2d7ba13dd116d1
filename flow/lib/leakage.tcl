# Leakage recovery on a routed design: SLVT cells back to LVT where the slack allows

# The LVT twin of an SLVT master, or "" where the kit has none
proc lvt_twin {master} {
  if {![string match *_ASAP7_75t_SL $master]} { return "" }
  set twin [string range $master 0 end-2]L
  if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
  return $twin
}

# Cells on a clock path keep their threshold, so that the tree's balance holds at every corner.
proc on_clock_path {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet [$iterm getName /]]
      if {$pin ne "" && [sta::is_clock $pin]} { return 1 }
    }
  }
  return 0
}

# Worst setup slack through an instance's outputs
proc output_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins [$iterm getName /]] slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc swap_masters {swaps} {
  foreach {inst master} $swaps {
    replace_cell [$inst getName] $master
  }
}

proc slew_cap_violations {} {
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
  regexp -all {VIOLATED} $report
}

# A batch is kept while the worst setup and hold slack stay at or above the floors and no slew or load limit is
# newly broken; a failing batch is split in two and each half tried again.
proc try_batch {batch setup_floor hold_floor violations} {
  set forward {}
  set back {}
  foreach {inst twin} $batch {
    lappend forward $inst $twin
    lappend back $inst [[$inst getMaster] getName]
  }
  swap_masters $forward
  if {[worst_slack -max] >= $setup_floor && [worst_slack -min] >= $hold_floor
      && [slew_cap_violations] <= $violations} {
    return [expr {[llength $batch] / 2}]
  }
  swap_masters $back
  set count [expr {[llength $batch] / 2}]
  if {$count <= 1} { return 0 }
  set half [expr {($count / 2) * 2}]
  set kept [try_batch [lrange $batch 0 [expr {$half - 1}]] $setup_floor $hold_floor $violations]
  incr kept [try_batch [lrange $batch $half end] $setup_floor $hold_floor $violations]
  return $kept
}

# recover_leakage GUARD SETUP_FLOOR BATCH: swap SLVT cells with at least GUARD of setup slack (ps), most slack
# first, keeping the worst setup slack at or above the floor, or where it was if lower, and hold where it was.
# Cells under dont_touch, the spares among them, are left as they are.
proc recover_leakage {guard setup_floor batch_size} {
  set setup_floor [expr {min([worst_slack -max], $setup_floor)}]
  set hold_floor [worst_slack -min]
  set violations [slew_cap_violations]
  set candidates {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} continue
    set twin [lvt_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    incr total
    if {[on_clock_path $inst]} continue
    set slack [output_slack $inst]
    if {$slack >= $guard} { lappend candidates [list $slack $inst $twin] }
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  puts [format "leakage: %d SLVT cells, %d with %.0f ps of setup slack or more off the clock paths" \
    $total [llength $candidates] $guard]
  set kept 0
  for {set start 0} {$start < [llength $candidates]} {incr start $batch_size} {
    set batch {}
    foreach candidate [lrange $candidates $start [expr {$start + $batch_size - 1}]] {
      lappend batch [lindex $candidate 1] [lindex $candidate 2]
    }
    incr kept [try_batch $batch $setup_floor $hold_floor $violations]
  }
  puts [format "leakage: %d cells swapped to LVT, %d SLVT cells left; worst setup %.1f ps, hold %.1f ps" \
    $kept [expr {$total - $kept}] [worst_slack -max] [worst_slack -min]]
  return $kept
}
