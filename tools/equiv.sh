#!/usr/bin/env bash
# Equivalence of a netlist with its RTL
#
# equiv.sh WORK_DIR TOP NETLIST HINTS_DIR CLOCKS RESETS RTL_FILES...
# RESETS lists PORT=LEVEL pairs, or is empty.
# Boxes: every macro model in rtl/macros, and fwc_bank below the top.
# Exit 0 only on a proof.

set -u -o pipefail
work=$1
top=$2
netlist=$3
hints=$4
clocks=$5
resets=$6
shift 6
root=$(pwd)

# eqcheck refuses symbolic links in its paths and inputs in its own folder
work=$(readlink -f "$work")
rm -rf "$work"
mkdir -p "$work/in"
echo "Equivalence of $netlist with the RTL of $top in $work"

# Reference: the RTL as one flat module, without the scan outputs
boxes=(--blackbox fakeram7_64x256 --blackbox fakeregfile_128x64)
if [ "$top" != fwc_bank ]; then
  boxes+=(--blackbox fwc_bank)
fi
if ! gatesyn ref --top "$top" "${boxes[@]}" --remove-port scan_out --findings "$work/in/ref.findings" \
     -o "$work/in/ref.v" "$@" rtl/macros/*.v > "$work/ref.log" 2>&1; then
  tail -5 "$work/ref.log"
  echo "EQUIV FAIL: no reference"
  exit 1
fi
grep -E '^(x|undriven|warning) ' "$work/in/ref.findings" | sed 's/^/  reference: /'

# Candidate: the netlist without its scan outputs
sed -e '0,/^ *scan_out,$/{/^ *scan_out,$/d}' \
    -e 's/^\( *\)output \(\[[0-9]*:0\] \)\{0,1\}scan_out;/\1wire \2scan_out;/' \
    "$netlist" > "$work/in/net.v"
if grep -q '^ *output.* scan_out;' "$work/in/net.v"; then
  echo "EQUIV FAIL: scan_out is still an output of the candidate"
  exit 1
fi
cp -r "$hints" "$work/in/stages"

# The synthesis stages name the boxes too, so give them their ports
for stage in "$work"/in/stages/*.v; do
  cat "$work/in/ref.v.boxes" >> "$stage"
done

# Kit libraries at SS, without the macros, which are boxes
libraries=$(cd "$root" && echo 'source flow/kit.tcl; puts [join [kit_cell_libs SS] ,]' | tclsh)
libraries="'${libraries//,/\', \'}'"
clock_list="'${clocks// /\', \'}'"

# With several clocks the pulse guard is off, and crossings are left to sign-off
guard=""
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  guard="control_rule: off"
fi

# Resets, held at their active level as the run starts
reset_line=""
if [ -n "$resets" ]; then
  reset_line="reset: {$(echo $resets | sed 's/=/: /g; s/ \([^ :]*:\)/, \1/g')}
reset_cycles: ${EQUIV_RESET_CYCLES:-8}"
fi

# Job: functional mode with the scan inputs held
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: replace
golden_x: ${EQUIV_GOLDEN_X:-free}
coarse_cells: true
clock: [$clock_list]
$guard
$reset_line
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_BUDGET_S:-2400}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

start=$(date +%s)
cd "$work"
eqcheck --config job.yaml > run.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -h 'Verdict' run.log | tail -1 | sed 's/^.*Verdict/Verdict/' | cut -c1-400
if [ $status -eq 0 ]; then
  echo "EQUIV PASS: $top in $seconds s"
else
  echo "EQUIV FAIL: $top, exit $status after $seconds s"
fi
exit $status
