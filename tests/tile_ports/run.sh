#!/usr/bin/env bash
# Every bench run under the tile port monitors: run.sh rtl | run.sh selftest
CHECK_NAME=${1:-none}
. "$(dirname "$0")/common.sh"

# expect NAME PLUSARGS TEXT: the run must fail with TEXT in a monitor's message
expect() {
    local name=$1 plusargs=$2 text=$3 result
    result=$(run_bench "$name" "$plusargs") && fail "self-test: run $name passed"
    grep -q "TILE-PORTS FAIL: .*$text" "$work/$name.log" ||
        fail "self-test: run $name did not fail on '$text': $result"
    echo "$result"
}

case ${1:-} in
    rtl)
        run_all | tee "$work/summary.txt"
        [[ ${PIPESTATUS[0]} -eq 0 ]] || fail "a run fails on the RTL ($work)"
        echo "TILE-PORTS PASS: every bench run passes with the tile monitors on"
        ;;
    selftest)
        # faults forced at the ports of tile 3
        top=tile_ports_fault_tb
        extra_files=(tests/tile_ports/fault_tb.sv)
        run_bench none "+test=smoke" || fail "self-test: the smoke run fails with no fault"
        expect tag12 "+test=smoke +fault=tag12" "tile 3: a read goes out under tag 12"
        grep -q "TILE-PORTS FAIL: tile 3: a response comes back under tag 12" "$work/tag12.log" ||
            fail "self-test: the response under tag 12 was not reported"
        expect drop "+test=smoke +fault=drop" "tile 3: the read under tag [0-9]* has not come back"
        sim_options=(--no-assertions)
        expect credit "+test=smoke +fault=credit" "tile 3: a request credit comes back with no request"
        expect task "+test=smoke +fault=task" "tile 3: task [0-9]* arrives while the tile still holds it"
        expect result "+test=smoke +fault=result" "tile 3: a result names task [0-9]*, which the tile does not hold"
        sim_options=()

        # faults planted in the RTL
        top=edgecheck_watch_tb
        extra_files=()
        plant rtl/ec_tile_walk.sv "assign tag_free = !(&tag_busy);" "assign tag_free = 1'b1;"
        expect shared_tag "+test=smoke" "a read goes out under tag [0-9]*, which has a read out"
        unplant
        # The walk's own assertion on its credits would stop this run first.
        plant rtl/ec_tile_walk.sv "credits <= CREDIT_W'(NODE_REQ_CREDITS);" "credits <= CREDIT_W'(NODE_REQ_CREDITS + 6);"
        sim_options=(--no-assertions)
        expect request_credits "+test=smoke" "requests wait in the spine's queue, above its 8 credits"
        sim_options=()
        unplant
        plant rtl/ec_sd_credits.sv "credit[tile] <= CREDIT_W'(TASK_SLOTS);" "credit[tile] <= CREDIT_W'(TASK_SLOTS + 1);"
        expect third_task "+test=smoke" "the tile holds 3 tasks"
        unplant
        plant rtl/ec_tile_walk.sv "{touched[3:0], 4'b0000};" "{touched[3:0] | 4'd1, 4'b0000};"
        expect score "+test=smoke" "scores differ from the model"
        unplant
        plant rtl/ec_tile_walk.sv "assign done_score = abort ? score_now : '0;" \
            "assign done_score = abort ? score_now : 8'h10;"
        expect free_score "+test=smoke" "a free result carries score 16"
        echo "TILE-PORTS PASS: self-test, a read under tag 12, a lost response, a credit with no request, a task or" \
            "result given twice, a shared tag, a ninth request, a third task, a wrong score and a free result with a score fail"
        ;;
    *)
        fail "usage: run.sh rtl | run.sh selftest"
        ;;
esac
