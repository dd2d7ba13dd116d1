#!/usr/bin/env bash
# Tile: free mode waits for each read, and depth-first mode does not
. "$(dirname "$0")/../tile_ports/common.sh"
plant rtl/ec_tile_walk.sv "&& (!current_stepwise || outstanding == '0);" "&& (current_stepwise || outstanding == '0);"
judge caught
