#!/bin/bash
# ring_rst_n alone with a lag on the ring reset's way back into clk, in Icarus
# Usage: scripts/ring_lag_check.sh RTL_DIR OUT_DIR FILE... (files relative to RTL_DIR, in compile order)
set -uo pipefail

rtl=$1
out=$2
shift 2
mkdir -p "$out"

sources=()
for file in "$@"; do
  sources+=("$rtl/$file")
done

# Icarus names every always_comb that reads part of a packed array; the lines say nothing about the result.
# A missing synchronizer path stops the build here, so the check fails.
if ! iverilog -g2012 -s ring_lag_tb -o "$out/sim.vvp" "${sources[@]}" tests/cases/ring_lag_tb.sv \
    > "$out/build.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/build.log" | tail -n 20
  echo "RING LAG CHECK FAIL: the simulation did not build"
  exit 1
fi

start=$SECONDS
timeout 300 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
status=$?
grep -E "^(RING LAG CHECK|ring lag)" "$out/sim.log"
echo "ring lag check: $((SECONDS - start)) s of simulation, log in $out/sim.log"

if [ "$status" -ne 0 ]; then
  echo "ring lag check: the simulation stopped with status $status"
  exit 1
fi
if grep -q "^RING LAG CHECK FAIL" "$out/sim.log" || ! grep -q "^RING LAG CHECK PASS" "$out/sim.log"; then
  exit 1
fi
