#!/usr/bin/env bash
# Tile: the stale flag of tag 5 is never selected
. "$(dirname "$0")/../tile_ports/common.sh"
plant rtl/ec_tile_walk.sv "if (response_tag == NODE_TAG_W'(t)) begin" \
    "if (response_tag == NODE_TAG_W'(t) && t != 5) begin"
probe "of a stale response under tag 5, whose word is written" \
    '$T.u_walk.response_valid && $T.u_walk.response_tag == 4'"'"'d5 && $T.u_walk.tag_stale[5]'
judge survives
