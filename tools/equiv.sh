#!/usr/bin/env bash
# Usage: tools/equiv.sh NETLIST STAGES_DIR RTL_FILES...
set -euo pipefail
netlist=$1
stages=$2
shift 2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
)

# eqcheck refuses paths through the build link and inputs in its own folder.
work=$(realpath -m build/equiv)
rm -rf "$work"
mkdir -p "$work/in"
gatesyn ref --top pienza_stw $(printf -- "--lib %s " "${libs[@]}") -o "$work/in/ref.v" --findings "$work/findings.txt" "$@"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# Scan enable is held low, and the ring's bond pads, corners and fillers carry
# no logic.
cat > "$work/job.yaml" <<JOB
input_paths: ['in/ref.v', 'in/net.v']
verilog_design1_top: pienza_stw
verilog_design2_top: pienza_stw
liberty_files: [$(IFS=,; echo "${libs[*]}" | sed 's/,/, /g')]
clock: [clk, adc_clk, spi_sclk]
control_rule: off
ignored_cells: [bondpad_70x70, sg13g2_Corner, sg13g2_Filler200, sg13g2_Filler400, sg13g2_Filler1000, sg13g2_Filler2000, sg13g2_Filler4000, sg13g2_Filler10000]
constants: {scan_en: 0}
golden_x: free
coarse_cells: true
hints: ['in/stages']
report_json: report.json
log_file: equiv.log
budget_wall_s: 900
threads: 8
JOB

cd "$work"
eqcheck --config job.yaml
