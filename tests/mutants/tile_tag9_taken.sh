#!/usr/bin/env bash
# Tile: every read also takes tag 9, which then stays busy
. "$(dirname "$0")/../tile_ports/common.sh"
plant rtl/ec_tile_walk.sv "assign allocate = issue && free_tag == NODE_TAG_W'(t);" \
    "assign allocate = issue && (free_tag == NODE_TAG_W'(t) || t == 9);"
judge caught
