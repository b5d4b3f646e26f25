#!/usr/bin/env bash
# CI steps; each is one test, a step that can't run counts as failed.
# Steps that share no input run side by side in chains; the steps of a chain run in order.
set -u
BUILD=${BUILD:-build}
THREADS=${THREADS:-8}
mkdir -p "$BUILD/ci"
results="$BUILD/ci/results.txt"
: >"$results"
start_all=$SECONDS

step() {
    local name=$1
    shift
    local log="$BUILD/ci/$name.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "PASS $name $((SECONDS - start))" >>"$results"
        echo "PASS $name ($((SECONDS - start)) s, from $((start - start_all)) s)"
    else
        echo "FAIL $name $((SECONDS - start))" >>"$results"
        {
            echo "FAIL $name ($((SECONDS - start)) s, from $((start - start_all)) s), last lines of $log:"
            tail -n 15 "$log" | sed 's/^/    /'
        }
    fi
}

# CHAINS
# a signoff run passes on SIGNOFF PASS, OPEN or PARTIAL (exit 0); FAIL and ERROR exit non-zero
sources() {
    step lock            signoff lock
    step sources_chan    signoff run signoff/rob_chan.toml --only lock,design,bench -j 2 --out "$BUILD/ci/so_chan"
    step sources_top     signoff run signoff/rob_top.toml --only lock,design,bench -j 2 --out "$BUILD/ci/so_top"
}

mutants() {
    step mutants_top     signoff run signoff/rob_top.toml --only mutants -j 4 --out "$BUILD/ci/so_mutants"
}

coverage() {
    step coverage_top    signoff run signoff/rob_top.toml --only coverage -j 2 --out "$BUILD/ci/so_coverage_top"
    step coverage_chan   signoff run signoff/rob_chan.toml --only coverage -j 2 --out "$BUILD/ci/so_coverage_chan"
}

own_sims() {
    step formal          make BUILD="$BUILD" check-formal
    step formal_bad      make BUILD="$BUILD" check-formal-bad
    step reset_x         make BUILD="$BUILD" check-reset-x
    step reset_x_bad     make BUILD="$BUILD" check-reset-x-bad
    step reset_start     make BUILD="$BUILD" check-reset-start
    step reset_faults    make BUILD="$BUILD" check-reset-faults
    step vt_util_bad     make BUILD="$BUILD" check-vt-util-bad
    step rate_held       make BUILD="$BUILD" check-rate-held
    step rate_ahead      make BUILD="$BUILD" check-rate-ahead
}

# The top's early run reads the partition's placed views, so it follows them.
partition() {
    step synth_chan      make BUILD="$BUILD" THREADS="$THREADS" "$BUILD/rob_chan/synth.v"
    step synth_top       make BUILD="$BUILD" THREADS="$THREADS" "$BUILD/rob_top/synth.v"
    step place_chan      make BUILD="$BUILD" THREADS="$THREADS" "$BUILD/rob_chan/place.def"
    step views_chan      make BUILD="$BUILD" THREADS="$THREADS" VIEW_STAGE=place "$BUILD/rob_chan/rob_chan_slow.lib"
    step early_top       signoff run signoff/rob_top.toml --early "$BUILD/rob_top/synth.v" -j 2 --out "$BUILD/ci/early_top" &
    local early_top=$!
    step place_checks    make BUILD="$BUILD" THREADS="$THREADS" check-place-rob_chan
    step equiv_chan      make BUILD="$BUILD" THREADS="$THREADS" equiv-rob_chan EQ_NETLIST="$BUILD/rob_chan/place.v"
    step floorplan_chan  make BUILD="$BUILD" THREADS="$THREADS" check-floorplan-rob_chan
    step early_chan      signoff run signoff/rob_chan.toml --early "$BUILD/rob_chan/place.def" -j 2 --out "$BUILD/ci/early_chan"
    wait $early_top
}

chains=()
for chain in sources mutants coverage own_sims partition; do
    $chain &
    chains+=($!)
done
wait "${chains[@]}"

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
if [ "$failed" -gt 0 ]; then
    echo "failed steps: $(grep '^FAIL' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed in $(((SECONDS - start_all) / 60)) min"
[ "$failed" -eq 0 ] && [ "$passed" -eq 24 ]
