# Bench runs under the tile port monitors, with planted RTL changes; sourced by run.sh and tests/mutants/*.sh
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root" || exit 1
simulate=${SIMULATE:-tools/hooks/simulate.sh}
run_time_limit=${CHECK_TIME_LIMIT:-600}
work=${TILE_PORTS_WORK:-build/ownchecks/tile_ports}/${CHECK_NAME:-$(basename "$0" .sh)}
rm -rf "$work"
mkdir -p "$work/rtl"

swaps=()
extra_files=()
sim_options=()
top=edgecheck_watch_tb

fail() {
    echo "TILE-PORTS FAIL: $*"
    exit 1
}

# replace FILE OLD NEW: OLD, which must occur exactly once in FILE, becomes NEW
replace() {
    python3 - "$@" <<'PYTHON' || fail "cannot plant the change in $1"
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: the text to change is found {text.count(old)} times, not once: {old}")
open(path, "w").write(text.replace(old, new))
PYTHON
}

# plant FILE OLD NEW: a copy of FILE with OLD changed to NEW, used in place of FILE
plant() {
    local file=$1 copy
    copy=$work/rtl/$(basename "$file")
    [[ -f $copy ]] || cp "$file" "$copy"
    replace "$copy" "$2" "$3"
    swaps+=("$file=$copy")
}

# plant_in_tile TILE FILE OLD NEW: the change in one tile instance alone, through renamed copies of the module of
# FILE and of the tile that holds it
plant_in_tile() {
    local tile=$1 file=$2 module copy tile_copy
    module=$(basename "$file" .sv)
    copy=$work/rtl/${module}_planted.sv
    tile_copy=$work/rtl/edgecheck_tile_planted.sv
    cp "$file" "$copy"
    replace "$copy" "module $module" "module ${module}_planted"
    replace "$copy" "$3" "$4"
    cp rtl/edgecheck_tile.sv "$tile_copy"
    replace "$tile_copy" "module edgecheck_tile" "module edgecheck_tile_planted"
    replace "$tile_copy" "  $module u_" "  ${module}_planted u_"
    plant rtl/edgecheck.sv "edgecheck_tile u_tile_$tile (" "edgecheck_tile_planted u_tile_$tile ("
    extra_files+=("$copy" "$tile_copy")
}

# unplant: back to the RTL as it stands
unplant() {
    swaps=()
    extra_files=()
    rm -rf "$work/rtl"
    mkdir -p "$work/rtl"
}

# The bench's own runs, as sign-off makes them
bench_runs() {
    python3 -c 'import json; print("\n".join(json.load(open("designs/edgecheck.json"))["bench"]["plusargs"]))'
}

# run_bench NAME PLUSARGS: one run; prints its outcome and returns 1 when it fails
run_bench() {
    local name=$1 plusargs=$2 files pair log status
    files=$(cat tb/bench.f) || return 1
    for pair in "${swaps[@]}"; do
        files=$(sed "s|^${pair%%=*}\$|${pair#*=}|" <<< "$files")
    done
    printf '%s\n' "$files" tb/ec_tile_monitor.sv tb/edgecheck_watch_tb.sv "${extra_files[@]}" > "$work/files.f"
    log=$work/$name.log
    # shellcheck disable=SC2086
    timeout "$run_time_limit" "$simulate" "${sim_options[@]}" "$top" "$work/files.f" $plusargs +tile_scores \
        +period_ns=0.952 > "$log" 2>&1
    status=$?

    # A build that fails is no verdict on the design, so the whole call fails.
    grep -q '^test ' "$log" || fail "run $name did not start ($log)" >&2
    [[ $status -eq 124 ]] || python3 tests/tile_ports/scores.py "$log" >> "$log" 2>&1
    if [[ $status -eq 124 ]]; then
        echo "$name: hung, stopped after $run_time_limit s"
        return 1
    elif grep -q 'TILE-PORTS FAIL' "$log"; then
        echo "$name: monitor: $(grep -m1 -o 'TILE-PORTS FAIL.*' "$log")"
        return 1
    elif [[ $(tail -n 20 "$log" | grep -c '^BENCH PASS') -eq 0 ]]; then
        echo "$name: bench: $(grep -m1 'BENCH FAIL' "$log" || echo "no BENCH PASS, status $status")"
        return 1
    elif [[ $status -ne 0 ]]; then
        echo "$name: the simulator ended with status $status ($log)"
        return 1
    fi
    echo "$name: pass$(sed -n 's/^counters after .*verdicts, \([0-9]*\) collisions, \([0-9]*\) tests.*/, \1 collisions, \2 tests/p' "$log" |
        tail -n 1)$(sed -n 's/^FIGURE \(tests_per_kcycle\|bank_reads_per_kcycle\) /, \1 /p' "$log" | tr -d '\n')"
}

# run_all: every bench run, stopping at the first that fails; returns 1 when one fails
run_all() {
    local plusargs name
    while read -r plusargs; do
        name=$(sed 's/^+//; s/ +/,/g' <<< "$plusargs")
        run_bench "$name" "$plusargs" || return 1
    done < <(bench_runs)
}

# probe TEXT EXPRESSION: counts, over all runs, the cycles in which EXPRESSION holds, where $D stands for the
# engine, and over all tiles where $T stands for the tile instance; the count shows how often a change acts
probe() {
    local label=$1 expression=$2 tile
    {
        echo '`timescale 1ns/1ps'
        echo 'module mutant_probe_tb;'
        echo '  edgecheck_watch_tb watch ();'
        echo '  longint count = 0;'
        echo '  always @(posedge watch.bench_top.core_clk) begin'
        expression=${expression//\$D/watch.bench_top.dut}
        if [[ $expression == *'$T'* ]]; then
            for tile in 0 1 2 3 4 5 6 7; do
                echo "    count += longint'(${expression//\$T/watch.bench_top.dut.u_tile_$tile} === 1'b1);"
            done
        else
            echo "    count += longint'($expression === 1'b1);"
        fi
        echo '  end'
        echo "  final \$display(\"MUTANT-PROBE %0d $label\", count);"
        echo 'endmodule'
    } > "$work/probe_tb.sv"
    top=mutant_probe_tb
    extra_files+=("$work/probe_tb.sv")
}

# judge EXPECTED: every bench run with the planted change, stopping at the first that fails, and the outcome
# (caught or survives) against the one that the calling file records
judge() {
    local expected=$1 outcome
    if run_all > "$work/report.txt"; then
        outcome=survives
    else
        outcome=caught
    fi
    if [[ $top == mutant_probe_tb ]]; then
        cat "$work"/*.log | awk '/^MUTANT-PROBE/ { count += $2; label = substr($0, index($0, $3)) }
            END { printf "probe: %d cycles %s\n", count, label }' >> "$work/report.txt"
    fi
    echo "MUTANT $(basename "$0" .sh): $outcome, recorded as $expected" >> "$work/report.txt"
    cat "$work/report.txt"
    [[ $outcome == "$expected" ]]
}
