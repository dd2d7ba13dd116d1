# Helpers shared by the timing sessions of the levels and of the flat engine

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc must_exist {path what} {
  if {![file readable $path] || [file size $path] == 0} { fail "$what $path cannot be read" }
}

# Liberty
# The kit's clock gates carry a condition on CLK to GCLK that OpenSTA reads as closed once scan enable is tied
# high, which leaves every gated register unclocked in shift. We read copies without that condition.
proc read_corner_libs {libs copies} {
  if {![llength $libs]} { fail "no Liberty file is named for the corner" }
  file mkdir $copies
  foreach lib $libs {
    must_exist $lib Liberty
    if {[string match *_SEQ_* [file tail $lib]]} {
      set channel [open $lib]
      set text [read $channel]
      close $channel
      set gates [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
      # Sessions side by side share the copies, so each writes its own and renames it into place, which leaves a
      # copy that another session is reading whole.
      set lib $copies/[file tail $lib]
      set channel [open $lib.[pid] w]
      puts -nonewline $channel $text
      close $channel
      file rename -force $lib.[pid] $lib
      puts "liberty: $gates clock gate conditions dropped in [file tail $lib]"
    }
    read_liberty $lib
  }
}

# Fillers, decaps and taps have no Liberty view and no pins, and link as empty boxes. Any other cell
# without a view would leave its paths untimed.
proc check_linked {} {
  set unlinked {}
  set physical 0
  foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] ne "NULL"} continue
    set pins [$instance pin_iterator]
    if {[$pins has_next]} {
      lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
    } else {
      incr physical
    }
    $pins finish
  }
  if {[llength $unlinked]} { fail "[llength $unlinked] cells have no Liberty view: [lrange $unlinked 0 4]" }
  set leaves [llength [sta::network_leaf_instances]]
  puts "linked: [expr {$leaves - $physical}] timed cells, $physical physical-only cells"
}

proc spef_design {path} {
  set channel [open $path]
  set design ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} break
  }
  close $channel
  return $design
}

# Interfaces by port name, for the worst path of each
set top_interfaces {
  edge {edge_valid edge_data[*] edge_ready}
  verdict {verdict_valid verdict_data[*] verdict_ready}
  APB {apb_*}
  load {load_valid load_addr[*] load_data[*] load_ready}
  scan {scan_in[*] scan_out[*]}
}
set tile_interfaces {
  task {task_*}
  result {result_*}
  "node request" {node_req_*}
  "node response" {node_rsp_*}
  cfg {cfg_*}
  scan {scan_in[*] scan_out[*]}
}
