#!/usr/bin/env bash
# Usage: tools/equiv.sh NETLIST STAGES_DIR RTL_FILES...
set -euo pipefail
netlist=$1
stages=$2
shift 2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# eqcheck refuses paths through the build link and inputs in its own folder.
work=$(realpath -m build/equiv)
rm -rf "$work"
mkdir -p "$work/in"

# LIBRARIES
# eqcheck takes every cell marked pad_cell for a black box, so the port
# constant scan_en = 0 stopped at the input pad and the scan flops' select was
# free. The copy without that mark reads the pads by their functions
# (p2c = pad, pad = c2p).
io_lib=$work/in/sg13g2_io_slow.lib
sed -e '/^ *pad_cell *: *true *;/d' $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib > "$io_lib"
libs=(
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    $io_lib
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
)

# REFERENCE
gatesyn ref --top pienza_stw $(printf -- "--lib %s " "${libs[@]}") --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/findings.txt" "$@"
cp -r "$stages" "$work/in/stages"

# NETLIST
# Scan outputs come off the compare, and the bond pads go, since a pin of an
# ignored cell on a port net reads as a second driver.
perl -0pe '
    s/(module\s+pienza_stw\s*\()([^;]*?)\);/my ($head, $ports) = ($1, $2); $ports =~ s{,\s*scan_out\b|\bscan_out\s*,}{}; "$head$ports);"/e;
    s/^\s*output\s+\[2:0\]\s+scan_out\s*;/ wire [2:0] scan_out;/m;
    s/^\s*bondpad_70x70\s[^;]*;\n//mg;
' "$netlist" > "$work/in/net.v"
if grep -q -E "^\s*output\s.*\bscan_out\b|^\s*bondpad_70x70\s" "$work/in/net.v"; then
    echo "equiv: scan_out or a bond pad is still in the netlist copy" >&2
    exit 1
fi

# JOB
# Registers are free in mode replace, because synthesis removes registers that
# nothing reads and the strict mode then finds no partner for them.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: pienza_stw
verilog_design2_top: pienza_stw
liberty_files: [$(IFS=,; echo "${libs[*]}" | sed 's/,/, /g')]
mode: replace
clock: [clk, adc_clk, spi_sclk]
control_rule: off
constants: {scan_en: 0}
ignored_cells: [bondpad_70x70, sg13g2_Corner, sg13g2_Filler200, sg13g2_Filler400, sg13g2_Filler1000, sg13g2_Filler2000, sg13g2_Filler4000, sg13g2_Filler10000]
golden_x: free
coarse_cells: true
hints: ['in/stages']
report_json: report.json
log_file: equiv.log
budget_wall_s: 1800
threads: ${EQUIV_THREADS:-8}
JOB

cd "$work"
eqcheck --config job.yaml
