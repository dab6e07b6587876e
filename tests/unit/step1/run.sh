#!/usr/bin/env bash
# Builds and runs the step-1 unit testbench in Verilator; exits non-zero unless it passes
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=${1:-build/unit/step1}
mkdir -p "$build"

python3 tests/unit/step1/golay_seeds.py

verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal \
  --x-assign unique --x-initial unique \
  --top-module step1_tb -f tests/unit/step1/files.f \
  --Mdir "$build/obj" -o step1_tb > "$build/build.log" 2>&1

status=0
for seed in 1 2; do
  "$build/obj/step1_tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$build/run_$seed.log" 2>&1 || status=1
  result=$(grep -v '^- ' "$build/run_$seed.log" | tail -n 2 || true)
  echo "seed $seed: $result" | tr '\n' ' '
  echo
  if [ "$(echo "$result" | tail -n 1)" != "BENCH PASS" ]; then
    echo "step1 unit bench failed with seed $seed, see $build/run_$seed.log"
    status=1
  fi
done
exit $status
