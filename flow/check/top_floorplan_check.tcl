# Floorplan and spare-cell targets of the placed or final top, read from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(TOP_OUT)/4_place.def"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(TOP_TILE_LEF)
read_def $def_file

set block [ord::get_db_block]
set failures 0
set checks 0
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc verdict {name problems} {
  incr ::checks
  if {[llength $problems]} {
    incr ::failures
    puts "FAIL $name: [join [lrange $problems 0 9] {; }][expr {[llength $problems] > 10 ? " (and [expr {[llength $problems] - 10}] more)" : ""}]"
  } else {
    puts "PASS $name"
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# Tiles: rows, orientation, grid and channels
set problems {}
set tiles {}
for {set t 0} {$t < 8} {incr t} {
  set inst [$block findInst u_tile_$t]
  if {$inst eq "NULL"} {
    lappend problems "u_tile_$t is missing"
    continue
  }
  dict set tiles $t $inst
  set wanted [expr {$t < 4 ? "MX" : "R0"}]
  if {[$inst getOrient] ne $wanted} { lappend problems "u_tile_$t is [$inst getOrient], not $wanted" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "u_tile_$t is not fixed" }
  set box [$inst getBBox]
  set along [expr {([$box xMin] - [$core xMin]) / ($site_width * [$block getDbUnitsPerMicron])}]
  set up [expr {([$box yMin] - [$core yMin]) / ($row_height * [$block getDbUnitsPerMicron])}]
  if {abs($along - round($along)) > 1e-6 || abs($up - round($up)) > 1e-6} {
    lappend problems "u_tile_$t at ([um [$box xMin]], [um [$box yMin]]) is off the placement grid"
  }
}
set widest 0.0
foreach row {{0 1 2 3} {4 5 6 7}} {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    if {![dict exists $tiles $west] || ![dict exists $tiles $east]} continue
    set west_box [[dict get $tiles $west] getBBox]
    set east_box [[dict get $tiles $east] getBBox]
    set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    set widest [expr {max($widest, $gap)}]
    if {$gap < 0 || $gap > 10.0} { lappend problems "channel between u_tile_$west and u_tile_$east is [format %.3f $gap] um" }
    if {[$east_box yMin] != [$west_box yMin]} { lappend problems "u_tile_$west and u_tile_$east are not in one row" }
  }
}
if {[dict exists $tiles 0] && [dict exists $tiles 4]} {
  set spine [um [expr {[[[dict get $tiles 4] getBBox] yMin] - [[[dict get $tiles 0] getBBox] yMax]}]]
  if {$spine < 130.0 || $spine > 138.0} { lappend problems "the spine between the rows is [format %.3f $spine] um" }
}
verdict "tile rows, orientations and channels (widest [format %.3f $widest] um)" $problems

# Tile pins face the spine
set problems {}
dict for {t inst} $tiles {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set edge [expr {$t < 4 ? [$box yMax] : [$box yMin]}]
    if {abs($y - $edge) > [ord::microns_to_dbu 1.0]} {
      lappend problems "u_tile_$t/[[$iterm getMTerm] getName] is [format %.2f [um [expr {abs($y - $edge)}]]] um from the spine edge"
    }
  }
}
verdict "tile pins on the spine-facing edge" $problems

# Macros: orientation, one row in the spine, tree banks either side of the crossbar
set problems {}
set macros {}
foreach inst [$block getInsts] {
  if {![string match fakeram_256x* [[$inst getMaster] getName]]} continue
  lappend macros $inst
  if {[$inst getOrient] ni {R0 MY}} { lappend problems "[$inst getName] is [$inst getOrient]" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "[$inst getName] is not fixed" }
  if {[dict exists $tiles 0] && [dict exists $tiles 4]} {
    set box [$inst getBBox]
    if {[$box yMin] < [[[dict get $tiles 0] getBBox] yMax] || [$box yMax] > [[[dict get $tiles 4] getBBox] yMin]} {
      lappend problems "[$inst getName] is not inside the spine"
    }
  }
}
if {[llength $macros] != 14} { lappend problems "[llength $macros] macros, not 14" }
set banks [lsort -dictionary [lmap inst $macros { expr {[string match u_tree* [$inst getName]] ? [$inst getName] : [continue]} }]]
set bank_x [lmap name $banks { [[$block findInst $name] getBBox] xMin }]
# The crossbar column is the widest gap between tree banks: banks 0 to 2 stand west of it and 3 to 7 east.
if {[llength $banks] == 8} {
  set order [lsort -integer -indices $bank_x]
  if {$order ne {0 1 2 3 4 5 6 7}} { lappend problems "tree banks do not stand in order from west to east" }
  set widest_gap 0
  for {set bank 0} {$bank < 7} {incr bank} {
    set gap [expr {[lindex $bank_x [expr {$bank + 1}]] - [[[$block findInst [lindex $banks $bank]] getBBox] xMax]}]
    if {$gap > $widest_gap} {
      set widest_gap $gap
      set west_banks [expr {$bank + 1}]
    }
  }
  if {$west_banks != 3} { lappend problems "the crossbar column has $west_banks tree banks west of it, not 3" }
  set crossbar_west [[[$block findInst [lindex $banks [expr {$west_banks - 1}]]] getBBox] xMax]
  set crossbar_east [[[$block findInst [lindex $banks $west_banks]] getBBox] xMin]
}
verdict "macro orientations and row" $problems

# Crossbar near the middle
set problems {}
set longest 0.0
if {[info exists crossbar_west]} {
  set crossbar_x [expr {($crossbar_west + $crossbar_east) / 2.0}]
  dict for {t inst} $tiles {
    set xs {}
    set edge_y 0
    foreach iterm [$inst getITerms] {
      if {![string match node_* [[$iterm getMTerm] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {$found} { lappend xs $x; set edge_y $y }
    }
    if {![llength $xs]} continue
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set spine_y [expr {([[[dict get $tiles 0] getBBox] yMax] + [[[dict get $tiles 4] getBBox] yMin]) / 2.0}]
    set run [um [expr {abs($centre_x - $crossbar_x) + abs($edge_y - $spine_y)}]]
    set longest [expr {max($longest, $run)}]
    if {$run > 270.0} { lappend problems "u_tile_$t node pins run [format %.1f $run] um to the crossbar" }
  }
} else {
  lappend problems "no crossbar column found"
}
verdict "node bus to the crossbar column (longest [format %.1f $longest] um)" $problems

# Top pins by side
set problems {}
set west_ports {edge_* verdict_* apb_* pclk presetn core_rst_n test_mode scan_*}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set side ""
  if {[$box xMin] <= [$die xMin]} { set side west }
  if {[$box xMax] >= [$die xMax]} { set side east }
  if {[$box yMin] <= [$die yMin]} { set side south }
  if {[$box yMax] >= [$die yMax]} { set side north }
  set wanted ""
  if {[string match load_* $name]} { set wanted north }
  if {$name eq "core_clk"} { set wanted west }
  foreach pattern $west_ports { if {[string match $pattern $name]} { set wanted west } }
  if {$wanted eq ""} {
    lappend problems "$name has no side in the plan"
  } elseif {$side ne $wanted} {
    lappend problems "$name is on the [expr {$side eq "" ? "inside" : $side}], not the $wanted"
  }
  if {$name eq "core_clk" && [$box yMin] - [$die yMin] > [ord::microns_to_dbu 10.0]} {
    lappend problems "core_clk is [um [expr {[$box yMin] - [$die yMin]}]] um from the southwest corner"
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getName] in {M8 M9}} { lappend problems "$name has a pin on [[$shape getTechLayer] getName]" }
    }
  }
}
verdict "top pins by side" $problems

# M8 and M9 carry power only
# Signal and clock wires stay below M8 by the router's layer settings, which sign-off's routing check holds on the
# final layout. Here no net but the supplies may have special wiring there.
set problems {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} { lappend problems "[$net getName] has special wiring on M8 or M9" }
    }
  }
}
verdict "M8 and M9 free of signal special wiring" $problems

# Utilisation
set cell_area 0.0
set macro_area 0.0
set tile_area 0.0
set spine_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "edgecheck_tile"} {
    set tile_area [expr {$tile_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $tiles 0] && [dict exists $tiles 4]} {
      lassign [$inst getLocation] x y
      if {$y >= [[[dict get $tiles 0] getBBox] yMax] && $y < [[[dict get $tiles 4] getBBox] yMin]} {
        set spine_cell_area [expr {$spine_cell_area + $area}]
      }
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $macro_area - $tile_area}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
if {[dict exists $tiles 0] && [dict exists $tiles 4]} {
  set spine_area [expr {[um [$core dx]] * $spine}]
  set spine_macro_area $macro_area
  puts [format "spine %.3f x %.3f um, standard cells %.0f um2 in %.0f um2 free of macros: %.1f%%" \
    [um [$core dx]] $spine $spine_cell_area [expr {$spine_area - $spine_macro_area}] \
    [expr {100.0 * $spine_cell_area / ($spine_area - $spine_macro_area)}]]
}
puts [format "cells %.0f um2, macros %.0f um2, tiles %.0f um2; cells fill %.1f%% of the core outside tiles and macros, all of it %.1f%%" \
  $cell_area $macro_area $tile_area [expr {100.0 * $cell_area / $free_area}] \
  [expr {100.0 * ($cell_area + $macro_area + $tile_area) / $core_area}]]

# Spare cells
# Every group of the floorplan's record where it was put, FIXED, of its mix and tied off, and every row site of the
# spine, channels and strips within the distance bound of a group.
source [file join [file dirname [info script]] .. lib spares.tcl]
set spares [spare_problems $block $::env(TOP_OUT)/reports/spares.txt]
lassign [dict get $spares summary] groups spare_area spare_share distance far_x far_y
foreach {key name} {
    groups "spare groups present"
    placed "spare groups FIXED where the floorplan put them"
    mix "spare groups of their mix"
    ties "spare inputs on their group's tie nets, outputs open"
    area "spare area at most 2% of the cell area"
    coverage "every row site within the spare distance"
} {
    verdict $name [dict get $spares $key]
}
puts [format "spares: %d groups, %.1f um2 (%.2f%%), farthest site %.1f um from a group at (%.1f, %.1f), bound %.1f um" \
    $groups $spare_area $spare_share $distance $far_x $far_y $spare_distance]

puts "top_floorplan_check: $checks checks, $failures failed ($def_file)"
if {$failures} { exit 1 }
