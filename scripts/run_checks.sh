#!/usr/bin/env bash
# ==========================================================================
# run_checks.sh : run make targets in turn and count verdicts
# ==========================================================================

# Every target runs even after a failure, so that one run shows them all
set -u

makefile=$1
shift

passed=0
failed=0
mkdir -p build/ci/logs

for target in "$@"; do
    log=build/ci/logs/$target.log
    start=$(date +%s)
    if make -f "$makefile" "$target" > "$log" 2>&1; then
        verdict=PASS
        passed=$((passed + 1))
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    seconds=$(( $(date +%s) - start ))
    printf '%-22s %s  (%d s)\n' "$target" "$verdict" "$seconds"
    grep -h '^SIGNOFF \|^floorplan check\|^checks \|Verdict:' "$log" | sed 's/^/    /'
    if [ "$verdict" = FAIL ]; then
        tail -15 "$log" | sed 's/^/    | /'
    fi
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
