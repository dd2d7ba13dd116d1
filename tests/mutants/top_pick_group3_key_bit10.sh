#!/usr/bin/env bash
# Top: group 3 of the pick always shows score bit 6 in its key for the final round
. "$(dirname "$0")/../tile_ports/common.sh"
plant rtl/ec_sd_pick.sv "key_or = key_or | ({KEY_W{group_winner[group][i]}} & key[group*GROUP_SIZE+i]);" \
    "key_or = key_or | ({KEY_W{group_winner[group][i]}} & key[group*GROUP_SIZE+i]) | ((group == 3 && i == 0) ? KEY_W'(1 << 10) : '0);"
probe "with a pick in which group 3 competes and its winner has score bit 6 clear" \
    '$D.u_subdivide.u_list.pick && $D.u_subdivide.u_list.u_pick.group_found[3] && !(|($D.u_subdivide.u_list.u_pick.group_winner[3] & {$D.u_subdivide.u_list.u_pick.key[15][10], $D.u_subdivide.u_list.u_pick.key[14][10], $D.u_subdivide.u_list.u_pick.key[13][10], $D.u_subdivide.u_list.u_pick.key[12][10]}))'
judge survives
