#!/usr/bin/env bash
# Top: in tile 6, every read also takes tag 1, which then stays busy
. "$(dirname "$0")/../tile_ports/common.sh"
plant_in_tile 6 rtl/ec_tile_walk.sv "assign allocate = issue && free_tag == NODE_TAG_W'(t);" \
    "assign allocate = issue && (free_tag == NODE_TAG_W'(t) || t == 1);"
judge caught
