#!/usr/bin/env bash
# Usage: scripts/rtl_equiv.sh REVISION MODULE [SED_EXPRESSION FILE]
# Proves MODULE of the working tree's rtl/ equal, cycle for cycle, to MODULE
# of rtl/ at REVISION: both are flattened, registers are matched by name and
# the match is proven by induction. SED_EXPRESSION, applied to FILE of the
# working tree's copy, plants an error, so that the proof can be seen to fail.
set -euo pipefail
revision=$1
module=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mkdir -p "$work/gold" "$work/gate"
git archive "$revision" rtl | tar -x -C "$work/gold"
cp -r rtl "$work/gate/"
if [ $# -ge 4 ]; then
  before=$(sha1sum "$work/gate/$4")
  sed -i "$3" "$work/gate/$4"
  if [ "$before" = "$(sha1sum "$work/gate/$4")" ]; then
    echo "FAIL the expression changed nothing in $4"
    exit 1
  fi
fi

for side in gold gate; do
  sources=$(cd "$work/$side" && ls rtl/ttd_pkg.sv && ls rtl/*.sv | grep -v ttd_pkg.sv)
  (cd "$work/$side" && yosys -q -p "read_slang $(echo $sources) --top $module; hierarchy -top $module; proc; flatten; \
    async2sync; opt_clean; rename $module $side; write_rtlil $work/$side.il") \
    || { echo "FAIL synthesis of the $side side"; exit 1; }
done

if yosys -q -l "$work/equiv.log" -p "read_rtlil $work/gold.il; read_rtlil $work/gate.il; equiv_make gold gate equiv; \
    hierarchy -top equiv; equiv_simple -seq 4; equiv_induct -seq 4; equiv_status -assert" > /dev/null 2>&1; then
  grep -m 1 'proven and' "$work/equiv.log"
  echo "PASS $module equals $module at $revision"
else
  grep -m 1 -E 'proven and|ERROR' "$work/equiv.log" || true
  echo "FAIL $module differs from $module at $revision"
  exit 1
fi
