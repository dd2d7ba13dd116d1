# Stage report of the top: area, slack at each corner, design rules and the worst paths

proc report_top_stage {name} {
  set report $::top_out/reports/$name.txt
  file mkdir [file dirname $report]
  report_design_area > $report
  report_worst_slack -max -digits 1 >> $report
  report_tns -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_tns -min -digits 1 >> $report
  foreach corner {slow fast} {
    foreach side {max min} {
      report_checks -corner $corner -path_delay $side -format end -group_path_count 1 >> $report
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout >> $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
  report_node_buses $report
}

# Node buses at SS: the tiles' node pins to the spine's link registers, and the link registers to and from the
# crossbar's own registers. The link registers are found from the pins, so the names of the spine's logic don't
# matter.
proc report_node_buses {report} {
  set requests [get_pins u_tile_*/node_req_*]
  set responses [get_pins u_tile_*/node_rsp_*]
  if {![llength $requests] || ![llength $responses]} { error "report: no tile node pins found" }
  set request_links {}
  foreach cell [get_fanout -from $requests -endpoints_only -only_cells] {
    if {[get_property $cell ref_name] ne "edgecheck_tile"} { lappend request_links $cell }
  }
  # Beyond the request link registers only data and enable pins count, not the scan path to the next SI, a lockup
  # latch or a port.
  set crossbar_ends {}
  foreach pin [get_fanout -from [get_pins -of_objects $request_links -filter "direction == output"] -endpoints_only] {
    if {[get_property $pin is_port] || [string match scan_lockup_* [get_full_name $pin]]} continue
    if {[get_property $pin lib_pin_name] ni {SI SE}} { lappend crossbar_ends $pin }
  }
  # The response link registers are timed at their D pins alone, because the scan path into SI is shorter.
  set response_links {}
  foreach cell [get_fanin -to $responses -startpoints_only -only_cells] {
    if {[get_property $cell ref_name] eq "edgecheck_tile"} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "D"} { lappend response_links $pin }
    }
  }
  set channel [open $report a]
  puts $channel "node buses, worst setup slack at SS (ps)"
  foreach {label selection} [list \
    "request pins to link registers" [list -through $requests] \
    "request link registers to the crossbar" [list -from $request_links -to $crossbar_ends] \
    "crossbar to response link registers" [list -to $response_links] \
    "response link registers to pins" [list -through $responses]] {
    set path [find_timing_paths -corner slow -path_delay max {*}$selection]
    if {![llength $path]} { error "report: no path for $label" }
    puts $channel [format "  %-40s %8.1f  %s" $label [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  close $channel
}
