import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{KIT}/sg13g2_io/verilog/sg13g2_io.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
VERDICT = re.compile(r"^stuck_at: (PASS|FAIL), .*")
PASSED = re.compile(r"^stuck_at: PASS, (\d+) bits compared, (\d+) masked, (\d+) cycles, patterns (-?\d+) to (-?\d+)$")
FAILED = re.compile(r"^stuck_at: FAIL, (\d+) mismatches \((\d+) against a known value\) in (\d+) bits compared")
WATCH_HELD = "scan: A_BIST_EN held at 0 on all"
MACRO = re.compile(r"^\s*RM_IHPSG13_1P_\w+\s", re.M)
SCAN_FLOP = re.compile(r"^\s*sg13g2_sdfrbpq?_\d+\s", re.M)


def fail(script, message):
    sys.exit(f"{script}: {message}")


def file_list(work, netlist, macro_models=None):
    """The bench's sources; macro_models, where given, stands for the kit's SRAM models."""
    models = CELL_MODELS if macro_models is None else \
        [path for path in CELL_MODELS if "sg13g2_sram" not in path] + [os.path.abspath(macro_models)]
    names = [os.path.join(ROOT, "tb/scan/stuck_at_fault_pkg.sv")] + models + [
        os.path.join(ROOT, "tb/scan/bondpad_70x70.v"),
        os.path.join(ROOT, "tb/scan/macro_bist_enable.sv"),
        os.path.abspath(netlist),
        os.path.join(ROOT, "tb/scan/stuck_at_tb.sv"),
    ]
    path = os.path.join(work, "stuck_at_sim.f")
    with open(path, "w") as listing:
        listing.write("\n".join(names) + "\n")
    return path


def count_macros(script, netlist):
    with open(netlist) as source:
        text = source.read()
    if not SCAN_FLOP.search(text):
        fail(script, f"no scan flops in {netlist}")
    macros = len(MACRO.findall(text))
    if macros == 0:
        fail(script, f"no SRAM macro in {netlist}")
    return macros


def simulator(script):
    command = os.environ.get("NETLIST_SIM", "").strip()
    if not command:
        fail(script, "NETLIST_SIM is not set")
    return command


# ONE RUN
# {report} in the simulator command stands for the run's own timing-check
# report, so that parallel timed runs never share one.
def run_one(command, listing, vectors, run_dir, plusargs, timeout):
    os.makedirs(run_dir, exist_ok=True)
    report = os.path.join(run_dir, "timing_checks.txt")
    if os.path.exists(report):
        os.remove(report)
    line = command.replace("{report}", report) + f" stuck_at_tb -f {listing} +vectors={vectors} " + " ".join(plusargs)
    log = os.path.join(run_dir, "sim.log")
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            status = subprocess.run(line, shell=True, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    return {"status": status, "seconds": time.monotonic() - start, "log": log}


def read_verdict(log):
    verdict = None
    watch = False
    mismatches = []
    with open(log, errors="replace") as output:
        for line in output:
            line = line.rstrip("\n")
            if VERDICT.match(line):
                verdict = line
            elif line.startswith(WATCH_HELD):
                watch = True
            elif line.startswith("stuck_at: MISMATCH"):
                mismatches.append(line)
    return verdict, watch, mismatches


def write_vectors(script, stil, folder, options):
    command = [sys.executable, os.path.join(ROOT, "scripts", "stil_vectors.py"), "vectors", stil, folder, *options]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        fail(script, f"the vector files were not written\n{result.stderr}{result.stdout}")
    files = []
    for line in result.stdout.splitlines():
        path, first, last, cycles, compares, masked = line.split()
        files.append({"path": path, "first": int(first), "last": int(last), "cycles": int(cycles),
                      "compares": int(compares), "masked": int(masked)})
    if not files:
        fail(script, "no vector file was written")
    return files
