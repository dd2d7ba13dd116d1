# Spine scan chains, ordered by clock gate and then by location, ahead of each tile's own chains, and the pclk chain

source flow/top/scan_clock.tcl
source flow/lib/spares.tcl

# Chain 2t + k starts at scan_in[2t + k], runs through tile t's chain k and then through spine flops near tile t to
# scan_out[2t + k]. A spine flop, whose clock comes well ahead of the tile's, thus drives the port across the die,
# and not the tile. Chain 16 holds the pclk flops alone. Flops behind one clock gate stay together, because each
# gate gets a tree of its own, and a lockup latch stands wherever a chain passes from one tree to another.
set block [ord::get_db_block]
set band [ord::microns_to_dbu 5.4]
set lockup [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

# Flops by clock and by the net at their clock pin
set core_nets {}
set apb_nets {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
  lassign [$inst getLocation] x y
  set net [[$inst findITerm CLK] getNet]
  set clock [clock_port [$inst findITerm CLK]]
  switch -- $clock {
    core_clk { dict lappend core_nets [$net getName] [list $x $y [$inst getName] $inst] }
    pclk { dict lappend apb_nets [$net getName] [list $x $y [$inst getName] $inst] }
    default { error "scan: [$inst getName] is clocked by neither core_clk nor pclk" }
  }
}

# Vertical bands, alternately north and south, so that each link within a group is short
proc band_order {flops band} {
  set keyed [lmap flop $flops {
    lassign $flop x y name inst
    set strip [expr {$x / $band}]
    list $strip [expr {$strip % 2 ? -$y : $y}] $name $inst
  }]
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $keyed]]]
  return [lmap entry $ordered { lindex $entry 3 }]
}

proc median {values} {
  lindex [lsort -integer $values] [expr {[llength $values] / 2}]
}

# Regions
# A region is a tile column's half of the spine, south or north of its centre line. Column edges lie midway between
# neighbouring tiles.
set spine_centre [expr {([[[$block findInst u_tile_0] getBBox] yMax] + [[[$block findInst u_tile_4] getBBox] yMin]) / 2}]
set column_edges {}
for {set column 0} {$column < 3} {incr column} {
  set east [[[$block findInst u_tile_$column] getBBox] xMax]
  set west [[[$block findInst u_tile_[expr {$column + 1}]] getBBox] xMin]
  lappend column_edges [expr {($east + $west) / 2}]
}
proc region_of {x y} {
  set column 0
  foreach edge $::column_edges {
    if {$x >= $edge} { incr column }
  }
  return [list $column [expr {$y >= $::spine_centre}]]
}

# Groups of core_clk flops by region
# A gated group goes whole to the region of its median flop. The free registers form one tree under the spine's
# root, so they are split by each flop's own region.
set free_net [[[$block findBTerm core_clk] getNet] getName]
set regions {}
dict for {net flops} $core_nets {
  if {$net eq $free_net} {
    foreach flop $flops {
      lassign $flop x y
      dict lappend regions [region_of $x $y] [list $x $flop]
    }
    continue
  }
  set x [median [lmap flop $flops { lindex $flop 0 }]]
  set y [median [lmap flop $flops { lindex $flop 1 }]]
  dict lappend regions [region_of $x $y] [list $x {*}$flops]
}

# Core order
# Regions are taken column by column, west to east, south then north in even columns and north then south in odd
# ones, so that each region starts beside the last. Within a region the gated groups and the free registers go by
# their median x, each in bands.
set visits {{0 0} {0 1} {1 1} {1 0} {2 0} {2 1} {3 1} {3 0}}
set sequence {}
foreach region $visits {
  if {![dict exists $regions $region]} continue
  set groups {}
  set free {}
  foreach entry [dict get $regions $region] {
    set flops [lrange $entry 1 end]
    if {[[[[lindex $flops 0 3] findITerm CLK] getNet] getName] eq $free_net} {
      lappend free {*}$flops
    } else {
      lappend groups [list [lindex $entry 0] $flops]
    }
  }
  if {[llength $free]} {
    lappend groups [list [median [lmap flop $free { lindex $flop 0 }]] $free]
  }
  foreach group [lsort -integer -index 0 $groups] {
    lappend sequence {*}[band_order [lindex $group 1] $band]
  }
}

# Core chains
# The sequence is cut into 16 chains of equal length, handed to the tiles in the order in which their regions were
# visited.
set chain_order {0 1 8 9 10 11 2 3 4 5 12 13 14 15 6 7}
set chain_size [expr {int(ceil([llength $sequence] / 16.0))}]
set chains {}
set first 0
foreach chain $chain_order {
  dict set chains $chain [lrange $sequence $first [expr {$first + $chain_size - 1}]]
  incr first $chain_size
}

# No chain ends on the first stage of a synchroniser, so the last flop trades places with the one before it.
proc end_off_synchroniser {members} {
  if {[string match *_sync.stage1* [[lindex $members end] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  return $members
}

# A lockup latch, open while its clock is low, clocked with the flop before it and placed on it
proc lockup_latch {block net flop name} {
  set latch [odb::dbInst_create $block $::lockup $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  lassign [$flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $output
}

# Links from SI to QN, with a lockup latch where the clock net changes, returning the net after the last flop
proc link_flops {block net members chain} {
  set previous ""
  set latches 0
  foreach flop $members {
    if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
      set net [lockup_latch $block $net $previous scan_lockup_${chain}_$latches]
      incr latches
    }
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
    set previous $flop
  }
  dict incr ::latch_count $chain $latches
  return $net
}

set latch_count {}
dict for {chain members} $chains {
  set tile [expr {$chain / 2}]
  set bit [expr {$chain % 2}]
  set members [end_off_synchroniser $members]
  set tile_pin [[$block findInst u_tile_$tile] findITerm "scan_out\[$bit\]"]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL" || [$tile_pin getNet] ne $net} {
    error "scan: u_tile_$tile/scan_out\[$bit\] does not reach scan_out\[$chain\]"
  }
  $port disconnect
  # The net keeps the port's name otherwise, and the netlist would show two drivers on scan_out.
  $net rename "scan_tile_${tile}_out_$bit"
  # The tile's flops are clocked well after the spine's, so the first spine flop needs no lockup latch.
  $port connect [link_flops $block $net $members $chain]
  puts "scan: chain $chain has [llength $members] core_clk flops and [dict get $latch_count $chain] lockup latches\
    between trees after u_tile_$tile chain $bit"
}

# pclk chain
# It ends at its own output port, which synthesis left on a constant driver. That driver goes, and the chain needs
# no lockup latch at its end because no other clock follows it.
set chain 16
set input_port [$block findBTerm "scan_in\[$chain\]"]
set net [$input_port getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create $block "scan_in\[$chain\]"]
  $input_port connect $net
} elseif {[llength [$net getITerms]]} {
  error "scan: scan_in\[$chain\] already has loads"
}
set groups {}
dict for {clock_net flops} $apb_nets {
  lappend groups [list [median [lmap flop $flops { lindex $flop 0 }]] $flops]
}
set members {}
foreach group [lsort -integer -index 0 $groups] {
  lappend members {*}[band_order [lindex $group 1] $band]
}
set members [end_off_synchroniser $members]
set net [link_flops $block $net $members $chain]

set output_port [$block findBTerm "scan_out\[$chain\]"]
set constant [$output_port getNet]
$output_port disconnect
if {$constant ne "NULL"} {
  foreach iterm [$constant getITerms] {
    if {![$iterm isOutputSignal]} { error "scan: scan_out\[$chain\] shares its net with [[$iterm getInst] getName]" }
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $constant
}
$output_port connect $net
puts "scan: chain $chain has [llength $members] pclk flops and [dict get $latch_count $chain] lockup latches\
  from scan_in\[$chain\] to scan_out\[$chain\]"
