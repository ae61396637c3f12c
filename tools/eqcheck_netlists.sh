#!/usr/bin/env bash
set -euo pipefail

frozen=$(realpath "$1")
netlist=$(realpath "$2")
work=$3

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $MACROS; do
  libraries+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

# eqcheck refuses paths through a link and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
cd "$(realpath "$work")"
cp "$frozen" in/frozen.v
cp "$netlist" in/che.v

# both netlists keep scan_out as an output: scan_en held at 0 holds it low in each, so it is
# compared like every other port. Registers keep their names through an ECO, so they are paired.
{
  echo "input_paths:"
  echo "  - ['in/frozen.v']"
  echo "  - ['in/che.v']"
  echo "verilog_design1_top: 'che'"
  echo "verilog_design2_top: 'che'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "registers: paired"
  echo "clock: ['core_clk', 'axil_clk', 'dfe_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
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
