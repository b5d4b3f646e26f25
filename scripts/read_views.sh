#!/bin/sh
views=${1:?the views folder}
logs=${2:?the folder for the logs}
sram_view=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
passed=0
failed=0

# read_view KIND FILE SETTING=VALUE...
read_view() {
    kind=$1
    file=$2
    shift 2
    if env "$@" sh scripts/read_view.sh "$kind" "$views/$file" "$logs/$file.log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

# LAYOUT
read_view gds rob_chan.gds READ_CELL=rob_chan
read_view gds rob_top.gds READ_CELL=rob_top "READ_CHILDREN=rob_chan:8 fakeregfile_128x64:22"

# ABSTRACT AND TIMING VIEWS
read_view lef rob_chan.lef READ_CELL=rob_chan
for corner in slow typical fast; do
    read_view liberty rob_chan_$corner.lib READ_CELL=rob_chan READ_LEF=$views/rob_chan.lef READ_LIBRARY=rob_chan_$corner
done

# NETLISTS
# The pair is linked as flat timing links it. Elsewhere the top is linked with the partition's timing view and
# the SRAM's, as in its layout.
read_view netlist rob_top.v READ_CELL=rob_top "READ_NETLISTS=$views/rob_top.v $views/rob_chan.v" \
    READ_LIBS=$sram_view READ_PARTITIONS=rob_chan:8
chan="READ_CELL=rob_chan READ_NETLISTS=$views/rob_chan.v"
top_libs="READ_LIBS=$sram_view $views/rob_chan_%CORNER%.lib"

# CONSTRAINTS
for mode in func shift; do
    read_view sdc rob_chan_$mode.sdc $chan
    read_view sdc rob_top_$mode.sdc READ_CELL=rob_top READ_NETLISTS=$views/rob_top.v "$top_libs"
done

# PARASITICS
for corner in slow typical fast; do
    read_view spef rob_chan_$corner.spef READ_CORNER=$corner $chan
    read_view spef rob_top_$corner.spef READ_CORNER=$corner READ_CELL=rob_top READ_NETLISTS=$views/rob_top.v "$top_libs"
done

echo "views read back: $passed passed, $failed failed"
[ $failed -eq 0 ]
