#!/usr/bin/env bash
# Memory BIST check of the engine: run.sh rtl [FILE...] | run.sh netlist FILE... | run.sh selftest
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
simulate=${SIMULATE:-tools/hooks/simulate.sh}
time_limit=${CHECK_TIME_LIMIT:-600}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
work=build/ownchecks/mbist

# Every 256x128 macro takes the stuck model, so the four vertex banks and the eight tree banks
# fail (MBIST_RESULT bits 2 to 13) and the two edge queue banks pass.
STUCK_RESULT=3ffc

# Seeds of the late synchroniser runs. Each seed makes a fixed set of synchronisers late, which
# the runs list in late_instances.txt. We keep seeds under which the synchroniser of MBIST_FAIL
# is late while the one beside it is on time, because a wrong crossing changes those two together.
LATE_SEEDS="2 3 8"

fail() {
    echo "MBIST FAIL: $*"
    exit 1
}

rtl_files() {
    echo rtl/edgecheck_pkg.sv
    ls rtl/*.sv | grep -v '/edgecheck_pkg\.sv$'
    echo tb/models/ICGx2_ASAP7_75t_L.sv
}

# run NAME DESIGN WIDE_MODEL EXPECTED [OPTION...] [+PLUSARG...]: one run on the file list DESIGN
# The design's own assertions are left out, because from an unknown start they fire in the
# first cycles, while the reset tree itself is still unknown.
run() {
    local name=$1 design=$2 wide_model=$3 expected=$4
    shift 4
    local dir=$work/$name options=() plusargs=() word
    for word in "$@"; do
        if [[ $word == +* ]]; then
            plusargs+=("$word")
        else
            options+=("$word")
        fi
    done
    mkdir -p "$dir"
    { cat "$design"; echo tb/models/fakeram_256x64.sv; echo "$wide_model"; echo tests/mbist/mbist_tb.sv; } > "$dir/files.f"
    timeout "$time_limit" "$simulate" --no-assertions "${options[@]}" mbist_tb "$dir/files.f" \
        "+expect_result=$expected" "${plusargs[@]}" > "$dir/sim.log" 2>&1
    local status=$?
    sed -n 's/^EC_SYNC_LATE mbist_tb\.dut\.//p' "$dir/sim.log" > "$dir/late.txt"
    if [[ $status -ne 0 ]] || ! grep -q '^MBIST PASS' "$dir/sim.log"; then
        local reason
        reason=$(grep -m1 -o 'MBIST FAIL.*' "$dir/sim.log" | sed 's/^MBIST FAIL: //')
        [[ $status -eq 124 ]] && reason="simulation stopped after $time_limit s"
        echo "${reason:-simulation ended with status $status and no result} ($dir/sim.log)"
        return 1
    fi
    sed -n 's/^MBIST PASS: //p' "$dir/sim.log"
}

# check [--netlist]: plain macros pass and stuck 256x128 macros fail as expected
check() {
    local plain stuck
    plain=$(run plain "$work/design.f" tb/models/fakeram_256x128.sv 0 "$@") || fail "plain macros: $plain"
    stuck=$(run stuck "$work/design.f" tb/models/fakeram_256x128_stuck.sv "$STUCK_RESULT" "$@") || fail "stuck bit: $stuck"
    echo "plain macros give $plain, a stuck bit in every 256x128 macro gives $stuck"
}

# late_copy: a copy of the RTL's synchroniser with the late model of late_sync.svh spliced in,
# which stands in for rtl/ec_sync2.sv in the late runs (the model is simulation only, so it
# stays out of the RTL)
late_copy() {
    local copy=$work/ec_sync2_late.sv
    awk -v model=tests/mbist/late_sync.svh '
        /^  logic stage1;$/ { print; print ""; while ((getline line < model) > 0) print line; spliced++; next }
        /^      stage1 <= async_in;$/ { print "      stage1 <= late ? async_last : async_in;"; swapped++; next }
        { print }
        END { exit !(spliced == 1 && swapped == 1) }' rtl/ec_sync2.sv > "$copy" ||
        fail "rtl/ec_sync2.sv no longer has the lines that the late model is spliced at"
    echo "$copy"
}

# late_run NAME DESIGN WIDE_MODEL EXPECTED SEED: a run with the late synchroniser model and
# the testbench's watch on STATUS, which needs the register file's RTL
late_run() {
    local design=$work/$1.design.f
    mkdir -p "$work"
    sed "s|^rtl/ec_sync2\.sv\$|$(late_copy)|" "$2" > "$design"
    grep -q ec_sync2_late "$design" || fail "no rtl/ec_sync2.sv in $2 to replace with the late model"
    run "$1" "$design" "$3" "$4" --define EC_SYNC_LATE "+sync_late_seed=$5"
}

# check_late: both marches under every seed, with each seed's late instances listed in
# $work/late_instances.txt
check_late() {
    local seed result failure=""
    : > "$work/late_instances.txt"
    for seed in $LATE_SEEDS; do
        if ! result=$(late_run "late_${seed}_plain" "$work/design.f" tb/models/fakeram_256x128.sv 0 "$seed"); then
            failure=${failure:-"seed $seed, plain macros: $result"}
        fi
        if ! result=$(late_run "late_${seed}_stuck" "$work/design.f" tb/models/fakeram_256x128_stuck.sv \
                "$STUCK_RESULT" "$seed"); then
            failure=${failure:-"seed $seed, stuck bit: $result"}
        fi
        [[ -s $work/late_${seed}_stuck/late.txt ]] ||
            failure=${failure:-"seed $seed made no synchroniser late ($work/late_${seed}_stuck/sim.log)"}
        echo "seed $seed: $(tr '\n' ' ' < "$work/late_${seed}_stuck/late.txt")" >> "$work/late_instances.txt"
    done
    [[ -z $failure ]] || fail "$failure"
}

selftest() {
    local dir=$work/selftest seed result caught=""
    mkdir -p "$dir"
    rtl_files > "$work/design.f"
    if run selftest_stuck "$work/design.f" tb/models/fakeram_256x128_stuck.sv 0 > "$dir/stuck.txt"; then
        fail "self-test: a stuck bit passed as all clear"
    fi
    if run selftest_plain "$work/design.f" tb/models/fakeram_256x128.sv "$STUCK_RESULT" > "$dir/plain.txt"; then
        fail "self-test: plain macros passed as failing"
    fi

    # A copy whose core registers raise pass and fail on the same edge for a failing march
    sed 's/status_mbist_pass <= mbist_done & ~mbist_fail;/status_mbist_pass <= mbist_done;/' \
        rtl/ec_ctl_core_regs.sv > "$dir/ec_ctl_core_regs.sv"
    [[ $(diff rtl/ec_ctl_core_regs.sv "$dir/ec_ctl_core_regs.sv" | grep -c '^<') -eq 1 ]] ||
        fail "self-test: no status_mbist_pass <= mbist_done & ~mbist_fail; to change in rtl/ec_ctl_core_regs.sv"
    rtl_files | sed "s|^rtl/ec_ctl_core_regs\.sv\$|$dir/ec_ctl_core_regs.sv|" > "$dir/design.f"
    for seed in $LATE_SEEDS; do
        if ! result=$(late_run "selftest_together_$seed" "$dir/design.f" tb/models/fakeram_256x128_stuck.sv \
                "$STUCK_RESULT" "$seed"); then
            [[ $result == *"MBIST_DONE set with MBIST_FAIL 0"* ]] ||
                fail "self-test: pass and fail raised together failed for another reason under seed $seed: $result"
            caught=$seed
            break
        fi
    done
    [[ -n $caught ]] || fail "self-test: pass and fail raised together passed under every seed ($LATE_SEEDS)"
    echo "MBIST PASS: self-test, a stuck bit read as all clear and plain macros read as failing both fail, and pass and fail raised together fail under seed $caught"
}

mkdir -p "$work"
case ${1:-} in
    rtl)
        shift
        if [[ $# -gt 0 ]]; then
            printf '%s\n' "$@" > "$work/design.f"
        else
            rtl_files > "$work/design.f"
        fi
        result=$(check) || fail "${result#MBIST FAIL: }"
        check_late
        echo "MBIST PASS: rtl, $result, and STATUS keeps to its MBIST rules in every cycle under late synchronisers (seeds ${LATE_SEEDS// /, })"
        ;;
    netlist)
        shift
        [[ $# -gt 0 ]] || fail "netlist mode needs the netlists of the engine (the top and the tile)"
        for file in "$@"; do
            [[ -f $file ]] || fail "no netlist $file"
        done
        python3 tests/reset_x/cell_models.py --platform "$platform" --out "$work/cells" "$@" \
            > "$work/cells.log" 2>&1 || fail "cell models: $(grep -m1 cell_models: "$work/cells.log")"
        printf '%s\n' "$work/cells/asap7_cells_L.v" "$work/cells/asap7_cells_SL.v" "$@" > "$work/design.f"
        result=$(check --netlist) || fail "${result#MBIST FAIL: }"
        echo "MBIST PASS: netlist of $# files, $result"
        ;;
    selftest)
        selftest
        ;;
    *)
        fail "usage: run.sh rtl [FILE...] | run.sh netlist FILE... | run.sh selftest"
        ;;
esac
