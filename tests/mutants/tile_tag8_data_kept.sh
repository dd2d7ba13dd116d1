#!/usr/bin/env bash
# Tile: an allocation of tag 8 leaves its word flag as it was
. "$(dirname "$0")/../tile_ports/common.sh"
plant rtl/ec_tile_walk.sv $'end else if (allocate) begin\n        tag_busy[t] <= 1\'b1;\n        tag_data[t] <= 1\'b0;' \
    $'end else if (allocate) begin\n        tag_busy[t] <= 1\'b1;\n        tag_data[t] <= (t == 8) ? tag_data[t] : 1\'b0;'
probe "of an allocation of tag 8 with its word flag set" '$T.u_walk.g_tag[8].allocate && $T.u_walk.tag_data[8]'
judge survives
