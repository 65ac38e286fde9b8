include = "signoff/pienza_stw.limits.toml"
name = "pienza_stw"
design = "design.json"

[files]
synth = "build/synth/pienza_stw.v"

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

# OUTPUT PADS

[[timing.macro_pin]]
name = [
    "u_pad_head_*.u_cell/pad",
    "u_pad_dac_*.u_cell/pad",
    "u_pad_adc_enc_clk.u_cell/pad",
    "u_pad_spi_miso.u_cell/pad",
    "u_pad_host_irq.u_cell/pad",
    "u_pad_bist_done.u_cell/pad",
    "u_pad_bist_fail.u_cell/pad",
    "u_pad_scan_out*.u_cell/pad",
]
reason = "every output drives the 5 pF board load, above the limit of every output pad in the kit at the slow corner (2.1 pF for the 16 mA pad, 2.6 pF for the 30 mA pad); the 16 mA pad's delay tables reach 15 pF, so 5 pF is timed inside them"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its mux-D scan twin after the floorplan and stitches the chains after global placement; scan_en is the select of those flops and the test enable of the clock gates"
