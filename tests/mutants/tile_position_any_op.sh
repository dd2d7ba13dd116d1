#!/usr/bin/env bash
# Tile: the kinematics writes a sphere centre after every operation, not only a sphere's own
. "$(dirname "$0")/../tile_ports/common.sh"
plant rtl/ec_tile_kinematics.sv "position_valid <= side_sum.valid && side_sum.op == OP_S;" \
    "position_valid <= side_sum.valid;"
probe "of a centre written in the joint steps" '$T.u_kinematics.sphere_write && $T.u_kinematics.step < 7'"'"'d67'
judge survives
