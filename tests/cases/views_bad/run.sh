#!/bin/sh
views=${1:?the views folder}
out=${2:?the folder for the cases}
cases=tests/cases/views_bad
sram_view=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
status=0

# first_half FILE COPY
first_half() {
    head -c $(($(stat -c %s "$1") / 2)) "$1" >"$2"
}

# expect_failure CASE KIND FILE PATTERN SETTING=VALUE...: the reader must fail with a FAIL line that matches
expect_failure() {
    name=$1
    kind=$2
    file=$3
    expected=$4
    shift 4
    result=$(env "$@" sh scripts/read_view.sh "$kind" "$file" "$out/$name/$(basename "$file").log")
    if [ $? -eq 0 ]; then
        echo "FAIL case $name: the view was read cleanly"
        status=1
    elif echo "$result" | grep -qE "^FAIL $kind $(basename "$file"): .*$expected"; then
        echo "PASS case $name: $(echo "$result" | head -n 1)"
    else
        echo "FAIL case $name: no FAIL line with '$expected'"
        echo "$result" | sed 's/^/    /'
        status=1
    fi
}

for name in truncated_gds truncated_lef truncated_liberty missing_port foreign_spef lone_top; do
    mkdir -p "$out/$name"
done

first_half "$views/rob_chan.gds" "$out/truncated_gds/rob_chan.gds"
expect_failure truncated_gds gds "$out/truncated_gds/rob_chan.gds" "unreadable" READ_CELL=rob_chan

first_half "$views/rob_chan.lef" "$out/truncated_lef/rob_chan.lef"
expect_failure truncated_lef lef "$out/truncated_lef/rob_chan.lef" "no verdict" READ_CELL=rob_chan

first_half "$views/rob_chan_slow.lib" "$out/truncated_liberty/rob_chan_slow.lib"
expect_failure truncated_liberty liberty "$out/truncated_liberty/rob_chan_slow.lib" "no verdict" READ_CELL=rob_chan \
    READ_LEF="$views/rob_chan.lef" READ_LIBRARY=rob_chan_slow

cat "$views/rob_chan_func.sdc" $cases/missing_port.sdc >"$out/missing_port/rob_chan_func.sdc"
expect_failure missing_port sdc "$out/missing_port/rob_chan_func.sdc" "port 'lane_rdata\[128\]' not found" \
    READ_CELL=rob_chan READ_NETLISTS="$views/rob_chan.v"

cp tests/cases/flat_checks_bad/foreign.spef "$out/foreign_spef/rob_chan_slow.spef"
expect_failure foreign_spef spef "$out/foreign_spef/rob_chan_slow.spef" "net clk not found" \
    READ_CELL=rob_chan READ_NETLISTS="$views/rob_chan.v"

expect_failure lone_top netlist "$views/rob_top.v" "module rob_chan not found" READ_CELL=rob_top \
    READ_NETLISTS="$views/rob_top.v" READ_LIBS="$sram_view" READ_PARTITIONS=rob_chan:8

exit $status
