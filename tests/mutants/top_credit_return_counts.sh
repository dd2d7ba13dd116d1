#!/usr/bin/env bash
# Top: a task credit that comes back counts even in a cycle that spends one on the same tile
. "$(dirname "$0")/../tile_ports/common.sh"
plant rtl/ec_sd_credits.sv "end else if (returned[tile] && !spend) begin" "end else if (returned[tile]) begin"
probe "with a task sent to a tile in the cycle in which its credit comes back" \
    '|($D.u_subdivide.u_credits.chosen_tile & $D.u_subdivide.u_credits.returned) && $D.u_subdivide.u_credits.take'
judge survives
