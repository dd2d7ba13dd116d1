#!/usr/bin/env bash
# Tile: the count of spheres touching a node moves only in cycles without a test group
. "$(dirname "$0")/../tile_ports/common.sh"
plant rtl/ec_tile_walk.sv $'      accumulated_touched <= group_last ? \'0 : touched;\n    end\n  end' \
    $'    end\n    if (!rst && !abort && !group_valid) begin\n      accumulated_touched <= group_last ? \'0 : touched;\n    end\n  end'
judge caught
