#!/usr/bin/env bash
# Full sign-off: both levels to GDS, the sign-off command's whole run on each, and the project's own checks.
# An own check that fails counts as open when signoff/pending lists its key, else as failed.
#
# Order, so that it fits a session on 15 cores and 48 GiB:
#   1. the partition's layout (its views are the top's input);
#   2. side by side: the partition's whole run (CHAN_JOBS cores), and the top's layout followed by the own checks;
#   3. the top's whole run (TOP_JOBS cores), once the top's layout is built and the partition's run has passed
#      its power check: the top's power and drop checks read each partition's power from that run's folder, and
#      the top's levels check, its last, needs the partition's verdict on the same GDS, which comes hours before.
# RELEASE=1 gives both whole runs the release bars (--release).
# The wall time of each step, the whole wall time and the peak of the memory in use (sampled every 20 s from
# /proc/meminfo) go to $BUILD/signoff_logs/summary.txt.
set -u
BUILD=${BUILD:-build}
THREADS=${THREADS:-8}
CHAN_JOBS=${CHAN_JOBS:-4}
TOP_JOBS=${TOP_JOBS:-8}
RELEASE=${RELEASE:-0}
OWN_CHECKS=${OWN_CHECKS:?OWN_CHECKS lists the own checks}
logs="$BUILD/signoff_logs"
mkdir -p "$logs"
results="$logs/results.txt"
summary="$logs/summary.txt"
: >"$results"
release_flag=()
[ "$RELEASE" = 1 ] && release_flag=(--release)
start_all=$SECONDS

pending_key() {
    grep -qE "^$1[[:space:]]" signoff/pending
}

# step NAME COMMAND...: runs the command with its log, and appends PASS, OPEN or FAIL to the results
step() {
    local name=$1
    shift
    local log="$logs/$name.log"
    local start=$SECONDS
    local verdict
    "$@" >"$log" 2>&1
    local status=$?
    if [ $status -eq 0 ]; then
        verdict=PASS
    elif [ $status -eq 3 ] || pending_key "$name"; then
        verdict=OPEN
    else
        verdict=FAIL
    fi
    echo "$verdict $name $((SECONDS - start)) s" >>"$results"
    echo "$verdict $name ($((SECONDS - start)) s, from $((start - start_all)) s)"
    if [ $verdict != PASS ]; then
        tail -n 12 "$log" | sed 's/^/    /'
    fi
    [ $verdict != FAIL ]
}

# A whole run passes the step when its last line is SIGNOFF PASS, and is open (status 3) on SIGNOFF OPEN, where
# every item that failed is on the pending list.
signoff_whole() {
    local level=$1
    local jobs=$2
    local verdict_log="$logs/signoff_${level}_lines.txt"
    PYTHONUNBUFFERED=1 signoff run "signoff/$level.toml" -j "$jobs" "${release_flag[@]}" --out "$BUILD/signoff/$level" \
        | tee "$verdict_log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return "$status"
    tail -n 1 "$verdict_log" | grep -q '^SIGNOFF PASS' && return 0
    tail -n 1 "$verdict_log" | grep -q '^SIGNOFF OPEN' && return 3
    return 1
}

own_checks() {
    local check
    for check in $OWN_CHECKS; do
        step "$check" make BUILD="$BUILD" THREADS="$THREADS" "check-$check"
    done
    return 0
}

# Memory in use (total less available), sampled until the script ends
memory_sampler() {
    local peak=0 used
    while true; do
        used=$(awk '/^MemTotal:/ {t = $2} /^MemAvailable:/ {a = $2} END {print t - a}' /proc/meminfo)
        [ "$used" -gt "$peak" ] && peak=$used && echo "$peak" >"$logs/memory_peak_kib.txt"
        sleep 20
    done
}
memory_sampler &
sampler=$!
trap 'kill $sampler 2>/dev/null' EXIT

# 1. PARTITION LAYOUT
if step layout_rob_chan make BUILD="$BUILD" THREADS="$THREADS" layout-rob_chan; then
    # 2. PARTITION WHOLE RUN beside the top's layout and the own checks
    step signoff_rob_chan signoff_whole rob_chan "$CHAN_JOBS" &
    chan_run=$!
    if step layout_rob_top make BUILD="$BUILD" THREADS="$THREADS" layout-rob_top; then
        own_checks &
        checks=$!
        # 3. TOP WHOLE RUN once the partition's power is in
        while kill -0 $chan_run 2>/dev/null &&
            ! grep -qE '^(PASS|FAIL|OPEN|ERROR) +power ' "$logs/signoff_rob_chan_lines.txt" 2>/dev/null; do
            sleep 30
        done
        step signoff_rob_top signoff_whole rob_top "$TOP_JOBS"
        wait $chan_run
        wait $checks
    else
        wait $chan_run
    fi
fi

kill $sampler 2>/dev/null
peak_kib=$(cat "$logs/memory_peak_kib.txt" 2>/dev/null || echo 0)
{
    cat "$results"
    echo "wall time $(((SECONDS - start_all) / 60)) min"
    echo "peak memory in use $((peak_kib / 1024 / 1024)) GiB (sampled every 20 s)"
} >"$summary"
n_fail=$(grep -c '^FAIL' "$results")
n_open=$(grep -c '^OPEN' "$results")
n_pass=$(grep -c '^PASS' "$results")
echo "$n_pass passed, $n_fail failed, $n_open open; $(tail -n 2 "$summary" | tr '\n' ';')"
[ "$n_fail" -gt 0 ] && echo "failed: $(grep '^FAIL' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
[ "$n_open" -gt 0 ] && echo "open: $(grep '^OPEN' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
[ "$n_fail" -eq 0 ]
