#!/usr/bin/env bash
# ============================================================================
# ci.sh              Runs make targets in parallel lanes, counts results
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
log_dir=${LOG_DIR:-build/ci}
mkdir -p "$log_dir"

# Each argument is a lane: make variables first, then make targets, run in
# order. Lanes run side by side, each with its own pinned thread counts, and
# a target's log goes to LOG_DIR/TARGET.log (build/ci unless set).
run_lane() {
    local lane=$1
    local settings=()
    local word start end result
    for word in $lane; do
        if [[ $word == *=* ]]; then
            settings+=("$word")
            continue
        fi
        start=$(date +%s)
        if make --no-print-directory "${settings[@]}" "$word" >"$log_dir/$word.log" 2>&1; then
            result=PASS
        else
            result=FAIL
        fi
        end=$(date +%s)
        printf '%-5s %-28s %5d s\n' "$result" "$word" $((end - start)) >"$log_dir/$word.result"
    done
}

targets=()
pids=()
for lane in "$@"; do
    for word in $lane; do
        [[ $word == *=* ]] || targets+=("$word")
    done
    rm -f $(for word in $lane; do [[ $word == *=* ]] || echo "$log_dir/$word.result"; done)
    run_lane "$lane" &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

# A target without a result did not run, and counts as failed.
passed=0
failed=0
failed_steps=""
for target in "${targets[@]}"; do
    if [ -f "$log_dir/$target.result" ]; then
        cat "$log_dir/$target.result"
    else
        printf '%-5s %-28s %5s\n' FAIL "$target" "-"
    fi
    if grep -q '^PASS' "$log_dir/$target.result" 2>/dev/null; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failed_steps="$failed_steps $target"
        tail -n 25 "$log_dir/$target.log" 2>/dev/null | sed 's/^/    /'
    fi
done

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed:$failed_steps"
    exit 1
fi
