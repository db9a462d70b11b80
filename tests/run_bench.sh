#!/usr/bin/env bash
# Top-level testbench runs
set -u
cd "$(dirname "$0")/.."

build=build/tb/verilator
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
runs="workload reset_core reset_echo reset_cal reset_ring pulses_in_flight loopback gate_zero ppm_fast ppm_slow table_write loop_toggle"
if [ $# -gt 0 ]; then
  runs="$*"
fi
mkdir -p "$build/logs"

now() {
  date +%s.%N
}

# Build as sign-off does, with the kit's cell and SRAM models
echo "building the bench in $build"
start=$(now)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    -DFUNCTIONAL -DUNIT_DELAY= -Mdir "$build/obj" -o rtg_tb --top-module rtg_tb \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "$srams/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$srams/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    rtl/*.sv tb/rtg_tb.sv > "$build/logs/build.log" 2>&1; then
  tail -20 "$build/logs/build.log"
  echo "build failed, see $build/logs/build.log"
  exit 1
fi
awk -v a="$start" -v b="$(now)" 'BEGIN { printf "built in %.1f s\n", b - a }'

# Run each test and judge its last line
failed=0
total=0
count=0
for run in $runs; do
  log="$build/logs/$run.log"
  run_start=$(now)
  "$build/obj/rtg_tb" "+test=$run" "+period_ns=10" > "$log" 2>&1
  seconds=$(awk -v a="$run_start" -v b="$(now)" 'BEGIN { printf "%.2f", b - a }')
  total=$(awk -v a="$total" -v b="$seconds" 'BEGIN { printf "%.2f", a + b }')
  count=$((count + 1))
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-18s %-5s %6s s  %s\n' "$run" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done
echo "total run time $total s, $failed of $count runs failed"
[ "$failed" -eq 0 ]
