#!/usr/bin/env bash
# Tile: bit 2 of item store entry 60 reads 0
. "$(dirname "$0")/../tile_ports/common.sh"
plant rtl/ec_tile_item_store.sv "assign entry[e] = value;" "assign entry[e] = (e == 60) ? value & ~ITEM_W'(4) : value;"
probe "with more than 60 items in the store" '$T.u_walk.u_items.count > 7'"'"'d60'
judge survives
