#!/usr/bin/env bash
# Four-state reset check of the engine: run.sh rtl | run.sh netlist FILE... | run.sh selftest
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
simulate=${SIMULATE:-tools/hooks/simulate.sh}
time_limit=${CHECK_TIME_LIMIT:-600}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
work=build/ownchecks/reset_x

fail() {
    echo "RESET-X FAIL: $*"
    exit 1
}

rtl_files() {
    echo rtl/edgecheck_pkg.sv
    ls rtl/*.sv | grep -v '/edgecheck_pkg\.sv$'
    ls tb/models/*.sv | grep -v '_stuck\.sv$'
}

# run_bench NAME [--netlist]: runs the bench on $work/NAME/files.f
# The design's own assertions are left out, because from an unknown start they fire in the
# first cycles, while the reset tree itself is still unknown.
run_bench() {
    local dir=$work/$1
    shift
    timeout "$time_limit" "$simulate" --no-assertions "$@" reset_x_tb "$dir/files.f" > "$dir/sim.log" 2>&1
    local status=$?
    if [[ $status -ne 0 ]] || ! grep -q '^RESET-X PASS' "$dir/sim.log"; then
        local reason
        reason=$(grep -m1 -o 'RESET-X FAIL.*' "$dir/sim.log" | sed 's/^RESET-X FAIL: //')
        [[ $status -eq 124 ]] && reason="simulation stopped after $time_limit s"
        echo "${reason:-simulation ended with status $status and no result} ($dir/sim.log)"
        return 1
    fi
}

# check_rtl NAME [OLD=NEW]...: RTL run, with a file swapped for each pair
check_rtl() {
    local name=$1
    shift
    local dir=$work/$name
    mkdir -p "$dir"
    local files
    files=$(rtl_files) || return 1
    local pair
    for pair in "$@"; do
        files=$(sed "s|^${pair%%=*}\$|${pair#*=}|" <<< "$files")
    done
    printf '%s\n' "$files" tests/reset_x/reset_x_tb.sv > "$dir/files.f"
    run_bench "$name"
}

# drop_reset FILE SIGNAL OUT: copy of FILE without the first reset assignment of SIGNAL
drop_reset() {
    awk -v signal="$2" '
        /if \(rst\) begin/ { in_reset = 1 }
        in_reset && /end else|^[ \t]*end[ \t]*$/ { in_reset = 0 }
        in_reset && !done && $1 == signal && $2 == "<=" { done = 1; next }
        { print }' "$1" > "$3"
    [[ $(diff "$1" "$3" | grep -c '^<') -eq 1 ]]
}

selftest() {
    local dir=$work/selftest result
    mkdir -p "$dir"
    drop_reset rtl/ec_ctl_apb.sv pready_q "$dir/ec_ctl_apb.sv" ||
        fail "self-test: no reset of pready_q (the flop behind apb_pready) to take out of rtl/ec_ctl_apb.sv"
    drop_reset rtl/ec_tile_ports.sv result_valid "$dir/ec_tile_ports.sv" ||
        fail "self-test: no reset of result_valid to take out of rtl/ec_tile_ports.sv"

    result=$(check_rtl rtl) || fail "self-test: the RTL itself fails: $result"
    if check_rtl no_pready_reset "rtl/ec_ctl_apb.sv=$dir/ec_ctl_apb.sv" > "$dir/no_pready_reset.txt"; then
        fail "self-test: apb_pready without reset passed"
    fi
    grep -q 'apb_pready is unknown' "$work/no_pready_reset/sim.log" ||
        fail "self-test: apb_pready without reset failed for another reason: $(cat "$dir/no_pready_reset.txt")"
    if check_rtl no_result_reset "rtl/ec_tile_ports.sv=$dir/ec_tile_ports.sv" > "$dir/no_result_reset.txt"; then
        fail "self-test: the tile's result_valid without reset passed"
    fi
    grep -q 'u_tile_0 outputs' "$work/no_result_reset/sim.log" ||
        fail "self-test: result_valid without reset failed for another reason: $(cat "$dir/no_result_reset.txt")"
    echo "RESET-X PASS: self-test, the RTL passes and copies without the reset of the flop behind apb_pready or of the tile's result_valid fail"
}

case ${1:-} in
    rtl)
        result=$(check_rtl rtl) || fail "$result"
        echo "RESET-X PASS: rtl"
        ;;
    netlist)
        shift
        [[ $# -gt 0 ]] || fail "netlist mode needs the netlists of the engine (the top and the tile)"
        dir=$work/netlist
        mkdir -p "$dir"
        for file in "$@"; do
            [[ -f $file ]] || fail "no netlist $file"
        done
        python3 tests/reset_x/cell_models.py --platform "$platform" --out "$dir/cells" "$@" \
            > "$dir/cells.log" 2>&1 || fail "cell models: $(grep -m1 cell_models: "$dir/cells.log")"
        printf '%s\n' "$dir/cells/asap7_cells_L.v" "$dir/cells/asap7_cells_SL.v" \
            tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv "$@" \
            tests/reset_x/reset_x_tb.sv > "$dir/files.f"
        result=$(run_bench netlist --netlist) || fail "$result"
        echo "RESET-X PASS: netlist of $# files"
        ;;
    selftest)
        selftest
        ;;
    *)
        fail "usage: run.sh rtl | run.sh netlist FILE... | run.sh selftest"
        ;;
esac
