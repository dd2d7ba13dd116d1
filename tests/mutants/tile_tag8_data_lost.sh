#!/usr/bin/env bash
# Tile: tag 8 never records its word, so a walk that ends with that word unreleased leaves tag 8 stale
. "$(dirname "$0")/../tile_ports/common.sh"
plant rtl/ec_tile_walk.sv "tag_data[t] <= 1'b1;" "tag_data[t] <= (t != 8);"
probe "with tag 8 stale" '$T.u_walk.tag_stale[8]'
judge survives
