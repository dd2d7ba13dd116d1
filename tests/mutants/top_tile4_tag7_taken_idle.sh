#!/usr/bin/env bash
# Top: in tile 4, tag 7 is taken whenever it is the lowest free tag, with or without a read
. "$(dirname "$0")/../tile_ports/common.sh"
plant_in_tile 4 rtl/ec_tile_walk.sv "assign allocate = issue && free_tag == NODE_TAG_W'(t);" \
    "assign allocate = (issue || t == 7) && free_tag == NODE_TAG_W'(t);"
probe "with tag 7 of tile 4 busy and no read out under it" \
    '$T.u_walk.tag_busy[7] && !$T.u_walk.tag_data[7] && !$T.u_walk.tag_ready[7] && $T.node_req_tag != 4'"'"'d7'
judge survives
