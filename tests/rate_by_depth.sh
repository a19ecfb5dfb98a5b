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
  # The two-block bench names its blocks' depth, so its copy here takes this one.
  sed "s/^\(      \.RETURN_DEPTH (\)[0-9]\+)/\1$depth)/" tb/smem_array_tb.sv > "$dir/smem_array_tb.sv"
  if ! grep -q "^      \.RETURN_DEPTH ($depth)$" "$dir/smem_array_tb.sv"; then
    echo "RETURN_DEPTH of the blocks not found in tb/smem_array_tb.sv" >&2
    return 1
  fi
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --x-initial unique --x-assign unique --top-module smem_array_tb --Mdir "$dir/array_obj" -o array -j "$jobs" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    tb/models/fakeram_256x128.sv tests/models/ICGx1_ASAP7_75t_L.sv "${sources[@]}" "$dir/smem_array_tb.sv"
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
# One block alone takes every vector it can; the two blocks of the array bench
# sit behind a sequencer that keeps the rule of the interface note.
printf '%-13s %-26s %-27s %s\n' RETURN_DEPTH "one block, one round" "one block, two rounds" "array, one round"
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
  array_log=$work/array_d$depth.log
  "$work/depth$depth/array_obj/array" +verilator+seed+1 +verilator+quiet > "$array_log" 2>&1 || true
  # The bench asserts the five-cycle gap of the rule. With one entry a vector
  # waits for it, so at depth 1 the run must fail on that gap and nothing else.
  note=""
  if [ "$depth" -eq 1 ]; then
    if grep -q '^PASS' "$array_log" || ! grep -Eq '^FAIL smem_array_tb: block [0-9]+ took .* cycles after the one before, expected 5 ' "$array_log" \
       || grep '^error: ' "$array_log" | grep -vq 'cycles after the one before, expected 5'; then
      echo "RETURN_DEPTH 1: the two-block run did not fail on the stream gap alone, see $array_log" >&2
      failed=1
      continue
    fi
    note=" (gap check fails, as it must)"
  elif ! grep -qx 'PASS smem_array_tb' "$array_log" || grep -q '^FAIL' "$array_log"; then
    echo "RETURN_DEPTH $depth: the two-block run did not pass, see $array_log" >&2
    failed=1
    continue
  fi
  # Every block must give the same figure, or the column would hide a difference.
  array=$(awk '$1 == "FIGURE" && $2 == "block" && $9 ~ /^[0-9]+\.[0-9]+$/ { print $9 }' "$array_log" | sort -u)
  if [ -z "$array" ] || [ "$(echo "$array" | wc -l)" -ne 1 ] || [ -z "$one" ] || [ -z "$two" ]; then
    echo "RETURN_DEPTH $depth: a figure is missing or the blocks differ, see $log and $array_log" >&2
    failed=1
    continue
  fi
  printf '%-13s %-26s %-27s %s\n' "$depth" "$one" "$two" "$array$note"
done
exit "$failed"
