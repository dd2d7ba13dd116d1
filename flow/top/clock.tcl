# Top clock: repeated core_clk trunk from the corner to the spine's centre, one register tree for the spine and the
# tile pins, then timing repair

set corners {slow fast}
source flow/top/setup.tcl
read_db $top_out/4_place.odb
read_sdc constraints/edgecheck.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7
# The platform's clock wire estimate is 51 ohm/um; M5, where the trees run, has 19.
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFF*_ASAP7_75t_SL}

set block [ord::get_db_block]
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu {value} { ord::microns_to_dbu $value }

# The clock pins that a net drives
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
  }
  return $loads
}

proc pin_names {iterms} {
  lmap iterm $iterms { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }
}

# Spine geometry
set spine_bottom [[[$block findInst u_tile_0] getBBox] yMax]
set spine_top [[[$block findInst u_tile_4] getBBox] yMin]
set spine_centre [um [expr {($spine_bottom + $spine_top) / 2}]]
set macros [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {![string match fakeram_256x* [[$inst getMaster] getName]]} continue
  list [[$inst getBBox] xMin] [[$inst getBBox] xMax] $inst
}]]

# Logic columns of the macro row as {west east} in um, west to east
set columns {}
set west [[$block getCoreArea] xMin]
foreach macro [concat $macros [list [list [[$block getCoreArea] xMax] 0 {}]]] {
  lassign $macro east next_west
  if {$east - $west > [dbu 3.0]} { lappend columns [list [um $west] [um $east]] }
  set west $next_west
}

# The x nearest to a wanted one where a buffer fits on the spine's centre line
proc column_x {wanted} {
  set best ""
  foreach column $::columns {
    lassign $column west east
    set x [expr {max($west + 1.5, min($east - 1.5, $wanted))}]
    if {$best eq "" || abs($x - $wanted) < abs($best - $wanted)} { set best $x }
  }
  return $best
}

# SRAM clocks off the tree
# The tree builder would give the SRAMs a macro tree of their own, which arrives far from the registers', so they
# leave the clock until the register tree stands and then hang on it.
set sram_clocks {}
foreach entry $macros {
  set pin [[lindex $entry 2] findITerm clk]
  lappend sram_clocks $pin
  $pin disconnect
}

# Clock gates beside their registers
# Placement puts a gate next to the logic of its enable, up to 200 um from the registers that it clocks, and the
# tree behind such a gate then sets the depth of the whole register tree. Each gate moves to the median of its
# registers, and the enable path pays for it in timing repair.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  lappend gated_nets [$gated getName]
  set xs {}
  set ys {}
  foreach iterm [net_loads $gated] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set middle [expr {[llength $xs] / 2}]
  $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
  $inst setPlacementStatus PLACED
}

# Trunk
# From the corner entry the trunk runs north along the west edge to the spine's centre line, then east along it to
# the root, which stands midway between the outer tile pins. It takes a buffer about every 90 um, in a logic column
# on the way east. A 45 um stage took 22 to 25 ps at SS, nearly all of it in the buffer, and a 90 um stage takes
# about 30 ps, so the root comes some 50 ps sooner. Spans of 160 um and more let the wire set the time.
set trunk_cell BUFx12f_ASAP7_75t_L
set trunk_span 90.0
set tile_x [lmap t {0 1 2 3} { um [lindex [[[$block findInst u_tile_$t] findITerm core_clk] getAvgXY] 1] }]
set root_x [column_x [expr {([lindex $tile_x 0] + [lindex $tile_x 3]) / 2}]]
set west_x [expr {[um [[$block getCoreArea] xMin]] + 1.0}]
set south_y [expr {[um [[$block getCoreArea] yMin]] + 1.0}]
set steps [expr {int(ceil(($spine_centre - $south_y) / $trunk_span))}]
set points {}
for {set step 0} {$step <= $steps} {incr step} {
  lappend points [list $west_x [expr {$south_y + $step * ($spine_centre - $south_y) / $steps}]]
}
set last_x $west_x
foreach column $columns {
  lassign $column west east
  set x [expr {($west + $east) / 2}]
  if {$x >= $root_x - 20.0} break
  if {$x - $last_x < 0.8 * $trunk_span} continue
  lappend points [list $x $spine_centre]
  set last_x $x
}
set net [[[$block findBTerm core_clk] getNet] getName]
set stage 0
foreach point $points {
  set buffer [insert_buffer -buffer_cell $trunk_cell -net $net -location $point \
    -buffer_name clock_trunk_$stage -net_name clock_trunk_$stage]
  set net [[[$buffer findITerm Y] getNet] getName]
  incr stage
}
set root [insert_buffer -buffer_cell $trunk_cell -net $net -location [list $root_x $spine_centre] \
  -buffer_name clock_root -net_name clock_root]
set root_net [[$root findITerm Y] getNet]

# Register root
# Every sink of the root, tile clock pins included, goes under one buffer. The builder takes each tile pin as a sink
# with the tile's own latency from its timing view, so that the tiles' flops, not their pins, balance with the
# spine's registers at every corner, and the link registers into the tiles need no hold buffers for skew.
set loads [net_loads $root_net]
set spine_root [insert_buffer -buffer_cell $trunk_cell -load_pins [pin_names $loads] \
  -location [list [expr {$root_x + 1.0}] [expr {$spine_centre - 2.0}]] -buffer_name clock_spine -net_name clock_spine]
set spine_net [[$spine_root findITerm Y] getNet]

foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} { $inst setPlacementStatus PLACED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# Registers that hang straight on the register root, for the SRAMs to join later
set free_registers {}
foreach iterm [net_loads $spine_net] {
  if {[string match {[SD]*F*_ASAP7_75t_*} [[[$iterm getInst] getMaster] getName]]} { lappend free_registers [$iterm getInst] }
}

# Register trees
# Gated nets are built first. The spine's tree then counts the time behind each gate, which balances the gated
# registers against the free ones.
set tree_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The builder sized most leaves up to SLVT while the trunk and the rest stayed LVT, so the balance made at SS did not
# hold at FF. SLVT is barred while the trees are built, so every branch scales alike.
set clock_barred_cells {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
set_dont_use $clock_barred_cells
clock_tree_synthesis -clk_nets $gated_nets -buf_list $tree_cells -root_buf BUFx8_ASAP7_75t_L {*}$::env(TOP_CTS_TOOL_ARGS)
clock_tree_synthesis -clk_nets [list [$spine_net getName] [[[$block findBTerm pclk] getNet] getName]] \
  -buf_list $tree_cells -root_buf BUFx12f_ASAP7_75t_L {*}$::env(TOP_CTS_TOOL_ARGS)
unset_dont_use $clock_barred_cells

# SRAM clocks onto the register tree
# Each SRAM takes a leaf buffer of its own beside its clock pin, fed from the net above the leaf of the free
# register nearest that pin, so it arrives with the registers about it. Hung on that leaf itself, the two SRAMs of
# a pair (25 fF each) loaded one leaf that had been sized for a dozen flops, and its flops saw 82 ps of clock slew
# at TT.
set sram_index 0
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set nearest 0
  foreach register $free_registers {
    lassign [[$register findITerm CLK] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best [[$register findITerm CLK] getNet]
      set nearest $distance
    }
  }
  set leaf_driver ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
  }
  if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
    error "clock: the leaf [$best getName] nearest [[$pin getInst] getName] has no buffer driving it"
  }
  $pin connect [[$leaf_driver findITerm A] getNet]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [pin_names [list $pin]] -location [list [um $x] [um $y]] \
    -buffer_name clock_sram_$sram_index -net_name clock_sram_$sram_index
  incr sram_index
}

# Timing behind the tree
# Port budgets follow the tree's mean arrival, so the constraints are read again now that it stands.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/edgecheck.func.sdc
estimate_parasitics -placement
# The moved clock gates drag their enable nets along, so slew and load are mended here, on placement wires, before
# routing.
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5 {*}$::env(HOLD_TOOL_ARGS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $top_out/5_cts.odb
write_def $top_out/5_cts.def

# Reports
file mkdir $top_out/reports
set report $top_out/reports/5_cts.txt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_min_period >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
