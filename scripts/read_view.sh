#!/bin/sh
kind=$1
file=$2
log=$3
limit=${READ_TIMEOUT:-1800}
mkdir -p "$(dirname "$log")"

# READER
case $kind in
    gds)
        timeout "$limit" klayout -zz -r scripts/read_gds.py -rd gds_file="$file" -rd top_cell="$READ_CELL" \
            -rd children="${READ_CHILDREN:-}" >"$log" 2>&1 ;;
    lef | liberty)
        READ_KIND=$kind READ_FILE=$file timeout "$limit" openroad -no_init -exit scripts/read_view.tcl >"$log" 2>&1 ;;
    sdc | spef | netlist)
        READ_KIND=$kind READ_FILE=$file timeout "$limit" sta -no_splash -exit scripts/read_view.tcl >"$log" 2>&1 ;;
    *)
        echo "FAIL $kind $(basename "$file"): no reader for this kind"
        exit 1 ;;
esac
status=$?

# VERDICT
# The reader's own PASS line is needed, and the log must hold no name that matched nothing. The timer warns of a
# constraint or a SPEF net that names nothing and goes on, so those warnings are counted here. Fillers and tap
# cells have no timing view, so their black boxes are expected.
verdict=$(grep -m 1 -E "^(PASS|FAIL) $kind " "$log")
unmatched=$(grep -E "not found|no valid objects|STA-0349|STA-0473" "$log" \
    | grep -vE "module (FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* not found\. Creating black box")
if [ -n "$unmatched" ]; then
    echo "FAIL $kind $(basename "$file"): $(echo "$unmatched" | wc -l) warnings of names that match nothing, the first: $(echo "$unmatched" | head -n 1)"
    exit 1
fi
case $verdict in
    PASS*)
        if [ $status -eq 0 ]; then
            echo "$verdict"
            exit 0
        fi
        echo "FAIL $kind $(basename "$file"): the reader exited with $status after its PASS line, see $log" ;;
    FAIL*)
        echo "$verdict" ;;
    *)
        if [ $status -eq 124 ]; then
            echo "FAIL $kind $(basename "$file"): the reader timed out after $limit s, see $log"
            exit 1
        fi
        error=$(grep -m 1 -iE "error" "$log")
        echo "FAIL $kind $(basename "$file"): the reader stopped with $status and no verdict, ${error:-no error line}, see $log" ;;
esac
exit 1
