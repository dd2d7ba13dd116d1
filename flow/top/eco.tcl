# Top timing repair on extracted wires, with the touched nets routed again

set corners {slow fast}
source flow/top/setup.tcl
source flow/top/report.tcl
read_db $top_out/7_route.odb
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFF*_ASAP7_75t_SL}
read_spef $top_out/7_route.spef
set ::clock_tree_built 1
read_sdc constraints/edgecheck.func.sdc
set_propagated_clock [all_clocks]

# Slew on extracted wires
# repair_design here would also buffer every net into or over a tile against crosstalk, which no limit asks for, so
# each net over the slew limit is mended on its own. First its driver is swapped for a stronger cell of the same
# function, up to four times its drive; a scan flop may so become SDFHx4, which the dont_use list keeps from the
# general repairs only. A net that is still over the limit then gets a BUFx4 halfway between its driver and the
# load. The nets are short single loads in the crowded spine between the tree banks and the crossbar. The fix aims
# at 300 ps, 20 ps under the cells' limit of 320 ps, since sign-off's extraction reads slews a few ps apart from
# the router's.
set slew_limit_ps 320
set slew_target_ps 300
proc drive_of {master} {
  if {![regexp {x([0-9]+)(p([0-9]+))?f?_ASAP7} $master -> whole - fraction]} { return 0 }
  expr {$whole + ($fraction eq "" ? 0 : "0.$fraction")}
}

proc stronger_cell {master} {
  if {![regexp {^(.+x)[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $master -> stem suffix]} { return "" }
  set drive [drive_of $master]
  set best ""
  set best_drive $drive
  foreach cell [get_lib_cells -quiet */${stem}*${suffix}] {
    set name [get_name $cell]
    if {![regexp "^[string map {+ \\+} $stem]\[0-9p\]+f?$suffix\$" $name]} continue
    set candidate [drive_of $name]
    if {$candidate > $best_drive && $candidate <= 4 * $drive} {
      set best $name
      set best_drive $candidate
    }
  }
  return $best
}

# Load pins over the slew limit, from the checker's own list
proc slew_violators {} {
  with_output_to_variable report { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} { lappend pins $name }
  }
  return $pins
}

proc net_driver {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_macro] || [get_property $cell is_hierarchical]} { return "" }
    return $cell
  }
  return ""
}

proc instance_centre {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}] $dbu
}

set_max_transition $slew_target_ps [current_design]
set violators [slew_violators]
set drivers {}
foreach pin $violators {
  set cell [net_driver $pin]
  if {$cell ne ""} { dict set drivers [get_full_name $cell] $cell }
}
set resized 0
dict for {name cell} $drivers {
  set master [get_property $cell ref_name]
  set stronger [stronger_cell $master]
  if {$stronger ne "" && [replace_cell $cell $stronger]} {
    puts "eco: $name $master made $stronger"
    incr resized
  }
}
puts "eco: [llength $violators] pins over $slew_target_ps ps, [dict size $drivers] drivers, $resized made stronger"

set buffered 0
foreach pin [slew_violators] {
  set cell [net_driver $pin]
  if {$cell eq ""} continue
  lassign [instance_centre [get_full_name $cell]] dx dy dbu
  lassign [instance_centre [get_full_name [get_cells -of_objects [get_pins $pin]]]] lx ly
  set x [expr {($dx + $lx) / 4.0 / $dbu}]
  set y [expr {($dy + $ly) / 4.0 / $dbu}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pin] -location [list $x $y] \
    -buffer_name eco_slew -net_name eco_slew
  puts "eco: $pin buffered at [format {%.2f %.2f} $x $y]"
  incr buffered
}
puts "eco: $buffered pins still over $slew_target_ps ps given a buffer"
set left [llength [slew_violators]]
puts "eco: $left pins over $slew_target_ps ps before routing"
set_max_transition $slew_limit_ps [current_design]

# Output hold for flat timing
# The constraints count each port's budget from the register nearest the mean clock arrival. Timed flat, that mean
# takes in the tiles' registers too, and at FF it lay 48.9 ps after the mean over the top's own registers (record
# Release 1.0 sign-off): the verdict_data outputs, with +23.5 ps here, missed hold by 5.7 ps flat. Hold repair
# therefore takes every core_clk output with a minimum delay 45 ps under its budget, which with the margin of 5 ps
# covers that offset, and the budget is set back before the stage is reported.
set core_reference [at_mean_arrival core_clk]
set core_outputs [get_ports {edge_ready verdict_valid verdict_data[*] load_ready}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set flat_output_offset_ps 45

# Setup is mended by sizing alone, to 15 ps in hand. Allowed to buffer, the repair met a miss of -12.6 ps with a
# single resize and then went on to keep slack in hand, put in 5,951 buffers, ripped up 3,687 routed nets and left
# 6,384 router violations.
global_route -start_incremental

# Strong clock buffers off the SRAMs' sides
# The rails end at an SRAM's side, and a BUFx16f and a BUFx24 that the tree builder put one above the other against
# a tree bank drew VSS down by 2.03% at the virus, against the top's 1.76%. A clock buffer of 16x or more that
# stands within 2 um of an SRAM's side moves 3 um away from it, and its nets are routed again with the rest.
set block [ord::get_db_block]
set srams [lmap inst [$block getInsts] { expr {[string match fakeram* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set touch [ord::microns_to_dbu 2.0]
set step [ord::microns_to_dbu 3.0]
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![regexp {x(16|24)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach sram $srams {
    set side [$sram getBBox]
    if {[$box yMax] <= [$side yMin] || [$box yMin] >= [$side yMax]} continue
    if {abs([$box xMin] - [$side xMax]) < $touch} {
      $inst setLocation [expr {[$box xMin] + $step}] [$box yMin]
    } elseif {abs([$side xMin] - [$box xMax]) < $touch} {
      $inst setLocation [expr {[$box xMin] - $step}] [$box yMin]
    } else {
      continue
    }
    puts "eco: [$inst getName] moved 3 um off [$sram getName]"
    break
  }
}

# Port buffers
# Sign-off wants a buffer between every port and its logic, and setup repair at an earlier stage can take a port's
# buffer out (verdict_ready lost its own in placement). An input whose net reaches logic gets a BUFx2 beside its pin
# again, and its nets are routed with the rest. An output without its buffer stops the stage.
set core [$block getCoreArea]
set restored 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  set logic [lmap iterm $iterms { expr {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm} }]
  if {![llength $logic]} continue
  if {[$bterm getIoType] ne "INPUT"} { error "eco: output [$bterm getName] meets logic with no buffer" }
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 1000)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000)}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name port_buffer -net_name port_buffer
  puts "eco: [$bterm getName] given its port buffer again"
  incr restored
}
puts "eco: $restored input ports given their buffers again"

repair_timing -setup -setup_margin 15 -skip_buffering
set_output_delay {*}$core_reference -min [expr {-$flat_output_offset_ps}] $core_outputs
repair_timing -hold -hold_margin 5 {*}$::env(HOLD_TOOL_ARGS)
set_output_delay {*}$core_reference -min 0 $core_outputs
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $top_out/reports/8_eco.drc -verbose 0

# Extraction drops the router's patches, so the stage is saved ahead of it.
write_db $top_out/8_eco.odb
write_def $top_out/8_eco.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top_out/8_eco.spef
read_spef $top_out/8_eco.spef
report_top_stage 8_eco
