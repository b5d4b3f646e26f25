#!/bin/sh
build=${BUILD:-build}
out=${CHECKS:-$build/checks}/flat_cases
cases=tests/cases/flat_checks_bad
status=0

# Each case must make its check exit non-zero with a FAIL line that matches the pattern.
expect_failure() {
    name=$1
    expected=$2
    shift 2
    mkdir -p "$out"
    log=$out/$name.log
    if ${MAKE:-make} --no-print-directory -f scripts/checks_flat.mk BUILD="$build" CHECKS="$out/$name" "$@" \
        >"$log" 2>&1; then
        echo "FAIL case $name: the check passed, see $log"
        status=1
    elif grep -qE "^FAIL +$expected" "$log"; then
        echo "PASS case $name: $(grep -m 1 -E "^FAIL +$expected" "$log")"
    else
        echo "FAIL case $name: no line 'FAIL $expected' in $log"
        status=1
    fi
}

expect_failure missing_spef "inputs: $cases/no_such.spef" check-flat TOP_SPEF=$cases/no_such.spef
expect_failure foreign_spef "flat/func_slow/parasitics" check-flat FLAT_SESSIONS=func_slow CHAN_SPEF=$cases/foreign.spef
expect_failure slow_tag_input "flat/func_slow/setup +worst [^,]* at u_chan_2/" check-flat FLAT_SESSIONS=func_slow \
    FLAT_EXTRA_SDC=$cases/slow_tag_input.sdc
expect_failure slow_sram "flat/func_slow/sram_launched_setup +worst [^ ]* ps from u_half_1.u_data_5.u_mem/" check-flat \
    FLAT_SESSIONS=func_slow FLAT_EXTRA_SDC=$cases/slow_sram.sdc
expect_failure slow_lane_clock "clocks/slow/rclk_11 " check-clocks CLOCK_CORNERS=slow \
    FLAT_EXTRA_SDC=$cases/slow_lane_clock.sdc
expect_failure slow_pointer_bit "gray/slow/u_chan_3/lane1 " check-gray GRAY_CORNERS=slow \
    FLAT_EXTRA_SDC=$cases/slow_pointer_bit.sdc
exit $status
