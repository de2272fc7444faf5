#!/usr/bin/env bash
# Testbench build and runs

set -u
cd "$(dirname "$0")/.."

runs=(
  "+test=workload"
  "+test=reads"
  "+test=latency"
  "+test=drains"
  "+test=config"
  "+test=crc_errors"
  "+test=replay"
  "+test=resets"
  "+test=reset_min"
  "+test=link +ppm=300"
  "+test=link +ppm=-300"
)
period="+period_ns=0.7407"
simulator="${1:-verilator}"
shift || true
if [ $# -gt 0 ]; then
  selected=()
  for name in "$@"; do
    case "$name" in
      +*) selected+=("$name") ;;
      *) for entry in "${runs[@]}"; do
           case "$entry" in "+test=$name"|"+test=$name "*) selected+=("$entry") ;; esac
         done ;;
    esac
  done
  runs=("${selected[@]}")
fi

bench=(tb/fwc_tb_pkg.sv tb/fwc_ref_model.sv tb/fwc_tb_flash.sv tb/fwc_tb_host.sv tb/fwc_tb_runs.sv tb/fwc_tb.sv)
design=($(ls rtl/*.sv) $(ls rtl/macros/*.v))
build=build/tb/$simulator
mkdir -p "$build/logs"

# Build once
case "$simulator" in
  verilator)
    echo "building the testbench in $build"
    if ! verilator --binary --timing -j 4 --output-split 8000 --output-split-cfuncs 2000 --top-module fwc_tb -Mdir "$build/obj" -Wno-fatal -Wno-lint -Wno-style \
         "${bench[@]}" "${design[@]}" > "$build/build.log" 2>&1; then
      tail -20 "$build/build.log"
      echo "BUILD FAILED"
      exit 1
    fi
    ;;
  four-state)
    echo "the four-state simulator builds each run itself (tools/sim.mk)"
    ;;
  *)
    echo "unknown simulator $simulator"
    exit 2
    ;;
esac

# Run each entry, with the core clock period last
failed=0
total=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2086
    "$build/obj/Vfwc_tb" $entry $period > "$log" 2>&1
  else
    make -s -f tools/sim.mk bench-run BENCH_FILES="${bench[*]}" DESIGN_FILES="${design[*]}" \
      RUN_ARGS="$entry $period" > "$log" 2>&1
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-28s %-5s %6.1f s  %s\n' "$name" "$result" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  if [ "$result" = FAIL ]; then
    grep -m 3 "BENCH FAIL\|Error\|Fatal" "$log" | sed 's/^/    /'
  fi
done
printf 'all runs: %.1f s, %d failed\n' "$total" "$failed"
[ "$failed" -eq 0 ]
