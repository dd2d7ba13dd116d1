#!/usr/bin/env bash
# Tile: the stale flag of tag 4 is never selected, and tag 4's select answers tag 5
. "$(dirname "$0")/../tile_ports/common.sh"
plant rtl/ec_tile_walk.sv "if (response_tag == NODE_TAG_W'(t)) begin" \
    "if (response_tag == NODE_TAG_W'(t == 4 ? 5 : t)) begin"
probe "of a stale response under tag 4, whose word is written" \
    '$T.u_walk.response_valid && $T.u_walk.response_tag == 4'"'"'d4 && $T.u_walk.tag_stale[4]'
judge survives
