# Tile clock tree, then timing repair against port budgets that follow the tree

source [file join [file dirname [info script]] setup.tcl]
load_stage $results 6_place
read_sdc $::env(TILE_SDC)
source [file join $platform setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform takes clock wires at 51 ohm/um, where the tree will run on M5 at 19.
set_wire_rc -clock -layer $clock_wire_layer

# One threshold for the whole tree
# The builder sized most leaf buffers up to SLVT while the rest stayed LVT, so a tree balanced at SS came apart at
# FF, and hold repair paid for it. With SLVT barred while the tree is built, every branch scales alike.
set_dont_use $clock_barred_cells

# Gated branches first
# Built in one pass, the tree reached the first gate 145 ps after the pin, spent about 110 ps behind the widest gates
# (the kinematics datapath and the test units, 1,188 and 888 registers) and was 252 ps long. Built first with the
# 16x and 24x buffers those branches are three levels, and the tree that the main pass balances them in is 234 ps.
set gated_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -root_buf $clock_gated_root_buffer \
    {*}$::env(CTS_TOOL_ARGS)
clock_tree_synthesis -clk_nets core_clk -buf_list $clock_buffers -root_buf $clock_root_buffer \
    {*}$::env(CTS_TOOL_ARGS)
unset_dont_use $clock_barred_cells

# Port delays now count from the tree's mean arrival, which the SDC finds from the wires at hand.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin_placed {*}$::env(HOLD_TOOL_ARGS)
detailed_placement
check_placement
estimate_parasitics -placement

save_stage $results 7_cts
report_stage $results 7_cts
report_clock_skew > [file join $results reports 7_cts.skew]
