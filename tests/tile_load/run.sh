#!/usr/bin/env bash
# Tile load in the workload's window: run.sh rtl | run.sh selftest
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
simulate=${SIMULATE:-tools/hooks/simulate.sh}
time_limit=${CHECK_TIME_LIMIT:-600}
work=build/ownchecks/tile_load

fail() {
    echo "TILE-LOAD FAIL: $*"
    exit 1
}

# run_workload NAME [OLD=NEW]... [+PLUSARG]...: the bench's workload run with the tile monitor on top,
# with a file of tb/bench.f swapped for each pair
run_workload() {
    local name=$1
    shift
    local dir=$work/$name
    mkdir -p "$dir"
    local files plusargs=() pair
    files=$(cat tb/bench.f) || return 1
    for pair in "$@"; do
        if [[ $pair == +* ]]; then
            plusargs+=("$pair")
        else
            files=$(sed "s|^${pair%%=*}\$|${pair#*=}|" <<< "$files")
        fi
    done
    printf '%s\n' "$files" tests/tile_load/tile_load_tb.sv > "$dir/files.f"
    timeout "$time_limit" "$simulate" tile_load_tb "$dir/files.f" +test=workload "${plusargs[@]}" \
        > "$dir/sim.log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -m1 '^TILE-LOAD ' "$dir/sim.log")
    if [[ $status -eq 124 ]]; then
        echo "simulation stopped after $time_limit s ($dir/sim.log)"
        return 1
    elif [[ -z $verdict ]]; then
        echo "simulation ended with status $status and no result ($dir/sim.log)"
        return 1
    elif [[ $verdict != "TILE-LOAD PASS"* ]]; then
        echo "${verdict#TILE-LOAD FAIL: } ($dir/sim.log)"
        return 1
    elif [[ $status -ne 0 ]] || ! grep -q '^BENCH PASS' "$dir/sim.log"; then
        echo "the workload run itself failed ($dir/sim.log)"
        return 1
    fi
    grep -m1 '^FIGURE unit_busy_pct' "$dir/sim.log"
}

selftest() {
    local dir=$work/selftest result
    mkdir -p "$dir"
    sed 's/credit\[tile\] <= CREDIT_W'"'"'(TASK_SLOTS);/credit[tile] <= (tile == TILES - 1) ? '"'"'0 : CREDIT_W'"'"'(TASK_SLOTS);/' \
        rtl/ec_sd_credits.sv > "$dir/ec_sd_credits.sv"
    [[ $(diff rtl/ec_sd_credits.sv "$dir/ec_sd_credits.sv" | grep -c '^<') -eq 1 ]] ||
        fail "self-test: no reset of the tile credits to change in rtl/ec_sd_credits.sv"

    result=$(run_workload rtl) || fail "self-test: the RTL itself fails: $result"
    if result=$(run_workload every_cycle +both_tasks_permille=1000); then
        fail "self-test: a rule of both tasks in every window cycle passed"
    fi
    [[ $result == *"held both tasks in"* ]] ||
        fail "self-test: the rule of both tasks in every cycle failed for another reason: $result"
    if result=$(run_workload no_tile_7 "rtl/ec_sd_credits.sv=$dir/ec_sd_credits.sv"); then
        fail "self-test: a spine that sends tile 7 no task passed"
    fi
    [[ $result == *"tile 7 holds 0 tasks"* ]] ||
        fail "self-test: a spine that sends tile 7 no task failed for another reason: $result"
    echo "TILE-LOAD PASS: self-test, the RTL passes, and a rule of both tasks in every cycle and a spine that sends tile 7 no task fail"
}

case ${1:-} in
    rtl)
        result=$(run_workload rtl) || fail "$result"
        echo "TILE-LOAD PASS: rtl, $result"
        ;;
    selftest)
        selftest
        ;;
    *)
        fail "usage: run.sh rtl | run.sh selftest"
        ;;
esac
