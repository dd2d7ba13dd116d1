# Tile layout settings, by stage

set design edgecheck_tile

# Floorplan
set core_utilisation 0.68
# Taps, port buffers and repair add about 4% to the synthesized area by the end of placement.
set place_growth 1.04
set core_margin 1.08
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer M5
set pin_pitch_tracks 3

# Scan
set scan_twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set scan_band 5.4

# Power grid
set power_pin_layer M6

# Placement
set place_density 0.72
set port_buffer BUFx2_ASAP7_75t_L

# Clock tree
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_gated_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_barred_cells {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
set hold_margin 5
# Setup slack (ps) that the routed ECO keeps in hand, so that the leakage stage has some to spend and sign-off's own
# extraction, which reads a few ps apart, still finds the tile's setup at or above release 1.1's +10.4 ps
set eco_setup_margin 15
# On estimated wires, at the tree and global-route stages, repair pads only the ends that miss. The routed ECO then
# holds every end to 5 ps on extracted wires. With 5 ps at all three the release 1.2 tile took 644 hold buffers and
# with 2 ps 515; with the spares and the larger outline 2 ps took 678 and 0 ps 625.
set hold_margin_placed 0

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6
set route_adjustment 0.25

# Fill
set fill_cells {
    DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
    DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# Leakage recovery
# SLVT cells with this much setup slack (ps) are tried as LVT, while the worst setup slack stays at the floor or above.
set leakage_guard 15
set leakage_setup_floor 20
