Pienza-STW integration notes
============================

Pienza-STW is one flat chip on IHP SG13G2. The die is 2,666 um square with a
ring of 92 pads, 72 for signals and 20 for supplies, around a square core of
1,632.96 um that sits 514.08 um in from each die edge (specification.rst,
Floorplan and sizes). The core runs at 120 MHz. The per-pad table is in
``pinout.rst``, and the registers and frames are in ``interface.rst``. These notes give what chip integration and
the board need beyond them.

Measured figures come from release 2.1's layout (commit ``e34c66c``), which
release 2.2 keeps, as recorded in ``runs/16_release_2_1.rst``,
``runs/17_release_2_2.rst`` and ``runs/signoff.csv``, unless the text names
another source. Each figure is given once.

Supplies
--------

The core supply is 1.2 V and the I/O supply 3.3 V. The chip is timed at
1.08 V and 3.0 V at the slow corner and at 1.32 V and 3.6 V at the fast
corner (the corners of ``signoff/pienza_stw.toml``). Board signals are at
IOVDD levels, because every input pad shifts down to the core and every
output pad drives from IOVDD.

.. list-table:: Pads by side (``flow/pads.tcl``)
   :header-rows: 1

   * - side
     - VDD
     - VSS
     - IOVDD
     - IOVSS
     - signal pads
   * - west
     - 1
     - 1
     - 0
     - 0
     - 23
   * - north
     - 2
     - 2
     - 2
     - 2
     - 12
   * - east
     - 2
     - 2
     - 1
     - 1
     - 16
   * - south
     - 1
     - 1
     - 1
     - 1
     - 21
   * - total
     - 6
     - 6
     - 4
     - 4
     - 72

The pad cells abut, so VDD, VSS, IOVDD and IOVSS run unbroken round the ring.
The core ring on TopMetal1 and TopMetal2 takes VDD and VSS from the twelve
core supply pads, and TopMetal1 and TopMetal2 straps carry them across the
core. The west side has no I/O supply pad. Its 22 inputs and the adc_enc_clk
driver draw IOVDD and IOVSS along the ring from the north and south sides.

The input cell (sg13g2_IOPadIn) has no pull resistor, so the board must drive
or tie every input. In function, test_mode, scan_en, bist_en and scan_in[2:0]
are held low.

Power while tracking
--------------------

The power figure is taken over the tracking stretch of the bench's workload
run: from the release of the datapath reset, with all eight heads enabled and
both loops closed, to the host write that asserts the datapath reset again
(356,915 ns to 431,528 ns of the 432,012 ns run, set in the sign-off
configuration and checked by ``make power-window``). The run before it is
SPI configuration, in which the datapath is held in reset, so a figure over
the whole run understates the power of a tracking chip. The sign-off
command's power check runs the workload on the final netlist with extracted
parasitics at the typical corner (1.20 V, 25 C), with the 5 pF board load on
every output.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - power while tracking
     - 47.34 mW
     - 32.36 mW
   * - of which output and input pads
     - 16.53 mW
     - 16.53 mW
   * - core (power less pads)
     - 30.80 mW
     - 15.84 mW
   * - static IR drop at that power
     - 0.374% of the supply
     - 0.176%
   * - static IR drop at 1.25 times that power
     - 0.467%, against 2%
     - 0.220%, against 2%

Release 2.0's figures come from its layout measured over the same window,
release 2.1's from its release run (``runs/16_release_2_1.rst``). Over the
whole run release 2.0 gave 35.75 mW and 0.311% at 1.25 times, which is not
the tracking power. Static drop scales with current, so the 2% limit at 1.25
times the tracking power is 1.6% at that power, the locked limit on
sign-off's own figure. The recorded figures do not split the power between
VDD and IOVDD, so the I/O supply should not be sized from this number; the
pads draw about half of the tracking power, almost all of it in driving the
board load of the outputs.

The window holds the loops' acquisition and the gaps between write windows,
so its power is not the power of all heads writing. Each head's write gate
(head_gate) is high for less than a fifth of the window, as the table shows,
and at most three of the eight gates are high at once. The locked workload
run holds no stretch with all eight gates high. The requirement's IR basis
is therefore measured on a second bench (see Power with all heads writing),
and the tracking window stays the basis of release 2.1's power comparison.

.. list-table:: Write gates over the window (``make power-window``)
   :header-rows: 1

   * - head
     - write gate high
     - write windows opened
   * - 0
     - 19.38%
     - 8
   * - 1
     - 18.21%
     - 8
   * - 2
     - 17.20%
     - 7
   * - 3
     - 17.18%
     - 7
   * - 4
     - 17.20%
     - 7
   * - 5
     - 17.18%
     - 7
   * - 6
     - 17.15%
     - 7
   * - 7
     - 17.13%
     - 7

The duties are measured in the workload run by the bound window monitor,
which records head_gate at the pins, and ``make power-window`` fails when
the table is not the run's.

Power with all heads writing
----------------------------

The IR limit of the requirements is set at 1.25 times the power of all
heads writing while both loops track. This case is run by a second bench
(``tb/allheads``, run ``+test=allheads``), since the locked bench already
holds sign-off's twelve runs. It repeats the workload's set-up (nominal
increment, k, loop gains, correction tables and actuator settings, both
loops closed) with the heads idle. Once the loops have locked, all eight
heads are enabled at one HEAD_OFFSET, so that their first write windows
open together and every write gate stays high for 3,064 cycles (25.5 us).
The template (``tests/cases/template_allheads.hex``) is template 0's eight
fields repeated 14 times, so that 112 field starts, each a template SRAM
read, fall in its 1,484 bits, as many per bit as in template 0. The pattern
rate is the workload's (0.484 bits a cycle).

Sign-off's power and IR are run on the release layout by
``signoff/pienza_stw_allheads.toml``, whose window is named by the bench's
FIGURE lines (allheads_first_ns and allheads_last_ns). Sign-off reads them
from its own run of the bench on the final netlist, which gives
2,665,447.544 ns to 2,690,971.523 ns of the 2,705,121 ns run. The run holds
only the power and IR checks, so it ends in SIGNOFF PARTIAL, and
``make allheads-ir`` reads its report. The check holds the IR figure to the
locked 1.6% (2% at 1.25 times the power), and holds the window that sign-off
used to the bench's own record of its run on the final netlist
(``make allheads-gatesim``):

- every one of the eight write gates is high throughout the window;
- the window opens after the loops have locked (2,654,497.982 ns);
- every head starts at least as many fields per pattern bit in the window as
  template 0 does (0.07550 against 0.07547);
- the phase error in the window stays within the workload's lock bounds
  (peak 0.0032 turn against 0.2, mean -0.0003 turn against 0.03).

``make allheads-ir-fault`` plants a window in which head 3's write gate is
low for one cycle, a window that opens 1 us before the loops lock, a missing
report and a missing FIGURE line, and each must fail the check for its own
reason.

.. list-table::
   :header-rows: 1

   * - figure
     - tracking window
     - all heads writing
   * - power
     - 32.36 mW
     - 51.27 mW
   * - of which output and input pads
     - 16.53 mW
     - 33.39 mW
   * - core (power less pads)
     - 15.84 mW
     - 17.87 mW
   * - static IR drop at that power
     - 0.176% (2.11 mV)
     - 0.184% (2.21 mV)
   * - static IR drop at 1.25 times that power
     - 0.220%, against 2%
     - 0.230%, against 2%

The drop barely moves, because the pads' own current, which the IR check
leaves out, takes almost all of the extra power: eight head data pairs and
gates drive the 5 pF board load. The core power rises by 2.04 mW, of which
1.73 mW is in the head channels. The eight template macros alone take
1.87 mW against 0.84 mW over the tracking window, since every field start
reads its template.

.. list-table:: Power by class, in mW (``make allheads-power-table``)
   :header-rows: 1

   * - class
     - tracking window
     - all heads writing
     - change
   * - core (power less pads)
     - 15.84
     - 17.87
     - +2.04
   * - head channels
     - 4.47
     - 6.19
     - +1.73
   * - macros
     - 1.10
     - 2.13
     - +1.03
   * - clock tree and gates
     - 4.06
     - 4.19
     - +0.14
   * - flip-flops
     - 7.33
     - 7.78
     - +0.44
   * - pads
     - 16.53
     - 33.39
     - +16.86

The rows overlap. A head channel's row holds its flops, its clock buffers
and gates and its template macro, which are also counted in their classes.
The macros row holds the eight template macros and the two correction
banks.

Power-up and reset
------------------

rst_n clears the whole chip asynchronously, the FIFO pointers and the SPI
received word included, and is released into clk and adc_clk through
two-flop synchronizers. While the clk domain is in reset, head_clk,
adc_enc_clk and dac_sclk are held low. The ADC therefore has no encode clock,
and returns no adc_clk, until rst_n has been released.

The chip is brought up in this order, which is the one the bench's workload
run follows:

1. Ramp VDD and IOVDD with rst_n low, test_mode, scan_en and bist_en low and
   spi_cs_n high. No order between the two supplies has been studied for this
   design.
2. Start clk and keep rst_n low for a few cycles (the bench uses six or more).
3. Release rst_n. The forwarded clocks start and the DAC receives one frame
   of 0x8000. The register file leaves reset three clk cycles after the
   release and accepts a frame whose first edge comes at least 30 ns later,
   so the first frame starts no earlier than 55 ns after rst_n rises.
4. The ADC, clocked by adc_enc_clk, returns adc_clk. The FIFO pointers leave
   reset after two adc_clk edges, and the read side starts one clk edge
   after the first entry shows. The return delay at this moment sets the
   read schedule (see ADC return delay drift).
5. CONTROL resets to 0x1, which holds the datapath in reset. Over SPI, write
   the timebase registers, load the head templates (word 0 included, since
   its register copy resets to END), write TRACK_ID, WEDGE_PERIOD,
   WEDGE_COUNT, HEAD_OFFSET and HEAD_ENABLE, load the inactive correction
   bank, request a swap (taken at once while the datapath is in reset), load
   the other bank, and write the actuator, demodulator and IRQ_ENABLE
   registers.
6. Write CONTROL with dp_reset cleared and tb_loop and act_loop set. Actuator
   updates, and with them DAC frames, follow every 120 clk cycles from this
   release.

A template write to an enabled head is dropped with access_error, so
templates are loaded before HEAD_ENABLE. The reset of each domain alone, and
what keeps running through it, is in ``interface.rst``, Resets.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - rate
     - relation
   * - clk
     - in, south
     - 120 MHz (8.333 ns), 20 MHz in scan shift
     - master
   * - adc_clk
     - in, west
     - 60 MHz (16.667 ns)
     - adc_enc_clk as returned by the ADC, any phase, treated as
       asynchronous
   * - spi_sclk
     - in, south
     - up to 20 MHz (50 ns)
     - asynchronous, runs only inside a frame
   * - head_clk
     - out, east
     - clk / 2
     - forwarded with the head bus
   * - adc_enc_clk
     - out, west
     - clk / 2
     - ADC encode clock
   * - dac_sclk
     - out, south
     - clk / 4 (30 MHz)
     - forwarded with the DAC frame

The core clock enters through an input pad at the middle of the south side.
Its tree reaches 3,882 sinks with an insertion delay of 1.96 to 2.03 ns and a
skew of 73 ps (``runs/05_filled_layout.rst``). Every port budget counts from
the clock's edge at its pin, so the insertion delay lies inside the budgets
and the board needs no allowance for it. The constraints take a 50% duty
cycle and give every clock 250 ps of setup and 50 ps of hold uncertainty.
There is no separate allowance for board clock jitter.

adc_clk must be the ADC's copy of adc_enc_clk at exactly its rate. The
samples cross into clk through an eight-entry FIFO with a Gray write pointer
and a two-flop synchronizer. The read side reads on a fixed schedule of clk
edges, and every read is qualified by the synchronized write pointer, so a
drift of the return delay (adc_clk and the bus together) changes the
latency from the pins but never lets a read take an entry that is being
written. The specification gives the drift ranges in ns for each start
phase, and the bench's latency figures.

head_clk, adc_enc_clk and dac_sclk are register outputs on clk that go
straight to their pads. The clk-domain reset releases them at the same edge,
so at their registers head_clk and adc_enc_clk are equal, and dac_sclk rises
with every second rise of head_clk and stays high for two clk cycles of four.
At the pins they differ by their own route and pad delays, which are not
matched. The head bus and the DAC frame are timed against their own forwarded
clock at its pin, so the board only sees the relation within each bus.
head_data, head_gate and head_phase change only at a rising edge of head_clk,
and dac_sync_n and dac_din only at a rising edge of dac_sclk. The bench
asserts both at the ports.

ADC return delay drift
----------------------

The read side sets its schedule when it starts, after rst_n or a restart.
Later drift after that point shortens the latency and ends, at 2T minus the
start phase p (8.3 ns at the least), in fifo_underflow. Earlier drift
lengthens the latency. Once it exceeds p, STATUS.fifo_early is set, at
least 7.0 ns of drift before the bench's latency figure reaches 13 cycles.
From there the latency keeps growing with the drift, and fifo_overflow comes
only after about ten more clk cycles of drift, well past the 14-cycle
budget.

A flag restarts the read side on its own. A few samples are then missing,
and a write window in progress can lose its pattern. fifo_early restarts
nothing. The station handles both between write windows:

1. Enable IRQ_STATUS[3] to see fifo_underflow and fifo_overflow at once, and
   read STATUS after every revolution or wedge group.
2. If fifo_early is set, write COMMAND with adc_restart outside a write
   window. The read side drops the entries not yet read and starts again one
   clk edge after the next entry shows, with the latency of the present
   return delay. The timebase misses a few samples and keeps its lock.
3. Write COMMAND with clear to clear fifo_early and the flags, and
   IRQ_STATUS[3] to clear the interrupt.
4. If a flag was raised inside a write window, treat that window's pattern
   as lost.

A return delay that drifts steadily in one direction means that adc_clk is
not the ADC's copy of adc_enc_clk. At 300 ppm it moves one clk period in
about 28 us, so the flags repeat at that rate.

Board timing budgets
--------------------

The budgets are those of ``constraints/pienza_stw_mission.sdc``, each against
the clock's edge at its pin.

.. list-table::
   :header-rows: 1

   * - interface
     - reference
     - at the pins
   * - ADC bus (adc_sel, adc_head, adc_fringe)
     - rising adc_clk
     - valid at most 7.0 ns after the edge, held until the next edge
   * - head bus (head_data, head_gate, head_phase)
     - rising head_clk
     - launched at one edge for capture at the next, the board taking
       8.0 ns of the 16.667 ns period
   * - DAC (dac_sync_n, dac_din)
     - rising dac_sclk
     - launched at one edge for capture at the next, the board taking
       15 ns of the 33.333 ns period
   * - SPI inputs (spi_cs_n, spi_mosi)
     - rising spi_sclk
     - valid at most 20 ns after the edge that precedes the sampling edge
   * - SPI output (spi_miso)
     - rising spi_sclk
     - launched at the edge, the board taking 20 ns of the 50 ns period
   * - rst_n, scan_in, scan_out
     - rising clk
     - 25% of the period (2.08 ns at 120 MHz, 12.5 ns in scan shift)
   * - host_irq, bist_done, bist_fail
     - rising clk
     - levels for a synchronizing receiver, at the pin within one clk
       period (8.333 ns), with no hold check

The minimum delay of every budget is zero, so an output never changes before
the edge that launches it and an input may change at the edge that samples
it. The head bus keeps +1.94 ns of output hold at the slow corner
(``runs/05_filled_layout.rst``).

Every output drives 5 pF on the board. That is above the 2.1 pF limit that
the kit's Liberty gives the 16 mA output pad at the slow corner, but inside
its delay tables, which reach 15 pF, so sign-off times 5 pF there (the reason
stands in ``signoff/pienza_stw.toml``). A larger load is not timed.

SPI host rules
--------------

The SPI slave works in mode 0 with 48-bit frames, most significant bit
first. The frame layout and address map are in ``interface.rst``, SPI.

- spi_sclk idles low and is low when spi_cs_n falls.
- spi_cs_n falls at least 20 ns before the first rising edge of spi_sclk.
- A frame is complete at its 48th rising edge. Fewer edges abort it without
  effect, further edges are ignored, and spi_cs_n may rise right after the
  48th edge.
- spi_cs_n stays high for at least 250 ns between frames. The register file
  completes a request at most 20 clk cycles (167 ns) after the 48th edge, and
  the next frame copies the read buffer at its first edge, and the core
  clock restarts the bit counter within 34 ns of the rise. The bench runs
  frames at this minimum gap.
- Edges of spi_sclk while spi_cs_n is high are ignored, so the clock may be
  shared with other devices on the bus.
- A read takes two frames. The response of the second frame carries the data
  of the first.
- The first frame after rst_n starts at least 55 ns after rst_n rises (see
  Power-up and reset). A frame that meets a reset has no effect and reads
  zero.
- spi_miso is a plain output and is driven low while spi_cs_n is high. A
  second device on the same MISO line needs a buffer of its own on the board.

The constraints time spi_mosi and spi_cs_n as valid 30 ns before the
sampling edge (20 ns after the edge before it), but the chip needs far less.
The table gives how long before the sampling rising edge of spi_sclk each
input must arrive at its pin, at the slow corner with the func mode's
uncertainty and derates, from the router's extraction of the final layout
with its metal fill (``make spi-margin`` on release 2.5's layout, run 20).

.. list-table::
   :header-rows: 1

   * - pin
     - check
     - arrival before the sampling edge
     - worst endpoint
   * - spi_mosi
     - setup
     - 3.92 ns
     - ``u_core.u_spi.receive_shift[0]``
   * - spi_cs_n
     - setup
     - 3.31 ns
     - ``u_core.u_spi.u_word_gate`` (enable)

A mode 0 host that changes spi_mosi at the falling edge of spi_sclk must
therefore keep the period at or above 2 x (4.0 ns + its clock-to-output and
board delay), which leaves it 21 ns at 20 MHz. The 20 ns lead of spi_cs_n
covers its setup.

Test mode and scan
------------------

Every flop of the design is a mux-D scan flop, and the 3,784 scan flops are
stitched by location into twenty-four chains. Chains 0 to 2 have scan pins of
their own. Every other chain takes its scan input from an ADC data pin and
drives its scan output on a head bus or DAC output, through a multiplexer
ahead of the pad that test_mode AND scan_en selects. The chains shift
together, so a load takes as many shift cycles as the longest chain. The
tables are traced from the final netlist, and ``make scan-chains-check``
fails when they no longer match.

.. list-table::
   :header-rows: 1

   * - chain
     - scan input
     - scan output
     - flops
     - shift cycles a load
     - load at 20 MHz
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 157
     - 158
     - 7.90 us
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 158
     - 158
     - 7.90 us
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 157
     - 158
     - 7.90 us
   * - 3
     - ``adc_fringe[0]``
     - ``dac_sync_n``
     - 158
     - 158
     - 7.90 us
   * - 4
     - ``adc_fringe[1]``
     - ``dac_din``
     - 158
     - 158
     - 7.90 us
   * - 5
     - ``adc_fringe[2]``
     - ``head_data[0]``
     - 158
     - 158
     - 7.90 us
   * - 6
     - ``adc_fringe[3]``
     - ``head_data[1]``
     - 158
     - 158
     - 7.90 us
   * - 7
     - ``adc_fringe[4]``
     - ``head_data[2]``
     - 158
     - 158
     - 7.90 us
   * - 8
     - ``adc_fringe[5]``
     - ``head_data[3]``
     - 158
     - 158
     - 7.90 us
   * - 9
     - ``adc_fringe[6]``
     - ``head_data[4]``
     - 157
     - 158
     - 7.90 us
   * - 10
     - ``adc_fringe[7]``
     - ``head_data[5]``
     - 158
     - 158
     - 7.90 us
   * - 11
     - ``adc_fringe[8]``
     - ``head_gate[2]``
     - 158
     - 158
     - 7.90 us
   * - 12
     - ``adc_fringe[9]``
     - ``head_data[6]``
     - 158
     - 158
     - 7.90 us
   * - 13
     - ``adc_fringe[10]``
     - ``head_data[7]``
     - 158
     - 158
     - 7.90 us
   * - 14
     - ``adc_fringe[11]``
     - ``head_gate[3]``
     - 157
     - 158
     - 7.90 us
   * - 15
     - ``adc_sel``
     - ``head_gate[6]``
     - 158
     - 158
     - 7.90 us
   * - 16
     - ``adc_head[0]``
     - ``head_data[13]``
     - 157
     - 158
     - 7.90 us
   * - 17
     - ``adc_head[1]``
     - ``head_data[12]``
     - 158
     - 158
     - 7.90 us
   * - 18
     - ``adc_head[2]``
     - ``head_gate[5]``
     - 157
     - 158
     - 7.90 us
   * - 19
     - ``adc_head[3]``
     - ``head_data[11]``
     - 158
     - 158
     - 7.90 us
   * - 20
     - ``adc_head[4]``
     - ``head_data[10]``
     - 158
     - 158
     - 7.90 us
   * - 21
     - ``adc_head[5]``
     - ``head_gate[4]``
     - 158
     - 158
     - 7.90 us
   * - 22
     - ``adc_head[6]``
     - ``head_data[9]``
     - 157
     - 158
     - 7.90 us
   * - 23
     - ``adc_head[7]``
     - ``head_data[8]``
     - 157
     - 158
     - 7.90 us

Shift needs only the scan pins and the control pins. Capture also applies
the functional inputs and strobes the functional outputs, so the stuck-at
patterns take a tester channel on every signal pin.

.. list-table::
   :header-rows: 1

   * - pins
     - use in scan test
     - tester channels
   * - ``scan_in[2:0]``, ``adc_fringe[11:0]``, ``adc_sel``, ``adc_head[7:0]``
     - scan inputs
     - 24
   * - ``scan_out[2:0]``, ``dac_sync_n``, ``dac_din``, ``head_data[13:0]``, ``head_gate[6:2]``
     - scan outputs
     - 24
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``bist_en``
     - clock, reset and mode control
     - 5
   * - the three rows above
     - shift
     - 53
   * - ``adc_clk``, ``adc_enc_clk``, ``bist_done``, ``bist_fail``, ``dac_sclk``, ``head_clk``, ``head_data[15:14]``, ``head_gate[7]``, ``head_gate[1:0]``, ``head_phase[2:0]``, ``host_irq``, ``spi_cs_n``, ``spi_miso``, ``spi_mosi``, ``spi_sclk``
     - functional pins, applied or strobed in capture
     - 19
   * - every signal pin
     - the whole test program
     - 72

To enter test mode:

1. With rst_n low, raise test_mode and keep bist_en low. test_mode moves the
   adc_clk and spi_sclk domains onto clk through plain multiplexers and hands
   every internal asynchronous reset to rst_n, so it is changed only while
   rst_n is low.
2. Run clk at up to 20 MHz, the rate at which shift and capture are timed.
   The adc_clk and spi_sclk pins are not used.
3. Pulse rst_n low to give the chains a known start, then hold it high
   through shift and capture, because in test mode it clears the flops
   directly.
4. Hold scan_en high to shift and low to capture.

To leave test mode, lower scan_en, hold rst_n low, lower test_mode and
release rst_n. bist_en stays low until then (see Memory BIST).

A full load takes 158 shift cycles, 7.90 us at 20 MHz. scan_out is low
while test_mode is low, and a shared output carries its function in every
state but shift, capture included. The divider and output registers are in
the chains, so during shift head_clk, adc_enc_clk, dac_sclk and the bus pins
follow scan data and the board's ADC and DAC see arbitrary clocks. Since release 1.1
test_mode holds the SRAMs' A_BIST_EN low through shift and capture, so the
macros stay on their function port.

Memory BIST
-----------

BIST runs one March C- pass over all ten macros in parallel at 120 MHz, on
their BIST ports. Since release 1.1 test_mode holds the macros' BIST select
low, so BIST runs only with test_mode low. The tester or the station
controller runs it as follows:

1. Coming from scan test, leave test mode first, as Test mode and scan
   describes.
2. With clk running, rst_n high and test_mode and scan_en low, raise bist_en
   and hold it high. The datapath is held in reset, so the heads write
   nothing and the DAC holds 0x8000. Register access over SPI goes on, but
   template and table accesses are dropped with access_error.
3. bist_done rises at the 5,126th clk edge (about 42.7 us) after bist_en
   rises (``interface.rst``), and bist_fail is valid with it.
4. Read BIST_RESULT for the flag of each macro.
5. Lower bist_en. bist_done and bist_fail fall at the third clk edge after
   it, while BIST_RESULT and STATUS[9:8] keep the result until the next pass
   or rst_n.

test_mode stays low from before bist_en rises until bist_en has fallen. With
bist_en high and test_mode high no pass runs, the macros keep their words and
bist_done and bist_fail stay low. Raising test_mode aborts a pass. Lowering
test_mode while bist_en is high starts a pass at once, but that edge is not
timed against clk, so the first accesses of the pass may be lost and its
result does not count. Lower bist_en and raise it again instead.

A fall of bist_en during a pass aborts it with done low, and each rise starts
a new pass from the beginning. The pass leaves zero in every word of every
macro, and in the word-0 copies of the templates, so templates and tables are
loaded again before the heads are enabled.

.. list-table::
   :header-rows: 1

   * - result
     - meaning
   * - bist_done (pin), STATUS[8]
     - the pass has ended. The pin is low while bist_en is low, and STATUS[8]
       keeps the result until the next pass or rst_n.
   * - bist_fail (pin), STATUS[9]
     - some macro failed, valid with bist_done. The pin is low while bist_en
       is low, and STATUS[9] keeps the result until the next pass or rst_n.
   * - BIST_RESULT[7:0]
     - fail flags of the head templates 0 to 7
   * - BIST_RESULT[9:8]
     - fail flags of correction banks 0 and 1
   * - BIST_RESULT[16]
     - done
   * - IRQ_STATUS[2]
     - BIST done, raises host_irq when enabled

Test program
------------

A production test runs four steps in this order. The first three run in
test mode at the 20 MHz shift rate from one test setup, and memory BIST runs
after leaving test mode, at 120 MHz.

1. Chain integrity shift. A known sequence is shifted through every chain
   and compared at every scan output, so that a broken or shortened chain is
   found before any pattern is judged.
2. Reset patterns. Each loads the chains, pulses rst_n low and unloads,
   which shows the reset pins of the flops and the reset tree stuck at their
   inactive value.
3. Stuck-at patterns. Each loads the chains, captures once and unloads.
4. Memory BIST at speed, as Memory BIST describes.

.. list-table:: Pin settings
   :header-rows: 1

   * - pin
     - chain integrity shift
     - reset patterns
     - stuck-at patterns
     - memory BIST
   * - clk
     - 20 MHz
     - 20 MHz in shift, no edge while rst_n is low
     - 20 MHz, one edge in capture
     - 120 MHz
   * - rst_n
     - high after the test setup
     - high, pulsed low between load and unload
     - high
     - high
   * - test_mode
     - high
     - high
     - high
     - low
   * - scan_en
     - high
     - high in shift
     - high in shift, low in capture
     - low
   * - bist_en
     - low
     - low
     - low
     - high for the pass
   * - scan_in[2:0]
     - driven
     - driven
     - driven in shift, held in capture
     - low
   * - adc_head[7:0], adc_fringe[11:0], adc_sel (scan inputs of chains 3 to
       23)
     - driven
     - driven
     - scan data in shift, the functional value in capture
     - as in function
   * - scan_out[2:0]
     - compared
     - compared
     - compared in shift
     - low, not compared
   * - the 21 shared outputs (scan outputs of chains 3 to 23)
     - compared
     - compared in shift
     - compared as scan outputs in shift and as functional outputs in
       capture
     - as in function
   * - adc_clk, spi_sclk
     - low
     - low
     - low
     - as in function
   * - other inputs
     - as the patterns give them
     - as the patterns give them
     - applied in capture
     - as in function
   * - other outputs
     - not compared
     - not compared
     - strobed in capture only
     - bist_done and bist_fail compared at the end of the pass

.. list-table:: Pattern count and tester time
   :header-rows: 1

   * - step
     - patterns
     - tester time
   * - test setup
     - --
     - 7 vectors, 0.35 us
   * - chain integrity shift
     - 1
     - 158 vectors, 7.90 us
   * - reset patterns
     - 2
     - 322 vectors, 16.1 us
   * - stuck-at patterns
     - 1,528
     - 243,110 vectors with the last unload, 12.16 ms
   * - memory BIST
     - one pass
     - 5,126 clk cycles at 120 MHz, 42.7 us
   * - whole program
     - the four steps
     - 12.22 ms

The tester cycles of the first three steps are 7 + (patterns + 1) x 158 +
captures + 3 x reset patterns, 243,597 cycles or 12.18 ms at 50 ns. The STIL
file (``make stuck-at-patterns``, and ``pienza_stw_stuck_at.stil`` among the
views) holds the test setup and those steps, 1,531 patterns. On the final
netlist they reach 96.91% stuck-at test coverage of 207,682 faults (97.74%
of 149,283 collapsed) and 93.19% fault coverage. Only the 683 faults proved
redundant are left out of the test coverage's denominator
(``runs/20_release_2_5.rst``).

The patterns are generated per group of observed flops. The eight head
channels are copies of one module, so head 0's patterns are applied to all
eight heads at once, each head's own registers loaded from head 0's by name,
with top-up patterns for what some head leaves undetected. The other groups'
patterns are merged where the bits they were generated on agree.

The stuck-at patterns come as STIL from the pattern generator, which writes
this protocol into the file:

- Every vector is 50 ns (20 MHz). Inputs are applied at 0 ns and outputs are
  strobed at 35 ns. clk rises at 40 ns and falls at the start of the next
  vector.
- The test setup is the entry sequence of Test mode and scan: rst_n low,
  test_mode rising, bist_en low, the clocks started, then rst_n high.
- A load is 158 shift cycles with scan_en high, one vector each, on all 24
  chains at once. The unload of one pattern overlaps the load of the next.
  Only the 24 scan outputs are compared in shift, and every other output is
  unknown there.
- Capture is one vector with scan_en low, in which the functional inputs
  (the ADC data pins among them) are applied and the outputs (the shared
  ones among them) strobed before the single clk edge.
- A reset pattern pulses rst_n low between load and unload, with no clk edge.
- adc_clk and spi_sclk are held low, since in test mode those domains run on
  clk through the test clock multiplexers, and bist_en is held at 0.
- The macros stay on their function port and their outputs are unknown, so
  the 384 SRAM read registers are masked in every unload.

Against the shift mode's budgets (Board timing budgets), the scan inputs
(scan_in and the ADC data pins) and rst_n change 10 ns after the clk edge,
inside their 12.5 ns input delay, and the scan outputs (scan_out and the 21
shared outputs) are strobed 45 ns after the edge that launched them, where
the chip is timed to have them valid 37.5 ns after that edge. The shared
outputs are timed in shift with their multiplexer in the path.

Transition (at-speed) faults are not in this release, since every capture
runs at the 20 MHz shift rate. An at-speed capture mode would need a launch
and capture pair of clk pulses at 120 MHz, from the tester or from an
on-chip clock through a test clock controller, and a capture SDC for that
mode. The adc_clk and spi_sclk domains, which follow clk in test mode, would
need timing exceptions that sign-off does not hold, and the paths that cross
between domains would have to be masked.

Process-monitor keep-out
------------------------

A 150 um square at the core's north-east corner is left empty for the
process monitor that wafer sort reads.

.. list-table::
   :header-rows: 1

   * - frame
     - x and y
   * - core (from its south-west corner)
     - 1,482.96 to 1,632.96 um
   * - die (from its south-west corner)
     - 1,997.04 to 2,147.04 um

The square holds no cell, no signal wire on Metal1 to Metal5 (routing
obstructions cover it), no metal fill on any layer and no Activ or GatPoly
fill (``flow/macros.tcl``, ``flow/finish.tcl``, ``scripts/fill_gds.py``). The
TopMetal1 and TopMetal2 straps of the core grid pass over it. A hard placement
blockage 20 um wide along its west and south sides keeps cells out of the
channel where the wires to the north and east pads pass (``flow/place.tcl``),
so the monitor must stay inside the square. The monitor is not part of this
layout, and none of the 92 pads is assigned to it. The floorplan check
(``make check-floorplan``) holds the square empty of cells and covered by the
blockage and the obstructions.

Spare cells
-----------

The layout holds 590 spare cells in 59 groups, 2.16% of the 27,375
instances, and every flop lies within 125.7 um of a group, against a limit of
200 um (``make check-spares`` on release 2.1's layout). The group sites were
picked among the flops by farthest-point sampling, so the groups follow the
flop density. Instances are named ``spare_GROUP_INDEX_CELL``.

.. list-table:: One group
   :header-rows: 1

   * - cell
     - count
   * - sg13g2_dfrbpq_1
     - 1
   * - sg13g2_nand2_1
     - 2
   * - sg13g2_nor2_1
     - 2
   * - sg13g2_inv_2
     - 1
   * - sg13g2_mux2_1
     - 1
   * - sg13g2_a21oi_1
     - 1
   * - sg13g2_o21ai_1
     - 1
   * - sg13g2_buf_2
     - 1

Every input is tied low through sg13g2_tielo cells of the group, at most
eight inputs to a tie. The spare flop's clock pin sits on a leaf of the clk
tree, so it is already timed, but its reset input is tied low with the
others. A metal change that uses the flop must connect RESET_B as well as D.
The spare flop is not a scan flop and is in no chain.

Timing margins
--------------

.. list-table::
   :header-rows: 1

   * - check
     - corner
     - slack
     - worst path
   * - setup, all modes
     - slow (1.08 V, 125 C)
     - +0.802 ns
     - read of head 6's template into its register
   * - hold, all modes
     - fast (1.32 V, -40 C)
     - +0.084 ns
     - scan shift from the actuator's error_sum[3] to the DAC's
       frame_pending

The ECO stage keeps 0.125 ns of hold by the flow's timer at every SRAM input
pin (``runs/07_rebuild_and_sram_hold.rst``). The kit's fast
view of the SRAMs is characterized at -55 C, while the cells and pads are
timed at -40 C at the fast corner (the libraries in ``flow/scenes.tcl``).
Figures marked (SRAM fast model) rest on that model and are estimates until
the SRAMs have a view at -40 C. This covers fast-corner hold into and out of
the SRAMs. The worst hold path above runs between two registers and does
not rest on it, but the SRAM input pins, each kept at 0.125 ns or more by the
flow's timer, do.

Hand-off views
--------------

``make views`` writes the views of the final layout in ``build/flow`` into
``build/views`` and reads each one back. The build fails if a read fails, or
if any mode's worst setup or hold at the slow and fast corners, timed from
the netlist, SPEF and SDC views, differs by more than 5 ps from the run that
the SPEF matches: ``make fill-timing`` for the hand-off SPEF, the sign-off
report named by ``SIGNOFF_OUT`` for the second set. Views are built, never
committed.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - use
   * - layout
     - ``pienza_stw.gds``
     - merged GDS with seal ring and fill, for tape-out
   * - abstract
     - ``pienza_stw.lef``
     - die outline, the 72 signal and 4 supply pins on their 92 bond pads
       (TopMetal2), every other layer blocked
   * - timing models
     - ``pienza_stw_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``,
       ``_fast_1p32V_m40C.lib``
     - the chip as one Liberty cell in the functional mode, without a board
       driver on the inputs, one corner a session
   * - netlists
     - ``pienza_stw.v``, ``pienza_stw_supply.v``
     - the routed netlist, without and with VDD, VSS, IOVDD and IOVSS
   * - parasitics
     - ``pienza_stw_<corner>.spef``
     - the router's extraction of the final database with its metal fill,
       which matches the GDS, capacitance scaled by 1.12 at slow and 0.88
       at fast; the bond-pad nets are left out
   * - parasitics as signed off
     - ``pienza_stw_<corner>_signoff_extraction.spef``
     - sign-off's extraction of ``final.def``, which leaves the fill out;
       for comparison with the sign-off report only
   * - constraints
     - ``pienza_stw_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - each mode's constraints as one file, with propagated clocks, as the
       layout was signed off
   * - pinout
     - ``pinout.csv``
     - ``doc/pinout.rst`` as a table for the board team's tools
   * - test patterns
     - ``pienza_stw_stuck_at.stil``, ``pienza_stw_stuck_at_summary.rst``
     - the stuck-at patterns of Test program in STIL (IEEE 1450) with the
       shift mode's timing, and their coverage by class and unit; the STIL
       file is read back by the netlist simulation of ``make stuck-at-sim``

``make pinout`` writes ``doc/pinout.rst`` from the final DEF, the constraints
and ``doc/interface.rst``, and ``make pinout-check`` fails when the committed
pinout is out of date.

The parasitics come in two sets, each at the slow, typical and fast corner,
with the capacitance of one nominal extraction scaled by 1.12, 1.00 and
0.88.

.. list-table::
   :header-rows: 1

   * - file
     - extraction
     - timed against
   * - ``pienza_stw_<corner>.spef``
     - the router's, of the final database with its metal fill, as
       ``make fill-timing`` reads it; the hand-off view, which matches the
       GDS
     - ``make fill-timing``, with the kit's cell Liberty that it reads
   * - ``pienza_stw_<corner>_signoff_extraction.spef``
     - sign-off's, of ``final.def``, which leaves the fill out
     - the sign-off report, with the platform's cell Liberty that sign-off
       reads

Every mode's worst setup and hold slack at slow and fast, timed from the
netlist, SDC and SPEF views, must come within 5 ps of the run that the SPEF
matches. On release 2.0's layout (run 15) the filled view reads setup +0.666
ns at slow and hold +0.103 ns at fast (release 1.1: +0.657 and +0.101 ns),
and sign-off's view +0.822 and +0.087 ns. On release 2.1's layout the filled
view reads +0.580 and +0.091 ns, sign-off's +0.802 and +0.084 ns. The
two cell Liberty revisions, which differ in pin capacitance, make more of that
difference than the extraction does. Timed with the platform's Liberty
(``scripts/views/readback_timing.tcl`` with ``CELL_LIBERTY=platform``), the
filled view of release 1.1's layout read setup +0.81 ns at slow. The Liberty timing models are made
from the filled view with the platform's Liberty.

The filled view leaves out the 72 bond-pad nets, whose port, pad pin and
bond pad are joined by abutment with no routed wire. The router's extraction
puts about 1.6 pF on such a pad pin, where sign-off counts only the pin's
Liberty capacitance, and a timer reading the view does the same.

What is not signed off
----------------------

The design is not signed off: the sign-off command can't pass two items on
this chip, and each stands in ``signoff/pending`` as a tool row with a
project check in its place.

- The routing check's top-layer item counts the 72 bond-pad pins on
  TopMetal2 as signal nets above Metal5. No routed signal or clock wire lies
  above Metal5 (``make check-floorplan-final``).
- Sign-off's extraction leaves the metal fill out. ``make fill-timing``
  times every mode at slow and fast from the router's extraction with the
  fill (``runs/08_fill_extraction.rst``), and the hand-off SPEF is that
  extraction (Hand-off views).

These points matter to integration and were not checked:

- Supply sequencing and simultaneous switching of the outputs. The head bus
  switches up to 28 outputs at one head_clk edge, 12 on the north side with
  two I/O supply pairs and 16 on the east side with one.
- SPI timing with a particular host. The chip's own margin is given under SPI
  host rules, but no host's clock-to-output or board delay was timed with
  it.
- Transition (at-speed) faults. The stuck-at patterns of Test program
  capture at 20 MHz, and no fault figure is claimed for the memory BIST
  ports, which scan cannot reach.
- The split of the tracking power between VDD and IOVDD.
