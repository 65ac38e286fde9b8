include = "signoff/pienza_stw.limits.toml"
name = "pienza_stw"
design = "design.json"

# Release 2.0: the chip synthesized, placed and routed from the RTL in rtl/.
# The routed design is handed over as DEF, since the open tools that sign-off
# runs cannot read the router's own database.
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
# The die is 2.67 mm square with over 30,000 cells, so the kit's extra rules are
# left out as at a release.
[decks]
extra_rules = false

# PAD RING
# The kit's views add the pad cells and the bond pads of the ring.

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

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc.write_gray", "u_core.u_spi.request_toggle", "u_core.u_registers.ready"]
reason = "the Gray-coded FIFO write pointer, the SPI request toggle and the register file's out-of-reset level, each into a two-flop synchronizer of the receiving clock; the FIFO's read pointer stays in the core clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset multiplexers drive every asynchronous reset from rst_n past its synchronizer, so that the tester controls it; rst_n is held high through shift and capture"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func", "bist"]
reason = "rst_n clears the SPI registers directly, and spi_sclk may run for another device on the bus when it is released; at an edge while spi_cs_n is high the response is held clear and the word gate stays shut, the receive shift register is filled anew by the 47 shifts of every frame, and the ready synchronizer settles before a frame takes it; a frame that meets the release is refused, because the accept flag takes the synchronized out-of-reset level at its third edge"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_reset.u_spi_high_sync.*"]
modes = ["func", "bist"]
reason = "the core clock takes spi_cs_n through a two-flop synchronizer of its own to restart the SPI frame counter between frames"

[[crossing]]
scheme = "other"
from = ["u_core.u_reset.spi_restart"]
to = ["u_core.u_spi.*"]
modes = ["func", "bist"]
reason = "a one-cycle pulse of the core clock clears the SPI frame counter and accept flag two to three clk edges after spi_cs_n rises and ends at most four clk edges (34 ns) after it; spi_cs_n stays high for at least 250 ns between frames; the counter and the flag move only at spi_sclk edges that sample spi_cs_n low, so at an edge while spi_cs_n is high they hold, and a release of the clear at such an edge leaves them at zero"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_registers.control[1]"]
modes = ["func", "bist"]
reason = "the chip reset and the ADC capture reset bit are asserted at once and released through the reset synchronizers of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc.entry[*].word"]
reason = "FIFO entries, read on the core clock in a read slot only when the synchronized write pointer shows the entry with a seen fill of 1 to 6, so that neither its write nor the write that laps it is within the synchronizer's two edges of the read; a seen fill of 0 or of 7 and more makes no read, raises fifo_underflow or fifo_overflow and restarts the read side"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.received_word"]
reason = "held from the 48th edge of a frame until the next accepted frame, and taken on the core clock at a change of the synchronized request toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_registers.read_buffer"]
to = ["u_core.u_spi.response_shift"]
reason = "the read buffer is loaded at most 20 clk cycles (167 ns) after the 48th edge of the request frame, and spi_cs_n stays high for at least 250 ns before the next frame copies it at its first rising edge, so it is static when spi_sclk takes it"

# POWER
# The power figure and the IR drop taken at it cover the tracking stretch of
# the workload run: from the release of the datapath reset at the flops
# (dp_rst_n rises at 356,914.889 ns, all eight heads enabled, both loops
# closed) to the CONTROL write that asserts the datapath reset again at
# 431,528.571 ns. The run before it is SPI configuration. make power-window
# reads both times from the run and checks them against this window.
[power]
workload = "test=workload"
from_ns = 356915
to_ns = 431528

# FAULTS

[[fault]]
patch = "tests/faults/ungated_bist_select.patch"
fails = "bench"
