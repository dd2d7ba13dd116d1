#!/usr/bin/env bash
# Top: a pick of list entry 15 loses bit 0 of its depth
. "$(dirname "$0")/../tile_ports/common.sh"
plant rtl/ec_sd_list.sv "pick_depth = pick_depth | ({DEPTH_W{winner[entry]}} & entry_depth[entry]);" \
    "pick_depth = pick_depth | ({DEPTH_W{winner[entry]}} & entry_depth[entry] & ((entry == 15) ? 4'b1110 : 4'b1111));"
probe "with a pick of entry 15 at an odd depth" \
    '$D.u_subdivide.u_list.pick && $D.u_subdivide.u_list.winner[15] && $D.u_subdivide.u_list.entry_depth[15][0]'
judge survives
