#!/usr/bin/env bash
# Every planted mutant of tests/mutants, or those named: run.sh [NAME]...
cd "$(dirname "$0")" || exit 1
names=("$@")
[[ ${#names[@]} -gt 0 ]] || names=($(ls tile_*.sh top_*.sh | sed 's/\.sh$//'))
status=0
for name in "${names[@]}"; do
    output=$(./"$name.sh" 2>&1) || status=1
    tail -n 2 <<< "$output"
done
exit $status
