#!/usr/bin/env bash
# Top: in-flight entry 15 takes the score of every tile's result port, arriving or not
. "$(dirname "$0")/../tile_ports/common.sh"
plant rtl/ec_sd_inflight.sv $'          arrive_hit = arrive_hit | arrived_hit[tile];\n          arrive_score = arrive_score | arrived_score[tile];\n        end' \
    $'          arrive_hit = arrive_hit | arrived_hit[tile];\n        end\n        if ((arrived_valid[tile] && arrived_tag[tile] == TAG_W\'(entry)) || entry == 15) begin\n          arrive_score = arrive_score | arrived_score[tile];\n        end'
probe "with a result arriving for in-flight entry 15 as a hit" \
    '$T.result_valid && $T.result_tag == 4'"'"'d15 && $T.result_hit'
judge survives
