#!/bin/bash
# Landing checks: sign-off's function and coverage checks at both levels, the
# ECO revision's bench on its patched RTL and on the base, the four-state reset
# simulation, the ring reset lag simulation and their failing cases, the
# partition's flow through global placement with its floorplan check, scan
# shift simulation and the SLVT check's failing case, and the early
# constraint checks of both levels.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed 's/^/   /'
  fi
}

# the status and log of a step started in the background
finish_background() {
  wait "$1"
  local status=$?
  cat "$2"
  return $status
}

# signoff exits 0 on PARTIAL and OPEN, 1 on FAIL, 2 on ERROR
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" --out "build/signoff/ci-$name"
}

signoff_step bank-function signoff/ser_bank.toml --only lock,design,bench,mutants
signoff_step top-function signoff/zither_ser.toml --only lock,design,bench,mutants
signoff_step bank-coverage signoff/ser_bank.toml --only coverage
signoff_step top-coverage signoff/zither_ser.toml --only coverage
step reset-check make reset-check
step reset-check-bad make reset-check-bad
step ring-lag-check make ring-lag-check
step ring-lag-check-bad make ring-lag-check-bad
step ir-split-bad make ir-split-bad
# The ECO bench on the base RTL builds and runs beside the one on the patched RTL.
make eco-bench-base THREADS="$threads" > "$out/eco-bench-base.run.log" 2>&1 &
base_bench=$!
step eco-bench make eco-bench THREADS="$threads"
step eco-bench-base finish_background "$base_bench" "$out/eco-bench-base.run.log"
step bank-place make bank-place THREADS="$threads"
step bank-check make bank-check THREADS="$threads"
step scan-sim-bank make scan-sim-bank
step slvt-check-bad make slvt-check-bad SLVT_BANK_DB=build/ser_bank/6_place.odb
signoff_step bank-early signoff/ser_bank.toml --early build/ser_bank/6_place.odb
step bank-views make bank-views-placed THREADS="$threads"
step top-synth make top-synth TOP_BANK_VIEWS=build/ser_bank/views_placed THREADS="$threads"
signoff_step top-early signoff/zither_ser.toml --early build/zither_ser/1_synth.v -D bank_views=build/ser_bank/views_placed

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
