#!/bin/bash
# usage: rates_run.sh OUT SUMMARY JOBS SCENARIO...
out=$1
summary=$2
jobs=$3
shift 3
scenarios=("$@")
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out" || exit 1
rm -f "$out/$summary"
for scenario in "${scenarios[@]}"; do
    rm -f "$out/$scenario.verdict" "$out/$scenario.wall"
done

run_one() {
    local start
    start=$(date +%s)
    TOP_TIME_LIMIT=3600 "$here/run.sh" "$1" "$out" > "$out/$1.verdict"
    echo "$1 wall time $(($(date +%s) - start)) s" > "$out/$1.wall"
}

# the first scenario builds the testbench, and the others share it side by side
run_one "${scenarios[0]}"
if [ -x "$out/obj/Vtb_top" ] && ! grep -q 'testbench did not build' "$out/${scenarios[0]}.verdict"; then
    for scenario in "${scenarios[@]:1}"; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        TOP_KEEP_BUILD=1 run_one "$scenario" &
    done
    wait
fi

# verdicts in the order given; a scenario without one never ran
for scenario in "${scenarios[@]}"; do
    if [ -s "$out/$scenario.verdict" ]; then
        cat "$out/$scenario.verdict"
    else
        echo "FAIL $scenario: not run"
    fi >> "$out/$summary"
done
echo "rate scenarios:"
cat "$out/$summary"
for scenario in "${scenarios[@]}"; do
    grep -H '^train:\|^train capture\|^receiver aligned' "$out/$scenario/run.log" 2>/dev/null | sed "s|^$out/||; s|/run.log:| |"
    cat "$out/$scenario.wall" 2>/dev/null
done
