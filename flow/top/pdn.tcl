# Top power grid: rails and M5/M6 straps in the spine and channels, M7 to M9 over the whole outline

source flow/top/setup.tcl
read_db $top_out/2_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 also carries signals over the tiles, so its straps stay on tracks and leave most of them free.
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.0 -snap_to_grid
# M8 and M9 carry no signals, so their straps are as dense as the spacing rule allows for straps over 1 um wide
# (1 um): at 1.6 um every 10 um the top's VSS drop at the virus was 1.38%, at 1.4 um every 5 um 0.76% (VDD 1.24 and
# 1.06%), and they take no signal track. The pitch puts four straps of each net under every 20 um bump landing.
add_pdn_stripe -grid top -layer M8 -width 1.4 -pitch 5.0 -offset 1.25
add_pdn_stripe -grid top -layer M9 -width 1.4 -pitch 5.0 -offset 1.25
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 arrays stand 34 nm apart where the rules want 45, so the cuts get a wider pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# The default V8 arrays break the wire rules, so the cuts get a wider pitch.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles
# A tile's grid ends in M6 pins, which the M7 straps take from above.
define_pdn_grid -name tiles -macro -cells edgecheck_tile -voltage_domains CORE -halo 0.54
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAMs
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeram_256x128} -voltage_domains CORE -halo {1.08 0.54}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen -failed_via_report $top_out/3_pdn_failed_vias.rpt

# Load pins off the M7 straps
# A load pin on a strap's track would have to step aside along the die's edge, where the strip above the north
# tiles has room on M6 alone, so each such pin moves to the nearest free track.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch 64
set keep_away [expr {$m7_pitch / 2 + 32}]
set taken {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $m7} continue
      lappend taken [list [expr {[$wire xMin] - $keep_away}] [expr {[$wire xMax] + $keep_away}]]
    }
  }
}
set load_pins {}
foreach bterm [$block getBTerms] {
  if {![string match load_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  lappend load_pins [list $bterm [expr {([$box xMin] + [$box xMax]) / 2}]]
}
proc free_x {x taken} {
  foreach interval $taken {
    lassign $interval low high
    if {$x > $low && $x < $high} { return 0 }
  }
  return 1
}
set moved 0
foreach entry $load_pins {
  lassign $entry bterm x
  if {[free_x $x $taken]} continue
  set others [lmap other $load_pins { expr {[lindex $other 0] eq $bterm ? [continue] : [lindex $other 1]} }]
  for {set step 1} {$step < 40} {incr step} {
    foreach candidate [list [expr {$x - $step * $m7_pitch}] [expr {$x + $step * $m7_pitch}]] {
      if {![free_x $candidate $taken]} continue
      if {[llength [lmap other $others { expr {abs($other - $candidate) < 2 * $m7_pitch ? 1 : [continue]} }]]} continue
      place_pin -pin_name [$bterm getName] -layer M7 -location [list [ord::dbu_to_microns $candidate] \
        [ord::dbu_to_microns [[$block getDieArea] yMax]]] -force_to_die_boundary
      lset load_pins [lsearch -index 0 $load_pins $bterm] 1 $candidate
      incr moved
      break
    }
    if {[lindex [lindex $load_pins [lsearch -index 0 $load_pins $bterm]] 1] != $x} break
  }
  if {[lindex [lindex $load_pins [lsearch -index 0 $load_pins $bterm]] 1] == $x} {
    error "pdn: no free M7 track near load pin [$bterm getName]"
  }
}
puts "pdn: $moved load pins moved off the M7 straps"

write_db $top_out/3_pdn.odb
write_def $top_out/3_pdn.def
