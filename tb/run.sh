#!/usr/bin/env bash
# Testbench build and runs

set -u
cd "$(dirname "$0")/.."

# Each entry names its bench's top, then the plusargs
runs=(
  "fwc_tb +test=workload"
  "fwc_tb +test=reads"
  "fwc_tb +test=latency"
  "fwc_tb +test=drains"
  "fwc_tb +test=config"
  "fwc_tb +test=crc_errors"
  "fwc_tb +test=replay"
  "fwc_tb +test=resets"
  "fwc_tb +test=reset_min"
  "fwc_tb +test=link +ppm=300"
  "fwc_tb +test=link +ppm=-300"
  "fwc_tb +test=credit"
  "fwc_bank_tb +test=parked"
)
period="+period_ns=0.7407"
simulator="${1:-verilator}"
shift || true
if [ $# -gt 0 ]; then
  selected=()
  for name in "$@"; do
    case "$name" in
      +*) selected+=("fwc_tb $name") ;;
      *) for entry in "${runs[@]}"; do
           case "${entry#* }" in "+test=$name"|"+test=$name "*) selected+=("$entry") ;; esac
         done ;;
    esac
  done
  runs=("${selected[@]}")
fi

# Bench files of each top
declare -A bench
bench[fwc_tb]="tb/fwc_tb_pkg.sv tb/fwc_ref_model.sv tb/fwc_tb_flash.sv tb/fwc_tb_host.sv tb/fwc_tb_runs.sv tb/fwc_tb.sv"
bench[fwc_bank_tb]="tb/fwc_bank_tb.sv"
# BENCH_RTL_DIR and BENCH_BUILD_DIR let a check build the bench on a changed
# copy of the RTL, in a folder of its own
design=($(ls "${BENCH_RTL_DIR:-rtl}"/*.sv) $(ls rtl/macros/*.v))
build=${BENCH_BUILD_DIR:-build/tb/$simulator}
mkdir -p "$build/logs"
tops=$(for entry in "${runs[@]}"; do echo "${entry%% *}"; done | sort -u)

# Build each bench once
case "$simulator" in
  verilator)
    for top in $tops; do
      echo "building $top in $build/obj_$top"
      # shellcheck disable=SC2086
      if ! verilator --binary --timing -j 4 --output-split 8000 --output-split-cfuncs 2000 --top-module "$top" -Mdir "$build/obj_$top" -Wno-fatal -Wno-lint -Wno-style \
           ${bench[$top]} "${design[@]}" > "$build/build_$top.log" 2>&1; then
        tail -20 "$build/build_$top.log"
        echo "BUILD FAILED"
        exit 1
      fi
    done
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
  top=${entry%% *}
  args=${entry#* }
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2086
    "$build/obj_$top/V$top" $args $period > "$log" 2>&1
  else
    make -s -f tools/sim.mk bench-run BENCH_TOP="$top" BENCH_FILES="${bench[$top]}" DESIGN_FILES="${design[*]}" \
      RUN_ARGS="$args $period" > "$log" 2>&1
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
