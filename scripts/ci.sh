#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=""

# record one check's outcome
note() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: PASS $1"
  else
    failed=$((failed + 1))
    failures="$failures $1"
    echo "ci: FAIL $1 (see $out/$1.log)"
    tail -25 "$out/$1.log"
  fi
}

# run one check into its own log
check() {
  local name=$1
  shift
  echo "ci: start $name"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  # an open or partial verdict exits 0; a FAIL or ERROR verdict exits non-zero
  note "$name" "$status"
}

# check the reference model first, it takes seconds
check model python3 model/check_model.py

# run the function checks of both levels beside the flow
check_bg() {
  local name=$1
  shift
  ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.status" ) &
}
check_bg function_sc signoff run signoff/ptd_sc.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_sc" -j 3
check_bg function_top signoff run signoff/ptd_top.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_top" -j 3

# place the partition through global placement and scan (the floorplan target check runs inside)
check flow_sc make ci-flow THREADS=8
check synth_top make synth-top THREADS=8 PARTITION_VIEWS=trial

# judge constraints and taps before routing
check early_sc signoff run signoff/ptd_sc.toml --early build/ptd_sc/3_2_scan_stitch.odb --out "$out/early_sc"
check early_top signoff run signoff/ptd_top.toml --early build/ptd_top/synth.v --out "$out/early_top"

# collect the background checks
wait
for name in function_sc function_top; do
  status=$(cat "$out/$name.status" 2>/dev/null || echo 1)
  note "$name" "$status"
done

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "ci: failed:$failures"
  exit 1
fi
