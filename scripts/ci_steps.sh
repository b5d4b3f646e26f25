#!/usr/bin/env bash
# CI steps; each is one test, a step that can't run counts as failed
set -u
BUILD=${BUILD:-build}
THREADS=${THREADS:-8}
mkdir -p "$BUILD/ci"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log="$BUILD/ci/$name.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/    /'
    fi
}

# a signoff run passes on SIGNOFF PASS, OPEN or PARTIAL (exit 0); FAIL and ERROR exit non-zero
step lock            signoff lock
step sources_chan    signoff run signoff/rob_chan.toml --only lock,design,bench --out "$BUILD/ci/so_chan"
step sources_top     signoff run signoff/rob_top.toml --only lock,design,bench --out "$BUILD/ci/so_top"
step mutants_top     signoff run signoff/rob_top.toml --only mutants --out "$BUILD/ci/so_mutants"
step coverage_top    signoff run signoff/rob_top.toml --only coverage --out "$BUILD/ci/so_coverage_top"
step coverage_chan   signoff run signoff/rob_chan.toml --only coverage --out "$BUILD/ci/so_coverage_chan"
step formal          make BUILD="$BUILD" check-formal
step formal_bad      make BUILD="$BUILD" check-formal-bad
step reset_x         make BUILD="$BUILD" check-reset-x
step reset_x_bad     make BUILD="$BUILD" check-reset-x-bad
step reset_start     make BUILD="$BUILD" check-reset-start
step reset_faults    make BUILD="$BUILD" check-reset-faults
step vt_util_bad     make BUILD="$BUILD" check-vt-util-bad
step synth_chan      make BUILD="$BUILD" THREADS="$THREADS" "$BUILD/rob_chan/synth.v"
step place_chan      make BUILD="$BUILD" THREADS="$THREADS" "$BUILD/rob_chan/place.def"
step views_chan      make BUILD="$BUILD" THREADS="$THREADS" VIEW_STAGE=place "$BUILD/rob_chan/rob_chan_slow.lib"
step place_checks    make BUILD="$BUILD" THREADS="$THREADS" check-place-rob_chan
step equiv_chan      make BUILD="$BUILD" THREADS="$THREADS" equiv-rob_chan EQ_NETLIST="$BUILD/rob_chan/place.v"
step floorplan_chan  make BUILD="$BUILD" THREADS="$THREADS" check-floorplan-rob_chan
step early_chan      signoff run signoff/rob_chan.toml --early "$BUILD/rob_chan/place.def" --out "$BUILD/ci/early_chan"
step synth_top       make BUILD="$BUILD" THREADS="$THREADS" "$BUILD/rob_top/synth.v"
step early_top       signoff run signoff/rob_top.toml --early "$BUILD/rob_top/synth.v" --out "$BUILD/ci/early_top"

if [ ${#failures[@]} -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
