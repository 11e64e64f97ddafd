#!/usr/bin/env bash
# ============================================================================
# ci.sh              Runs the CI steps and counts the results
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failed_steps=""

# Each argument is a make target; its log goes to build/ci/TARGET.log
for target in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$target" >"build/ci/$target.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failed_steps="$failed_steps $target"
    fi
    end=$(date +%s)
    printf '%-5s %-28s %5d s\n' "$result" "$target" $((end - start))
    if [ "$result" = FAIL ]; then
        tail -n 25 "build/ci/$target.log" | sed 's/^/    /'
    fi
done

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed:$failed_steps"
    exit 1
fi
