#!/bin/bash
# CI checks, run side by side; each writes its log under build/ci.
set -u
cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"
results=build/ttd_channel/results/ihp-sg13g2/ttd_channel/base
top_results=build/iguazu_ttd/results/ihp-sg13g2/iguazu_ttd/base

start() {
  local name=$1
  shift
  ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.rc" ) &
}

# FUNCTION
start model python3 -m unittest model.test_model
start cases bash -c "python3 tests/cases/generate.py --check && python3 tests/cases/generate_holds.py --check && python3 tests/cases/generate_steady.py --check"
start bench_top signoff run signoff/iguazu_ttd.toml --only lock,design,bench,coverage,mutants -j 3 --out "$out/signoff_iguazu_ttd"
start compare bash -c "make partition-compare && make partition-compare-broken"
start bench_channel signoff run signoff/ttd_channel.toml --only lock,design,bench,coverage,mutants -j 3 --out "$out/signoff_ttd_channel"

# FLOW
# The partition is placed; its constraints and taps are judged on the placed
# database, and the placed design is held to the floorplan and scan targets.
start flow_channel bash -c "make place-ttd_channel \
  && signoff run signoff/ttd_channel.toml --early $results/3_place.odb --out $out/early_ttd_channel \
  && make check-floorplan-ttd_channel \
  && make check-floorplan-broken-ttd_channel"

# The top's database step needs the partition's abstract, which CI does not
# build, so CI stops the top at the synthesized netlist.
start flow_top bash -c "make --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/iguazu_ttd/config.mk $PWD/$top_results/1_2_yosys.v \
  && signoff run signoff/iguazu_ttd.toml --early $top_results/1_2_yosys.v --out $out/early_iguazu_ttd"

wait

passed=0
failed=0
for rc in "$out"/*.rc; do
  name=$(basename "$rc" .rc)
  if [ "$(cat "$rc")" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (log: $out/$name.log)"
    tail -n 20 "$out/$name.log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
