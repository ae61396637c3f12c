#!/usr/bin/env bash
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$3
shift 3
sources=$(realpath "$@")

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $MACROS; do
  libraries+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

# eqcheck refuses paths through a link and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
cd "$(realpath "$work")"

# reference, without the scan outputs that the layout rewires
gatesyn ref --top che -G LANES="$LANES" --remove-port scan_out --findings in/findings.txt \
  $(printf -- '--lib %s ' "${libraries[@]}") -o in/ref.v $sources > ref.log 2>&1 \
  || { grep -E '^(ERROR|Warning)' ref.log | tail -20; exit 1; }

# the netlist keeps scan_out as an inner wire
perl -0pe 's/(module\s+che\s*\([^;]*?),\s*scan_out\s*\)/$1)/; s/^(\s*)output\s+\[7:0\]\s+scan_out;/$1wire [7:0] scan_out;/m' \
  "$netlist" > in/che.v
grep -q 'wire \[7:0\] scan_out;' in/che.v
cp -r "$stages" in/stages

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/che.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'che'"
  echo "verilog_design2_top: 'che'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['core_clk', 'axil_clk', 'dfe_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "clock_gates: as_enables"
  echo "hints: ['in/stages']"
  echo "threads: 4"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml

# only exit 0 is a proof, so no answer (exit 2) fails as well
set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
set -e
grep 'Verdict' eqcheck.out || tail -5 eqcheck.out
exit $status
