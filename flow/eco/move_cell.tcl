# Copy of a routed level with one cell moved by a site, for the base-layer self-test

read_db $::env(MOVE_DB)
set block [ord::get_db_block]

# A spare where the level has them, else the first logic cell by name
proc is_logic {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]]}
}
set names [lsort [lmap inst [$block getInsts] { $inst getName }]]
set chosen [lsearch -inline -glob $names spare_*]
if {$chosen eq ""} {
  foreach name $names {
    if {[is_logic [$block findInst $name]]} {
      set chosen $name
      break
    }
  }
}
if {$chosen eq ""} {
  error "move_cell: no cell to move"
}

set inst [$block findInst $chosen]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
# Spares are fixed, and a fixed cell keeps its origin until its status is lifted.
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $site_width}] $y
$inst setPlacementStatus $status
puts [format "move_cell: %s (%s) moved from x %.3f to %.3f um" $chosen [[$inst getMaster] getName] \
  [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$x + $site_width}]]]

write_def $::env(MOVE_DEF)
