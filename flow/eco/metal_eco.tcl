# Metal-only ECO: a gate-level change mapped onto free spare cells by rewiring, with the touched nets routed again

set out $::env(ECO_OUT)
file mkdir $out

proc fail {message} {
  puts "metal_eco: FAIL $message"
  exit 1
}

# Corners and the routed level
define_corners slow fast
foreach lib $::env(ECO_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set platform $::env(PLATFORM_DIR)
source [file join $platform setRC.tcl]

# Change file
# gate NAME FUNCTION PIN=NET ... [out=NET] [clock=PORT]
#                                            a new gate whose inputs read the named nets; a flop names its clock
#                                            port, or its clock pin's net
# load NAME INST/PIN ...                     pins that leave their net for the output of gate NAME
# insert NAME FUNCTION INST/PIN              a one-input gate between a pin and the net it reads now
# insert NAME FUNCTION PORT                  the same in front of an output port
proc read_change {path} {
  if {![file readable $path]} { fail "cannot read the change file $path" }
  set channel [open $path]
  set gates [dict create]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {![llength $words]} continue
    set where "$path line $number"
    lassign $words keyword name
    switch -- $keyword {
      gate {
        if {[llength $words] < 3} { fail "$where: gate NAME FUNCTION PIN=NET ..." }
        if {[dict exists $gates $name]} { fail "$where: gate $name is given twice" }
        set inputs {}
        set output eco_$name
        set clock_port ""
        foreach word [lrange $words 3 end] {
          if {![regexp {^([^=]+)=(.+)$} $word -> pin net]} { fail "$where: $word is not PIN=NET" }
          switch -- $pin {
            out { set output $net }
            clock { set clock_port $net }
            default { lappend inputs $pin $net }
          }
        }
        dict set gates $name [dict create function [lindex $words 2] inputs $inputs output $output loads {} \
          clock_port $clock_port line $where]
      }
      load {
        if {![dict exists $gates $name]} { fail "$where: load for gate $name, which no earlier line makes" }
        if {[llength $words] < 3} { fail "$where: load NAME INST/PIN ..." }
        dict with gates $name { lappend loads {*}[lrange $words 2 end] }
      }
      insert {
        if {[llength $words] != 4} { fail "$where: insert NAME FUNCTION INST/PIN or PORT" }
        if {[dict exists $gates $name]} { fail "$where: gate $name is given twice" }
        lassign [lrange $words 2 3] function target
        if {[string first / $target] < 0} {
          dict set gates $name [dict create function $function inputs [list A eco_$name] output "" loads {} \
            port $target clock_port "" line $where]
        } else {
          dict set gates $name [dict create function $function inputs [list A @$target] output eco_$name \
            loads [list $target] clock_port "" line $where]
        }
      }
      default {
        fail "$where: unknown keyword $keyword"
      }
    }
  }
  close $channel
  if {![dict size $gates]} { fail "$path holds no change" }
  return $gates
}

proc find_iterm {block target where} {
  set slash [string last / $target]
  if {$slash < 1} { fail "$where: $target is not INST/PIN" }
  set inst_name [string range $target 0 [expr {$slash - 1}]]
  set pin [string range $target [expr {$slash + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { fail "$where: no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "$where: instance $inst_name ([[$inst getMaster] getName]) has no pin $pin" }
  return $iterm
}

proc function_of {master_name} {
  if {[regexp {^([A-Z0-9]+)x} $master_name -> function]} { return $function }
  return ""
}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $direction} { lappend iterms $iterm }
  }
  return $iterms
}

proc is_tie_net {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# A spare is free while every data input sits on a tie net and no output drives anything. A flop's clock pin
# doesn't count, since the stage moves it to the nearest leaf in any case.
proc is_free_spare {inst} {
  foreach iterm [signal_iterms $inst INPUT] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    if {![is_tie_net [$iterm getNet]]} { return 0 }
  }
  foreach iterm [signal_iterms $inst OUTPUT] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { return 0 }
  }
  return 1
}

proc driver_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend points [[$iterm getInst] getLocation] }
  }
  return $points
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc distance {point x y} {
  expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}
}

# Clock leaves
# A leaf is a net from a buffer or inverter of the tree to register clock pins. Leaves behind a clock gate only
# tick while the gate is open, so a spare flop takes the nearest free-running leaf, and a gated one only where the
# level has no other.
proc is_tree_cell {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc is_gated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return 0 }
    if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
    if {![is_tree_cell $driver]} { return 0 }
    set inputs [signal_iterms $driver INPUT]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} { return 0 }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# The clock port at the root of a leaf, through the tree's buffers and inverters and the clock gates
proc leaf_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_tree_cell $driver]} {
      set inputs [signal_iterms $driver INPUT]
      if {[llength $inputs] != 1} { return "" }
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc clock_leaves {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![is_tree_cell $driver]} continue
      dict set leaves [$net getName] [list [is_gated $net] [leaf_root $net]]
    }
  }
  return $leaves
}

proc nearest_leaf {block leaves point port} {
  foreach wanted {0 1} {
    set best ""
    set best_distance 0
    dict for {name leaf} $leaves {
      lassign $leaf gated root
      if {$gated != $wanted || $root ne $port} continue
      set net [$block findNet $name]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set d [distance [[$iterm getInst] getLocation] {*}$point]
        if {$best eq "" || $d < $best_distance} {
          set best $name
          set best_distance $d
        }
      }
    }
    if {$best ne ""} { return [list $best $wanted] }
  }
  return ""
}

# Check the change against the level
set gates [read_change $::env(ECO_CHANGE)]
# In front of a port, the gate drives the port's own net, and the pins that were on it move to eco_NAME.
set new_nets {}
set ports {}
dict for {name gate} $gates {
  set where [dict get $gate line]
  if {[dict exists $gate port]} {
    set port [dict get $gate port]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { fail "$where: no port $port" }
    if {[$bterm getIoType] ne "OUTPUT"} { fail "$where: $port is not an output port" }
    if {[$bterm getNet] eq "NULL"} { fail "$where: port $port is not connected" }
    if {$port in $ports} { fail "$where: port $port is given twice" }
    lappend ports $port
    dict set gates $name output [[$bterm getNet] getName]
    set fresh eco_$name
  } else {
    set fresh [dict get $gate output]
  }
  if {[$block findNet $fresh] ne "NULL" || $fresh in $new_nets} { fail "$where: the net $fresh already exists" }
  lappend new_nets $fresh
}
set moved_pins {}
dict for {name gate} $gates {
  set where [dict get $gate line]
  set inputs {}
  foreach {pin net} [dict get $gate inputs] {
    if {[string index $net 0] eq "@"} {
      set net_object [[find_iterm $block [string range $net 1 end] $where] getNet]
      if {$net_object eq "NULL"} { fail "$where: [string range $net 1 end] is not connected" }
      set net [$net_object getName]
    } elseif {[$block findNet $net] eq "NULL" && $net ni $new_nets} {
      fail "$where: no net $net"
    }
    lappend inputs $pin $net
  }
  dict set gates $name inputs $inputs
  foreach target [dict get $gate loads] {
    set iterm [find_iterm $block $target $where]
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} { fail "$where: $target is not an input pin" }
    if {$target in $moved_pins} { fail "$where: $target is moved twice" }
    lappend moved_pins $target
  }
}

# Free spares by function
set spares [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  incr spare_count
  set function [function_of [[$inst getMaster] getName]]
  if {[string match TIE* $function] || ![is_free_spare $inst]} continue
  dict lappend spares $function $inst
}
puts "metal_eco: $spare_count spares, free by function:\
  [join [lmap f [lsort [dict keys $spares]] { format %s=%d $f [llength [dict get $spares $f]] }]]"

# Mapping
# Gates are mapped in the order of the file. A gate's place is the mean of its input nets' drivers and its loads;
# a gate that reads another new gate counts that gate's spare as its driver.
set mapping [open [file join $out mapping.txt] w]
set chosen [dict create]
set leaves ""
set clock_pin_name CLK
dict for {name gate} $gates {
  set where [dict get $gate line]
  set function [dict get $gate function]
  set points {}
  foreach {pin net} [dict get $gate inputs] {
    set source ""
    dict for {other other_gate} $chosen {
      if {[dict get $gates $other output] eq $net} { set source [[dict get $other_gate spare] getLocation] }
    }
    if {$source ne ""} {
      lappend points $source
    } elseif {[$block findNet $net] ne "NULL"} {
      lappend points {*}[driver_points [$block findNet $net]]
    }
  }
  foreach target [dict get $gate loads] {
    lappend points [[[find_iterm $block $target $where] getInst] getLocation]
  }
  if {[dict exists $gate port]} {
    lappend points {*}[driver_points [$block findNet [dict get $gate output]]]
  }
  if {![llength $points]} { fail "$where: gate $name has no placed pin to be near" }
  set x [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double([llength $points])}]

  set best ""
  set free [expr {[dict exists $spares $function] ? [dict get $spares $function] : {}}]
  foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $free] {
    set d [distance [$inst getLocation] $x $y]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} { fail "$where: no free spare of function $function is left for gate $name" }
  dict set spares $function [lsearch -all -inline -not -exact $free $best]

  # Every input of a logic gate must be named. A flop's scan pins stay on their tie net.
  set master [$best getMaster]
  set named [dict keys [dict get $gate inputs]]
  foreach pin $named {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL" || [$mterm getIoType] ne "INPUT"} {
      fail "$where: $function spare [$best getName] ([$master getName]) has no input $pin"
    }
  }
  set clock ""
  foreach iterm [signal_iterms $best INPUT] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in $named} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock_pin_name $pin
      # A flop takes a leaf of the clock that it names, since the nearest leaf may belong to the other clock.
      set port [dict get $gate clock_port]
      if {$port eq ""} { fail "$where: the flop of gate $name names neither its clock port (clock=PORT) nor $pin" }
      if {[$block findBTerm $port] eq "NULL"} { fail "$where: no clock port $port for gate $name" }
      if {$leaves eq ""} { set leaves [clock_leaves $block] }
      set leaf [nearest_leaf $block $leaves [$best getLocation] $port]
      if {$leaf eq ""} { fail "$where: no leaf of $port for the flop of gate $name" }
      lassign $leaf clock gated
      dict set gates $name inputs [concat [dict get $gates $name inputs] [list $pin $clock]]
      puts $mapping "clock $name [$best getName]/$pin $clock[expr {$gated ? { (gated)} : {}}]"
    } elseif {![$master isSequential]} {
      fail "$where: gate $name leaves input $pin of its $function unnamed"
    }
  }
  dict set chosen $name [dict create spare $best]
  lassign [$best getLocation] sx sy
  puts $mapping [format "gate %s %s %s at %.3f %.3f um, %.3f um from %.3f %.3f" $name $function [$best getName] \
    [um $sx] [um $sy] [um $best_distance] \
    [um $x] [um $y]]
}
close $mapping
set channel [open [file join $out mapping.txt]]
puts -nonewline [read $channel]
close $channel

# Placement before the edit, to be held against the result
proc placement_list {block} {
  lsort [lmap inst [$block getInsts] {
    list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
  }]
}
set placement_before [placement_list $block]

# Rewiring
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
global_route -start_incremental

# The spares' tie nets are dont_touch, which bars any change to their pins, so each net is freed for the edit and
# held again after it.
set touched {}
set held {}
proc free_net {net} {
  upvar held held
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held $net
  }
}

proc reconnect {iterm net} {
  upvar touched touched held held
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    free_net $old
    lappend touched [$old getName]
    $iterm disconnect
  }
  free_net $net
  $iterm connect $net
  lappend touched [$net getName]
}

dict for {name gate} $gates {
  if {[dict exists $gate port]} {
    set present [$block findNet [dict get $gate output]]
    set moved [odb::dbNet_create $block eco_$name]
    foreach iterm [$present getITerms] {
      reconnect $iterm $moved
    }
  } else {
    odb::dbNet_create $block [dict get $gate output]
  }
}
dict for {name gate} $gates {
  set spare [dict get $chosen $name spare]
  $spare setDoNotTouch 0
  foreach {pin net} [dict get $gate inputs] {
    reconnect [$spare findITerm $pin] [$block findNet $net]
  }
  set output [$block findNet [dict get $gate output]]
  foreach iterm [signal_iterms $spare OUTPUT] {
    reconnect $iterm $output
  }
  foreach target [dict get $gate loads] {
    reconnect [find_iterm $block $target [dict get $gate line]] $output
  }
  $spare setDoNotTouch 1
}

foreach net [lsort -unique $held] {
  $net setDoNotTouch 1
}

set touched [lsort -unique $touched]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "metal_eco: [llength $touched] touched nets: [join $touched { }]"

global_route -end_incremental
set drc_report [file join $out router.drc]
detailed_route -bottom_routing_layer [lindex [split $::env(ECO_SIGNAL_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(ECO_SIGNAL_LAYERS) -] 1] -output_drc $drc_report

# Checks of the result
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}
set unrouted {}
foreach name $touched {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
}
set channel [open [file join $out router.txt] w]
puts $channel "router violations $violations"
puts $channel "touched nets [llength $touched]"
puts $channel [string trimright "unrouted touched nets [llength $unrouted] $unrouted"]
close $channel
puts "metal_eco: router violations $violations, unrouted touched nets [llength $unrouted]"

if {[placement_list $block] ne $placement_before} { fail "a cell was added, removed or moved" }

# Results
# Extraction drops the router's patches, so the database is written ahead of it.
write_db [file join $out final.odb]
write_def [file join $out final.def]
write_verilog [file join $out final.v]
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $out final.spef]
read_spef [file join $out final.spef]

# Timing at both corners with the level's constraints
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set report [file join $out timing.txt]
set channel [open $report w]
foreach corner {slow fast} {
  foreach side {max min} {
    puts $channel [format "corner %s worst slack %s %.1f" $corner $side [worst_slack -$side -corner $corner]]
  }
}
close $channel
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
foreach corner {slow fast} {
  foreach side {max min} {
    report_checks -corner $corner -path_delay $side -digits 1 >> $report
  }
}

# Paths through each used spare, and into a spare flop
dict for {name gate} $gates {
  set spare [dict get $chosen $name spare]
  set selections {}
  foreach iterm [signal_iterms $spare OUTPUT] {
    lappend selections [list -through [get_pins [$iterm getName /]]]
  }
  if {[[$spare getMaster] isSequential]} {
    foreach {pin net} [dict get $gates $name inputs] {
      if {$pin ne $clock_pin_name} { lappend selections [list -to [get_pins [$spare getName]/$pin]] }
    }
  }
  foreach selection $selections {
    foreach corner {slow fast} {
      foreach side {max min} {
        report_checks -corner $corner -path_delay $side {*}$selection -digits 1 >> $report
      }
    }
  }
}
puts "metal_eco: timing in $report"

if {$violations || [llength $unrouted]} {
  fail "the router left $violations violations and [llength $unrouted] unrouted nets ($unrouted), see $drc_report"
}
