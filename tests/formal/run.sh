#!/bin/bash
set -eu
cd "$(dirname "$0")/../.."
out=${1:-build/formal}
mode=${2:-good}
mkdir -p "$out"
status=0

prove() {
  local name=$1
  local work=$out/$name
  rm -rf "$work" "$work.sby"
  mkdir -p "$work.src"
  cp tests/formal/$name.sv tests/formal/$name.sby "$work.src/"
  shift
  for file in "$@"; do
    cp "$file" "$work.src/"
  done
  # The bad case drops the rule and must fail within a bounded run long enough to open a lane
  if [ "$mode" = bad ]; then
    sed -i -e 's/^read_slang /read_slang -D BREAK_RULE /' -e 's/^mode prove/mode bmc/' -e 's/^depth .*/depth 90/' "$work.src/$name.sby"
  fi
  (cd "$work.src" && sby -f -d ../$name $name.sby >../$name.log 2>&1) || true
  local verdict
  verdict=$(grep -h -o 'DONE (\(PASS\|FAIL\|UNKNOWN\|ERROR\)' "$work.log" | tail -n 1 | cut -d'(' -f2)
  echo "$name: ${verdict:-ERROR}"
  if [ "$mode" = bad ]; then
    [ "$verdict" = FAIL ] || status=1
  else
    [ "$verdict" = PASS ] || status=1
  fi
}

# APB start that ignores apb_penable
sed -e 's/^module rob_apb (/module rob_apb_mutant (/' \
    -e 's/(!apb_penable || !apb_pready)/(1'"'"'b0 || !apb_pready)/' rtl/rob_apb.v >"$out/rob_apb_mutant.v"
grep -q "1'b0 || !apb_pready" "$out/rob_apb_mutant.v"
prove apb_setup rtl/rob_sync.v rtl/rob_apb.v "$out/rob_apb_mutant.v"

# pair_high_q inverted while no pair starts
perl -0pe 's/(      pair_high_q <= second_half;\n    end)/$1 else begin\n      pair_high_q <= ~pair_high_q;\n    end/; s/^module rob_lane_rx #/module rob_lane_rx_mutant #/m' \
    rtl/rob_lane_rx.v >"$out/rob_lane_rx_mutant.v"
grep -q "pair_high_q <= ~pair_high_q" "$out/rob_lane_rx_mutant.v"
prove lane_pair rtl/rob_sync.v rtl/rob_lane_rx.v "$out/rob_lane_rx_mutant.v"

exit $status
