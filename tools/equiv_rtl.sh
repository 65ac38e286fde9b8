#!/usr/bin/env bash
# Usage: tools/equiv_rtl.sh WORK_DIR MODE GOLDEN_RTL_DIR CANDIDATE_RTL_DIR
# MODE is paired, or one of eqcheck's modes for free registers.
set -euo pipefail
work=$(realpath -m "$1")
mode=$2
golden_dir=$(realpath "$3")
candidate_dir=$(realpath "$4")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# eqcheck refuses paths through a link and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"

# LIBRARIES
# The pads are read by their functions, as in equiv.sh, so that scan_en = 0
# reaches the clock gates behind its input pad.
io_lib=$work/in/sg13g2_io_slow.lib
sed -e '/^ *pad_cell *: *true *;/d' $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib > "$io_lib"
libs=(
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    $io_lib
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
)

# GOLDEN
# The reference form: word-level cells, nothing optimised.
gatesyn ref --top pienza_stw $(printf -- "--lib %s " "${libs[@]}") \
    -o "$work/in/golden.v" --findings "$work/golden_findings.txt" "$golden_dir"/*.v > "$work/golden.log" 2>&1 \
    || { tail -20 "$work/golden.log"; exit 1; }

# CANDIDATE
# The checker takes no word-level cells on the candidate's side, so the
# candidate is synthesis's first bit-level stage: generic gates and
# registers, read as written and kept, with the library clock gates as cells.
cat > "$work/candidate.tcl" <<SCRIPT
$(printf 'read_liberty %s\n' "${libs[@]}")
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top pienza_stw $(ls "$candidate_dir"/*.v | tr '\n' ' ')
link_design pienza_stw
synthesize -dump blast=$work/in/candidate.gates.v -stop_after blast
SCRIPT
gatesyn "$work/candidate.tcl" > "$work/candidate.log" 2>&1 || { tail -20 "$work/candidate.log"; exit 1; }
test -s "$work/in/candidate.gates.v" || { echo "equiv_rtl: no candidate netlist" >&2; exit 1; }

# JOB
# The library clock gates of either side stand for the load enables of the
# flip-flops that they clock, which is how the gated banks are compared with
# release 2.0's hold multiplexers. With three clocks the control rule is off.
case $mode in
    paired) claim="registers: paired" ;;
    reset|twoway|replace) claim=$'mode: '$mode$'\nreset: {rst_n: 0}\nreset_cycles: 2' ;;
    *) claim="mode: $mode" ;;
esac
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.gates.v', 'in/golden.v.boxes']
verilog_design1_top: pienza_stw
verilog_design2_top: pienza_stw
liberty_files: [$(IFS=,; echo "${libs[*]}" | sed 's/,/, /g')]
$claim
clock: [clk, adc_clk, spi_sclk]
control_rule: off
constants: {scan_en: 0}
clock_gates: as_enables
golden_x: free
coarse_cells: true
fine_cells: both
report_json: report.json
log_file: equiv.log
budget_wall_s: 1800
threads: ${EQUIV_THREADS:-4}
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|diagnosis' run.log | sed 's/^\[[^]]*\] \[info\] \[eqcheck\] //' || true

# SUMMARY
# One line with the verdict, the mode and each let-off of the pass, then the
# registers left without a partner.
python3 - "$mode" "$status" > summary.txt <<'REPORT' || echo "equiv_rtl: no report from the checker (exit $status)" > summary.txt
import json, sys
mode, status = sys.argv[1], sys.argv[2]
report = json.load(open("report.json"))
strictness = report["mode"]["strictness"]
claim = "register by register" if strictness == "strict" else "registers free"
let_off = "; ".join(report.get("assumes") or ["nothing"])
print(f"equiv_rtl: {report['verdict']} (exit {status}), mode {strictness}, {claim}; lets off: {let_off}")
registers = report.get("registers") or {}
unpaired = registers.get("unpaired") or [0, 0]
if registers.get("paired"):
    print(f"registers paired: {registers.get('paired', 0)}, without partner: {unpaired[0]} in 2.0, {unpaired[1]} in 2.1 (clock gates included)")
REPORT
cat summary.txt
exit $status
