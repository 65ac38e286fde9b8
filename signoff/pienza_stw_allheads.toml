include = "signoff/pienza_stw.limits.toml"
name = "pienza_stw-allheads"
design = "design_allheads.json"

# Power and IR of the release layout at all heads writing. An included file
# cannot override [power] or the design description, so this file repeats the
# layout's part of signoff/pienza_stw.toml and is run with --only power,ir.
[files]
synth = "build/synth/pienza_stw.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/pienza_stw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pienza_stw_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pienza_stw_bist.sdc"]

# CORNERS

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# DECKS

[decks]
extra_rules = false

# PAD RING

[platform]
lef = [
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]
netlist = [
    "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl",
]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its mux-D scan twin after the floorplan and stitches the chains after global placement; scan_en is the select of those flops and the test enable of the clock gates"

# POWER
# The window is the stretch in which all eight write gates are high, as the
# all-heads run prints it on the final netlist. Sign-off runs the workload
# once to read the two FIGURE lines and again to count the activity between
# them. make allheads-ir holds the window it used to the bench's own record.
[power]
workload = "test=allheads"
from_ns = "allheads_first_ns"
to_ns = "allheads_last_ns"
