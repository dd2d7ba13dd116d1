#!/usr/bin/env bash
# Cycle account of the tiles in the workload window: run.sh [OUT_FOLDER]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
simulate=${SIMULATE:-tools/hooks/simulate.sh}
work=${1:-build/ownchecks/walk_cycles}
mkdir -p "$work"

fail() {
    echo "WALK-CYCLES FAIL: $*"
    exit 1
}

# The window comes from the bench's own workload run.
"$simulate" edgecheck_tb tb/bench.f +test=workload > "$work/workload.log" 2>&1 || fail "workload run failed ($work/workload.log)"
from=$(sed -n 's/^FIGURE window_start_ns \([0-9]*\)$/\1/p' "$work/workload.log")
to=$(sed -n 's/^FIGURE window_end_ns \([0-9]*\)$/\1/p' "$work/workload.log")
[[ -n $from && -n $to ]] || fail "no window in $work/workload.log"

{ cat tb/bench.f; echo tests/walk_cycles/walk_cycles_probe.sv; } > "$work/files.f"
"$simulate" walk_cycles_probe "$work/files.f" +test=workload +from_ns="$from" +to_ns="$to" > "$work/probe.log" 2>&1 \
    || fail "probe run failed ($work/probe.log)"

python3 - "$work/probe.log" <<'PYTHON' || exit 1
import re
import sys

names = ["all units busy", "some units busy", "no task", "pose", "store rule", "crossbar",
         "credits or tags", "read in flight", "other"]
window = None
tiles = {}
for line in open(sys.argv[1]):
    if not line.startswith("WALK-CYCLES"):
        continue
    match = re.fullmatch(r"WALK-CYCLES window (\d+)\n", line)
    if match:
        window = int(match.group(1))
        continue
    match = re.fullmatch(r"WALK-CYCLES tile (\d) ((?:\d+ ){8}\d+)\n", line)
    if not match:
        sys.exit(f"WALK-CYCLES FAIL: cannot read line: {line.strip()}")
    tiles[int(match.group(1))] = [int(v) for v in match.group(2).split()]
if window is None or sorted(tiles) != list(range(8)):
    sys.exit("WALK-CYCLES FAIL: the probe printed no full account")
for tile, counts in tiles.items():
    if sum(counts) != window:
        sys.exit(f"WALK-CYCLES FAIL: tile {tile} accounts for {sum(counts)} of {window} cycles")
print(f"window {window} cycles; share of cycles by class, tiles 0 to 7")
print("class".ljust(18) + "".join(f"{t:>7}" for t in range(8)))
for c, name in enumerate(names):
    print(name.ljust(18) + "".join(f"{100.0 * tiles[t][c] / window:6.1f}%" for t in range(8)))
PYTHON
