# Tile floorplan: die, rows, taps, pins and the scan swap

source [file join [file dirname [info script]] setup.tcl]

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_verilog $::env(TILE_NETLIST)
link_design $design
read_sdc $::env(TILE_SDC)
source [file join $platform setRC.tcl]

# Scan swap
# Done ahead of the die so that the twins' larger area counts towards the utilisation.
set scan_flops [scan_swap_flops $scan_twins scan_en]
puts "scan swap: [llength $scan_flops] flops"

# Die
# A square core, in whole rows, that holds the cells at the target utilisation once placement has
# added taps, port buffers and repairs.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set row_height [ord::dbu_to_microns [[[ord::get_db] findMaster $tap_cell] getHeight]]
set core_side [expr {ceil(sqrt($cell_area * $place_growth / $core_utilisation) / $row_height) * $row_height}]

# Spares count towards the outline. Their grid follows the core, so the side is found again once with them.
set spare_area 0.0
for {set pass 0} {$pass < 2} {incr pass} {
    lassign [spare_grid_size $core_side $core_side] columns rows
    set spare_area [expr {$columns * $rows * [spare_sets_of [ord::get_db_block]] * [spare_set_area]}]
    set core_side [expr {ceil(sqrt(($cell_area * $place_growth + $spare_area) / $core_utilisation) / $row_height) * $row_height}]
}
set die_side [expr {$core_side + 2 * $core_margin}]
puts [format "die: cells %.1f um2, spares %.1f um2, core %.3f um, die %.3f um" $cell_area $spare_area $core_side $die_side]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_side}] [expr {$core_margin + $core_side}]]
source [file join $platform openRoad make_tracks.tcl]

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Spares
place_spares [file join $results reports spares.txt]

# Pins
# Every pin is on the spine-facing edge: the clock at the west end, then the controls, the
# geometry bus and the task, the node bus centred on the edge, then the results and scan outputs.
set layer [[ord::get_db_tech] findLayer $pin_layer]
set track_pitch [ord::dbu_to_microns [$layer getPitch]]
set track_offset [ord::dbu_to_microns [lindex [[[ord::get_db_block] findTrackGrid $layer] getGridX] 0]]
set node_pins [get_ports {node_req_* node_rsp_*}]
set west_pins [get_ports {core_rst_n test_mode scan_en scan_in* cfg_* task_*}]

# The widest pitch, in whole tracks up to the setting, that leaves the node bus centred.
set tracks [expr {int(floor(($die_side / 2 - 2 * $track_pitch) / (([llength $west_pins] + 2 + [llength $node_pins] / 2.0) * $track_pitch)))}]
set tracks [expr {min($tracks, $pin_pitch_tracks)}]
if {$tracks < 2} {
    error "pins: the west half of the edge cannot hold its pins two tracks apart"
}
set pin_pitch [expr {$tracks * $track_pitch}]
set x [expr {$die_side / 2 - [llength $node_pins] * $pin_pitch / 2}]
set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
set x [expr {$x - [llength $west_pins] * $pin_pitch}]
puts "pins: [llength [get_ports *]] ports, $tracks tracks apart"

place_south_pins [get_ports core_clk] [expr {$track_offset + $pin_pitch}] $pin_pitch $pin_layer
set x [place_south_pins [get_ports {core_rst_n test_mode scan_en scan_in*}] $x $pin_pitch $pin_layer]
set x [place_south_pins [get_ports cfg_*] $x $pin_pitch $pin_layer]
set x [place_south_pins [get_ports task_*] $x $pin_pitch $pin_layer]
set x [place_south_pins $node_pins $x $pin_pitch $pin_layer]
set x [place_south_pins [get_ports result_*] $x $pin_pitch $pin_layer]
set x [place_south_pins [get_ports scan_out*] $x $pin_pitch $pin_layer]
if {$x > $die_side - $pin_pitch} {
    error "pins: the east group runs [expr {$x - $die_side + $pin_pitch}] um past the die"
}

save_stage $results 2_floorplan
