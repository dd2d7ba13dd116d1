#!/usr/bin/env bash
# Top: in tile 2, the word flag of tag 7 clears in the cycle after its word arrives
. "$(dirname "$0")/../tile_ports/common.sh"
plant_in_tile 2 rtl/ec_tile_walk.sv $'      end else if (taken) begin\n        tag_ready[t] <= 1\'b0;\n      end\n' \
    $'      end else if (taken) begin\n        tag_ready[t] <= 1\'b0;\n      end\n      if (t == 7 && !rst && !abort && !allocate && !answered) begin\n        tag_data[t] <= 1\'b0;\n      end\n'
probe "with tag 7 of tile 2 stale" '$T.u_walk.tag_stale[7]'
judge survives
