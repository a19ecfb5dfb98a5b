#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
root=$PWD
work=$root/build/rate
jobs=${RATE_JOBS:-4}
depths=(1 2 3 4)

rm -rf "$work"
mkdir -p "$work"

# BUILD
build() {
  local depth=$1
  local dir=$work/depth$depth
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  sed -i "s/^\(  parameter int RETURN_DEPTH = \)[0-9]\+/\1$depth/" "$dir/rtl/smem.sv"
  if ! grep -q "^  parameter int RETURN_DEPTH = $depth$" "$dir/rtl/smem.sv"; then
    echo "RETURN_DEPTH default not found in rtl/smem.sv" >&2
    return 1
  fi
  local sources
  mapfile -t sources < <(sed "s|^rtl/|$dir/rtl/|" flow/rtl_files.txt)
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --x-initial unique --x-assign unique --top-module smem_tb --Mdir "$dir/obj" -o bench -j "$jobs" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    tb/models/fakeram_256x128.sv tests/models/ICGx1_ASAP7_75t_L.sv "${sources[@]}" tb/smem_tb.sv
}

pids=()
for depth in "${depths[@]}"; do
  build "$depth" > "$work/build_d$depth.log" 2>&1 &
  pids+=($!)
done
failed=0
for index in "${!depths[@]}"; do
  if ! wait "${pids[$index]}"; then
    echo "build for RETURN_DEPTH ${depths[$index]} failed, see $work/build_d${depths[$index]}.log" >&2
    failed=1
  fi
done
[ "$failed" -eq 0 ] || exit 1

# RUN
# The bench finds its case files relative to the project root, so every run starts there.
printf '%-13s %-26s %s\n' RETURN_DEPTH "cycles/vector, one round" "cycles/vector, two rounds"
for depth in "${depths[@]}"; do
  log=$work/run_d$depth.log
  "$work/depth$depth/obj/bench" +verilator+seed+1 +test=workload +two_round_stream +period_ns=0.909 > "$log" 2>&1 || true
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    echo "RETURN_DEPTH $depth: the workload run did not pass, see $log" >&2
    failed=1
    continue
  fi
  one=$(awk '$1 == "FIGURE" && $2 == "indexed_cycles_per_vector" { print $3 }' "$log")
  two=$(awk '$1 == "FIGURE" && $2 == "two_round_cycles_per_vector" { print $3 }' "$log")
  printf '%-13s %-26s %s\n' "$depth" "$one" "$two"
done
exit "$failed"
