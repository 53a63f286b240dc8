#!/usr/bin/env bash
# Bench runs in Verilator
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-$root/build/bench/verilator}
period_ns=${PERIOD_NS:-6.4}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Take the runs from the design description when it lists them
runs=()
if [ -f design.json ]; then
  mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
fi
if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t runs < <(grep -v '^#' tb/runs.txt | sed '/^\s*$/d')
fi
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Build the RTL with behavioural kit cells and the kit's SRAM models
mkdir -p "$build"
sources=(rtl/*.v tb/kit_cells.v
  "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_256x16_c2_bm_bist.v
  "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
mapfile -t bench < <(grep -v '^#' tb/shaula_eom_tb.f | sed '/^\s*$/d')
echo "building the bench in $build"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top shaula_eom_tb -Mdir "$build/obj" -o shaula_eom_tb \
    "${sources[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run each entry as sign-off does, from the project root with the period last
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9=,_.-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/shaula_eom_tb" $run +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's own closing report follows the bench's last line
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf '%-4s %-28s %6.2f s  %s\n' "$verdict" "$name" "$seconds" "$figures"
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'total run time %.2f s\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
