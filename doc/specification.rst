Pienza-STW specification
========================

Pienza-STW is the digital side of a multi-disk servo track writer. It takes
clock-head and interferometer samples from a board ADC, locks a pattern
timebase to the spindle, holds the push-pin actuator on the target track
through a serial DAC, and writes a servo pattern through eight head
channels. It is one flat chip on IHP SG13G2 with a 92-pad ring, clocked at
120 MHz. The pins and registers are in interface.rst.

Hierarchy
---------

``pienza_stw`` holds the pad ring, the supply pads and the two test clock
muxes. ``stw_core`` holds the units below; its parameter ``HEADS`` (6 to 8)
sets the number of head channels and is 8.

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - job
   * - adc_capture
     - adc_clk, clk
     - captures the ADC bus into an 8-entry FIFO, reads it on a fixed schedule
   * - demodulator
     - clk
     - gain and offset correction, CORDIC, unwrap into a 32-bit position
   * - cordic_stage
     - clk
     - four micro-rotations over four cycles, one of four stages
   * - timebase
     - clk
     - mixer, PI loop, NCO, phase code, bit count, slot phase
   * - actuator_loop
     - clk
     - correction interpolation, PID, DAC code, once per 120 cycles
   * - correction_banks
     - clk
     - two 512x64 banks, ping-pong
   * - dac_serializer
     - clk
     - 16-bit frames at dac_sclk
   * - head_channel
     - clk
     - wedge scheduling, template sequencer, pattern bit
   * - head_output
     - clk
     - packs two cycles into 60 MHz words, head_clk divider
   * - spi_slave
     - spi_sclk
     - 48-bit frames, request toggle
   * - register_file
     - clk
     - registers, table and template load path
   * - memory_bist
     - clk
     - March C- over all ten macros
   * - reset_control
     - clk, adc_clk
     - reset synchronizers and the test-mode reset bypass

Wrappers hold every kit cell and macro: ``sram_512x32``, ``sram_512x64``,
``clock_gate`` (sg13g2_slgcp_1), ``clock_mux``, ``reset_mux``,
``sync_2ff`` and the pad wrappers.

Data formats
------------

Signed values are two's complement. ``sat_n(x)`` clamps x to the range of an
n-bit signed number, ``>>>`` is an arithmetic right shift that rounds toward
minus infinity, and all other arithmetic wraps at the stated width.

ADC capture
-----------

Every rising edge of adc_clk writes the 21-bit word {adc_sel, adc_head,
adc_fringe} and a valid bit into the FIFO entry that the write pointer names,
and advances the Gray-coded write pointer. There is no register ahead of the
entries. While the ADC domain is in reset (rst_n, or CONTROL.adc_reset
synchronized into adc_clk) the entries are written with valid low, so that
the pointer keeps its rate and the read side keeps its schedule.

The read side runs on clk. It starts one clk edge after the synchronized
write pointer first shows an entry, and from then on has a read slot at every
second clk edge, a schedule fixed in clk edges. The schedule is not moved by
the pointer, because the ADC samples on adc_enc_clk, which the chip divides
from clk: every sample is taken at a fixed clk edge, only its return
(adc_clk and the bus) drifts with the board, and a fixed read schedule keeps
each sample's processing edge, and so the timebase's mixing phase, fixed
against its sampling edge.

Each read slot is qualified by the synchronized write pointer. The seen fill
is the write pointer as the synchronizer shows it, minus the read pointer,
that is the number of written entries from the one that the slot would read
on. A slot with a seen fill of 1 to 6 reads its entry into the read register
and advances the read pointer. A slot with a seen fill of 0 is an underflow
(the entry is not yet shown), and one with a seen fill of 7 or more an
overflow (the writes are about to lap the entry). Either slot makes no read,
sets fifo_underflow or fifo_overflow for one clk cycle (STATUS[4] or [5],
sticky, and IRQ_STATUS[3]), and restarts the read side as after reset: the
read pointer takes the write pointer as seen, and the read side starts again
one clk edge after the pointer shows the next entry. The entries in between
are dropped. COMMAND.adc_restart restarts the read side the same way without
a flag. A read therefore never takes an entry within the synchronizer's two
clk edges of its write, nor of the write that laps it, whatever the return
delay does. The read pointer does not leave the clk domain, and the write
side has no overflow check of its own.

The slot's seen fill is kept in STATUS[13:11] (fifo_fill, 7 for 7 or more),
and a read at a seen fill of 2 or more sets STATUS[10] (fifo_early, sticky).
While the return delay stands as at the start, every read sees a fill of 1,
and fifo_early stays clear (with the start phase within a few ps of a clk
edge, the synchronizer may resolve a later write one edge early, see below).

Return delay drift. Let T = 8.333 ns and let the start phase p (0 < p < T)
be the time from a rising clk edge to the next rising adc_clk edge at the
start of the read side. A drift d of the return delay after the start moves
every later adc_clk edge by d (positive later). In zero-delay terms:

* Later (d > 0): every read keeps its seen fill of 1 while d < 2T - p, that
  is between 8.33 ns (p just below T) and 16.67 ns (p just above 0); the
  samples' latency from the pins shrinks by d and no sample is lost. From
  d = 2T - p on, the entry is not yet shown at its slot: fifo_underflow, and
  the read side restarts at the new delay.
* Earlier (d < 0): the read schedule stays, so the latency from the pins
  grows by -d. The stated earlier range is 7.0 ns, in which the bench's
  latency figure stays within its limit of 13 cycles at the worst start
  phase (see the latency section). fifo_early is set once -d exceeds p, at
  least 7.0 ns of drift before the figure reaches 13 cycles. Past the range,
  samples are still delivered correctly and in order, with a latency over
  the budget, until the seen fill reaches 7 at -d = p + 10 T (83 ns to
  92 ns): fifo_overflow, and the read side restarts. The station restarts
  the read side with COMMAND.adc_restart, outside a write window, when it
  sees fifo_early (integration notes).
* A frequency offset of adc_clk against clk / 2 is a drift that grows with
  time and ends in one of the flags; at 300 ppm it drifts by one clk period
  in about 28 us.

An invalid entry is read like any other but delivers no sample.

A delivered sample carries the clock-head value h = adc_head - 128 (8-bit
signed) and the interferometer value f = adc_fringe - 2048 (12-bit signed).
Samples alternate sine (adc_sel low) and cosine (adc_sel high). A pair is a
sine and the cosine delivered at the next read slot, two clk edges after the
sine's, so a slot with no sample (an invalid entry, a flag or a restart)
breaks the pair. A cosine without its sine is dropped, which realigns the
pairing after any gap.

Demodulator
-----------

Per pair, with offsets o and gains g from DEMOD_OFFSET and DEMOD_GAIN::

   s = sat_16(((f_sin - o_sin) * g_sin) >>> 10)
   c = sat_16(((f_cos - o_cos) * g_cos) >>> 10)

The differences are 13-bit signed, the gains 16-bit unsigned (0x4000 is 1.0,
which scales a sample by 16). One 13x16 multiplier serves both samples.
Each sample takes o and g as they stand just before the edge that delivers it
(the edge that loads its mixer product), so a write between the two samples
of a pair mixes old and new values in that pair.

The CORDIC works in vectoring mode on x = c, y = s, with 18-bit x and y and a
16-bit angle z in units of a turn (65,536 is a full turn)::

   if x < 0: x, y, z = -x, -y, 0x8000  else: z = 0
   for i in 0..15:
       if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
       else:      x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
   theta = z

with A[i] = round(65536 * atan(2^-i) / (2 pi)). The rounded table and the
finite word lengths leave the angle within 4 LSB of the exact value at full
scale (about 1.1 LSB RMS), and c = s = 0 gives 0x4706, the sum of the table. It runs as four stages of four
micro-rotations, one micro-rotation per cycle, so a pair leaves the CORDIC
every fourth cycle at most. Each stage is clock-gated while it has no pair.

The position is 32 bits, a 16-bit fringe count over a 16-bit fraction. With
each theta::

   position = position + sext_32(theta - position[15:0])   (16-bit difference)

The datapath reset clears position to zero.

Timebase
--------

The timebase runs every clk cycle. Its state is the 32-bit accumulator
``acc``, the increment ``inc``, the 32-bit signed integrator, the 24-bit bit
count and the 32-bit slot phase.

Mixer. Each clock-head sample h is multiplied by the reference sine::

   p = ({bit_count[7:0], acc[31:24]} >> k)[7:0]
   product = h * SIN[p]           (16-bit signed)
   SIN[p] = round(127 * sin(2 pi p / 256))

where acc and bit_count are the register values at the clk edge that loads
the product, and k is TB_GAINS.k. The reference phase so turns once per
clock-head period of 2^k pattern bits.

Loop filter. One cycle after each product::

   integ = sat_32(integ + (product << ki))        (only with CONTROL.tb_loop)
   raw   = TB_NOMINAL + (product << kp) + integ   (35-bit signed)
   inc   = min(max(raw, 0), 2^31)

The product register holds its value between samples, and inc is formed
again in every cycle from TB_NOMINAL, the held product term and the
integrator, which moves only in the cycle after a new product. raw takes the
integ formed in the same cycle, which the integrator loads at the same edge
as inc. A write to TB_NOMINAL so takes effect in the next cycle.
TB_NOMINAL is unsigned, and raw
wraps at 35 bits. With the loop open, integ is zero and raw = TB_NOMINAL. Whenever raw lies
outside 0 to 2^31 (both ends allowed), clamped is high and lock_lost is set, which also sets
IRQ_STATUS[1]. The clamp keeps the pattern bit rate at or below half the core
rate, so at most one bit edge falls in a 60 MHz word.

NCO. Each cycle ``{carry, acc} = acc + inc``. A carry is a strobe: a pattern
bit edge falls in this cycle. On a strobe the bit count advances, and wraps
to zero after TB_REV_BITS - 1 with a revolution-start pulse. The slot phase
adds TB_SLOT_INC on each strobe and clears on revolution start.

Phase code. On a strobe the remainder r = acc (after the add) is below inc,
and the phase code is::

   code = floor(8 * r / inc)        (0 to 7)

the fraction of a core cycle that has passed since the bit edge, with inc the
increment added in that same cycle. It is
computed in the register stage after the NCO from seven comparisons of 8r
against j * inc.

Distribution. Strobe, revolution start and phase code leave the timebase
through one register and reach every head through the same number of
registers. The slot (slot phase bits 31:23) and the fraction (bits 22:7) go to
the correction banks.

The datapath reset clears acc, inc, integ, the bit count and the slot phase.
On its release inc takes TB_NOMINAL in the first cycle.

Head channel
------------

Each head has its own copy of the bit count, updated from the distributed
strobe and revolution start, and its own wedge scheduler. Both run on the
free clock, so a head that was idle still knows the true bit count. On a
revolution start the copy and the sector number clear and the next start is
HEAD_OFFSET h; on a strobe whose new bit count equals the next start, and the
sector number is below WEDGE_COUNT, a wedge starts: the sector number for
that wedge is latched, then the sector number advances and the next start
adds WEDGE_PERIOD. The write-gate compare is done in one cycle. A revolution start is itself a
strobe with a new bit count of zero, so a HEAD_OFFSET of zero starts a wedge at
bit 0. The scheduler takes HEAD_OFFSET at a revolution start and in the first cycle
after the datapath reset, which it treats as a revolution start with its
strobe (copy and sector zero), so the first revolution after the release has
its wedges too, and a HEAD_OFFSET of zero opens the window in that cycle. A
later write of HEAD_OFFSET counts from the next revolution start. A bit count
that TB_REV_BITS no longer reaches, after that register was lowered, wraps at
2^24 with no revolution start.

A wedge start opens the window of an enabled head that has no window open,
and only then latches the sector number for the template. A wedge start at the
strobe that closes a window is ignored, because the window is still open
before that strobe. A template whose word 0 is END opens no window.
The template sequencer then walks the head's 512x32 template from word 0.
Each word is a field:

.. list-table::
   :header-rows: 1

   * - bits 31:28
     - field
     - bit i of the field (i from 0)
   * - 0 (END)
     - closes the window
     - --
   * - 1 (LITERAL)
     - fixed pattern
     - arg[15 - (i mod 16)]
   * - 2 (TRACK)
     - Gray-coded TRACK_ID
     - g[L - 1 - i], g = t ^ (t >> 1), zero for L - 1 - i above 15
   * - 3 (SECTOR)
     - Gray-coded sector number
     - as TRACK, on the sector number
   * - 4 (BURST)
     - position burst
     - 1 for even i and 0 for odd i if arg[TRACK_ID[1:0]] is 1, else 0
   * - 5 to 15
     - closes the window, as END
     - --

Bits 27:16 hold the field length L in pattern bits (2 to 4,095; a field of
length 0 or 1 is taken as 2), and bits 15:0 the argument. The window's first
bit starts at the strobe of the wedge start, and every strobe moves to the
next bit. Between strobes the head emits the level of its current bit in every
core cycle. The window closes at the strobe that ends the last field before
an END. A template with no END in its 512 words closes the window at the
strobe that ends the field of word 511, as at an END.
Word 0 has a register copy beside the SRAM, written with every load or BIST
write to address 0, so that a window can open in the cycle in which the enable
rises. The copy resets to END, so after rst_n word 0 must be loaded before a
window can open. The sequencer reads the next word as soon as a field starts,
so the two-cycle SRAM read never stalls a field. TRACK_ID is read live in
every cycle, and the sector number is latched when the window opens.

The template, field and pattern logic is clock-gated while the head is
disabled. Clearing the enable closes the window at once.

Head output
-----------

The head_clk divider toggles every clk cycle once the clk domain leaves
reset. The word registers load at the clk edge at which head_clk rises and
hold the two core cycles that precede it: the earlier in head_data[2h], the
later in head_data[2h+1]. head_phase carries the code of a strobe in the word
whether or not any window is open. The gate and data rule of a word at a window edge is
in interface.rst.

Correction banks
----------------

Bank b holds, at slot s, the radial offset of that slot in bits 63:32 (32-bit
signed, the position format) and the change across the slot in bits 15:0
(16-bit signed). At each actuator update the active bank is read at the
current slot and::

   correction = offset + ((slope * fraction) >>> 16)

with fraction the 16-bit unsigned slot fraction. A swap request waits for the
next revolution start, then toggles active_bank. The inactive bank is the one
that SPI loads and reads.

Actuator loop
-------------

An update comes every 120 clk cycles, counted from the release of the
datapath reset. At an update it samples position and the correction of the
current slot and computes::

   e     = sat_24(TARGET + correction - position)        (exact, then saturated)
   I     = sat_24(I + e)
   d     = sat_24(e - e_prev)
   u     = e * Kp + I * Ki + d * Kd                     (42-bit signed)
   code  = sat_16(u >>> ACT_SHIFT) + 0x8000             (16-bit)
   e_prev = e

With CONTROL.act_loop low, I and e_prev are zero and the code is 0x8000. One
pipelined 24x16 multiplier serves the three products over the 120 cycles.

The updates are counted in clk edges from the release edge of the datapath
reset, which is also the NCO's first step. Update m takes TARGET, the
position, the slot and the fraction as they stand just before edge 120m, so
update 0 takes position 0 and slot 0. A pair reaches the position 20 edges
after the edge that delivers its cosine sample (the edge that loads the
sample's mixer product), so an update includes every pair whose cosine was
delivered at least 21 edges before it. The code register loads at edge
120m + 15.

DAC serializer
--------------

dac_sclk is a divide-by-4 register, high in two cycles of each four. A frame
starts at the first rising edge of dac_sclk after its code is ready, and its
bits change only in the cycle at which dac_sclk rises. The serializer takes
the datapath reset request (CONTROL.dp_reset or the BIST select, both
registers on clk) as it stands, not the synchronized datapath reset, so it
acts in the cycle after the entry edge. There the 0x8000 code replaces any
code waiting for its frame and wins over a code that loads in the same cycle,
and a frame in progress stops at the next rise of dac_sclk.

SPI slave and register file
---------------------------

At the 48th rising edge the frame is copied into the received-word register
and a request toggle flips; both reset with rst_n only. A two-stage
synchronizer on spi_sclk carries the register file's out-of-reset level into
the SPI domain. The accept flag takes its output at the third edge, which is
the level seen at the first edge, and a frame whose flag is low loads no word
and flips no toggle.

The bit counter and accept flag move, and the word's gate opens, only at
edges that sample spi_cs_n low, as spi_mosi is sampled, so spi_sclk traffic
for another device on the bus never counts. Nothing that the 48th edge
samples for the word is cleared by spi_cs_n, so a rise of spi_cs_n with that
edge reaches it only through paths that the timing constraints hold to the
pin's hold budget. The receive shift register
clears with rst_n only, since 47 shifts fill it in every frame. The bit
counter and the accept flag restart between frames on a one-cycle pulse of the
core clock: a two-flop synchronizer on clk sees spi_cs_n high, and the
registered pulse clears both two to three clk edges after spi_cs_n rises, at
most 34 ns after it and long before the 250 ns that spi_cs_n stays high have
passed. The pulse also follows a fall of test_mode with spi_cs_n high, since
the SPI flops run on clk in test mode. Both also clear with rst_n, so a frame
that meets a reset has fewer than 48 edges left and loads no word. The
response register and spi_miso clear while spi_cs_n is high and with rst_n.
``make spi-frame-end`` times the clear arcs of the final layout and finds no
path from spi_cs_n through a clear pin to the D pins of the received word
and toggle or to the word gate's enable.

The register file synchronizes the toggle with two flip-flops, takes the
received word on each change, and performs the request. A read loads the read
buffer about 4 clk cycles after the toggle for a register, 7 for a template and
8 for a correction word, always within 20.

Memory BIST
-----------

A rise of bist_en (through a synchronizer) starts one March C- pass over all
ten macros in parallel, on their BIST ports, at 120 MHz::

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

with all-zero and all-one words. A read is compared with its expected word
one cycle after the registered macro output. When the pass ends, done rises
and fail tells whether any macro failed; BIST_RESULT holds each macro's flag.
The pass takes about 5,125 cycles.

The synchronizer output (``bist_synced``) is gated with test_mode, and the
gated signal ``bist_active = bist_synced & ~test_mode`` is the BIST select of
every functional load:

.. list-table::
   :header-rows: 1

   * - load
     - what bist_active does there
   * - A_BIST_EN of the ten macros
     - moves the macro from its function port to its BIST port
   * - BIST controller
     - its rise starts a pass and its fall aborts one; it also qualifies
       bist_done and bist_fail
   * - register file
     - template and table busy terms, which refuse SPI accesses to the macros;
       the synchronizer's first stage, gated the same way, refuses them one
       edge earlier, so that no access is granted in the cycle before the
       macros move to their BIST port
   * - word 0 copies of the heads
     - lets a BIST write to address 0 load the copy
   * - datapath reset request
     - holds the datapath in reset during BIST

The gate came with release 1.1, where it was made in the layout from two
spare cells, and is synthesized with the rest of the RTL from release 2.0.
Release 1.0 drove these loads from the synchronizer output itself.
Its second flop is a scan flop and the macros' Liberty has no check on
A_BIST_EN, so the ten pins followed scan data during shift, untimed, and with
layout delays a macro could select its BIST port a cycle early in capture.
The gate holds every load at 0 through shift and capture. Only the flop's
scan output to the next flop of its chain stays on the ungated signal.

In function and in BIST, test_mode is low, so every load sees exactly the
synchronizer output and works as in release 1.0. In scan test the loads see
0 in every capture, so scan capture no longer exercises their
bist_active = 1 side: the BIST port select of the macros, the controller's
start and pass terms, the busy refusals, the BIST write into the word 0
copies and the BIST term of the datapath reset. Memory BIST at speed and the
RTL bench cover them.

bist_en rises only while test_mode is low. While test_mode is high, bist_en
starts no pass, a pass under way is aborted as by a fall of bist_en, and the
macros stay on their function port and keep their words. When test_mode
falls with bist_en high, the select rises at once and a pass starts at the
next clk edge without the synchronizer. That fall is not timed against clk,
so the BIST procedure never relies on it. The interface note gives the pins
and edges of each case.

Latency from a clock-head sample to the head pins
-------------------------------------------------

A sample that is valid at the pins 7.0 ns after its adc_clk edge waits at
most 9.67 ns (1.16 cycles) for the capturing edge. After that edge:

.. list-table::
   :header-rows: 1

   * - step
     - clk edges
   * - write pointer through the synchronizer, the start edge, and the
       registered read (at the start of the read side)
     - 4
   * - mixer product
     - 1
   * - loop filter and increment
     - 1
   * - NCO accumulate
     - 1
   * - phase code and distribution register
     - 1
   * - write-gate compare and head register
     - 1
   * - word register at the next head_clk rise
     - 0 or 2

The read slots fall either on the clk edges that raise head_clk or on those
between, depending on the adc_clk phase at the start, and so does the wait
for the word register. With q the time from a clk edge that raises head_clk
to the next rising adc_clk edge at the start of the read side, the bench
measures, in zero-delay simulation, from the sample's presentation at the
pins to the clk edge that launches the word at the head pins:

.. list-table::
   :header-rows: 1

   * - q at the start
     - read slots on
     - latency (clk cycles)
   * - 0 to 8.333 ns
     - the falls of head_clk
     - 11.16 - q / T, from 11.16 down to 10.16
   * - 8.333 to 16.667 ns
     - the rises of head_clk
     - 13.16 - q / T, from 12.16 down to 11.16

The worst start phase, q just above T, gives 12.16 cycles against the
testbench limit of 13. Release 1.1 read one edge earlier, which cost the
same phase 0 or 2 edges less. The output path from the launching clk edge
through the pad into 5 pF is below one cycle and takes the fourteenth.

The read schedule stays fixed while the return delay drifts, so an earlier
drift of x ns adds x / T cycles to these figures, and a later drift takes
them off until the underflow. The stated earlier range is 7.0 ns, the drift
at which the worst start phase reaches 13.00 cycles. fifo_early is set once
the earlier drift exceeds p (see ADC capture), where the latency has reached
11.16 cycles with read slots on the falls of head_clk and 12.16 with read
slots on the rises, so at least 7.0 ns of earlier drift remain between the
flag and 13 cycles.

Resets
------

rst_n is released into clk and adc_clk by two-flip-flop reset synchronizers.
The datapath reset is the clk reset combined with CONTROL.dp_reset and
the BIST select, through its own synchronizer. In test_mode every internal
asynchronous reset, the SPI clear included, is driven from rst_n through a
``reset_mux``, so that scan shift and capture never reset a chain. The ADC
and datapath resets, which combine register bits, pass a ``reset_mux`` ahead
of their synchronizer as well, because a register bit shifting through a
chain would otherwise reset the synchronizer.

Every reset asserts at once and releases through its synchronizer, so the
first cycle of each unit after a reset is fixed in edges of its own clock.
Edges are counted from the release of rst_n, or from the clk edge W at which a
CONTROL write takes effect, which interface.rst gives for every register
write. An adc_clk edge writes the sample that stands on the pins at that
edge.

.. list-table::
   :header-rows: 1

   * - reset released or set
     - first edge with the new state
   * - rst_n, clk domain
     - rising clk edge 3: head_clk, adc_enc_clk and dac_sclk first rise, the
       first DAC frame starts, and the register file is ready for SPI
   * - rst_n, ADC domain
     - rising adc_clk edge 3 writes the first entry, which is valid
   * - CONTROL.adc_reset set
     - rising adc_clk edge 1 writes the first invalid entry
   * - CONTROL.adc_reset cleared
     - rising adc_clk edge 3 writes the first valid entry
   * - CONTROL.dp_reset set
     - the datapath is in reset from clk edge W on (it asserts right after
       that edge, without the synchronizer)
   * - CONTROL.dp_reset cleared
     - rising clk edge W + 3 is the datapath's first, as edge 3 is for rst_n

Outside test_mode, edges 1 and 2 are the synchronizer's. In test_mode the
clk and ADC domains leave reset with rst_n itself, so edge 1 is the first
active one. Every flop of the FIFO's pointer synchronizers resets with rst_n,
so that a pulse too short to meet any clock edge still clears both pointers
as each side sees them, and no overflow or underflow is flagged after it.

Clock gating
------------

A register that holds its value is clocked through a clock gate
(``clock_gate``, on the kit's latch-based sg13g2_slgcp_1) whose enable is the
register's load condition, and its D input is the new value alone. The gate
takes the enable in the low phase of its clock, so a bank loads at exactly the
edges at which release 2.0's hold multiplexer took the new value, and no edge
count at a pin or in a register changes. From release 2.1 the chip has 129
gates:

.. list-table::
   :header-rows: 1

   * - unit
     - gated banks and their enables
   * - register file
     - each setting (CONTROL, IRQ_ENABLE, timebase, head, demodulator and
       actuator settings, the eight HEAD_OFFSET registers) on a write of
       its address; the request on a new request; the template and table
       load ports on a granted access; the read buffer on a direct read or
       a returned word; IRQ_STATUS on a set or a host clear
   * - ADC capture
     - each FIFO entry on adc_clk when the write pointer selects it
   * - head channel
     - the bit count on a strobe; the next start with its reset load and
       the sector on a wedge or revolution start; the word 0 copy on a
       write of word 0; the field step, field and sector copy registers with
       the head enable in their terms, beside the head's own gate
   * - timebase
     - the mixer product on a sample; the integrator on a product or an
       open loop; the bit count and slot phase on an NCO carry
   * - demodulator
     - each stage outside the CORDIC on its valid input, as the CORDIC
       stages already were
   * - actuator loop
     - each state group at the phases that load it; the operands inside the
       multiplier's gate
   * - DAC, correction banks, head output, SPI slave
     - frame code and frame shift; the load read return; the earlier-cycle
       registers on the head_clk phase; the received word on spi_sclk
       at the 48th edge of an accepted frame

Every enable is formed from registers of the gate's own clock, and scan_en
is the test enable of every gate, so all gates are open in shift and the
gated registers stay in the scan chains. A gate also stays open while the
reset of its registers is asserted. The registers hold their reset value
then anyway, and a simulation that starts with the reset already low would
otherwise give them no edge on which to take it. The SPI gate has no reset
term, since spi_sclk is still during the chip reset.

Registers that load at every edge stay on the free clock: the timebase
accumulator and increment, counters, pointers, synchronizers, shift
registers, the head output registers, and the SRAM read registers, which
follow the macro output at every edge. ``doc/bank_duty_2_1.rst`` gives the
load duty of every bank over the power window.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
   * - clk
     - pin
     - 8.333 ns, 50 ns in shift
   * - adc_clk
     - pin, clk in test_mode
     - 16.667 ns
   * - spi_sclk
     - pin, clk in test_mode
     - 50 ns
   * - head_clk, adc_enc_clk
     - clk / 2 on their pins
     - 16.667 ns
   * - dac_sclk
     - clk / 4 on its pin
     - 33.333 ns

The modes are func, shift (test_mode 1, scan_en free, 20 MHz) and bist
(bist_en 1, test_mode 0).

Floorplan and sizes
-------------------

The die is square. The pad ring sets it: on the fullest side, 25 pads of
80 um with a 1 um I/O filler on both sides of each, a 180 um corner cell at
each end, and on each edge the 70 um bond pad and 70 um to the seal ring::

   die side = 2 x (70 + 70 + 180) + 25 x 80 + 26 x 1 = 2,666 um

The core is square and holds the standard cells and the ten macros at 52%
utilization, rounded up to 30.24 um (63 sites of 0.48 um, 8 rows of
3.78 um). From the synthesized netlist (first run of ``runs/``): standard
cells 411,918 um2 and macros 937,964 um2 (eight 512x32 and two 512x64), so::

   core side = sqrt((411,918 + 937,964) / 0.52) = 1,611.3 um -> 1,632.96 um

The core sits at 514.08 um from the die's edge on each side, which leaves
the pad ring's wires a band of about 180 um inside the I/O cells. The
routed design adds scan flops, the clock tree, repair buffers, spare groups
and decap, and in release 2.1 reaches 483,075 um2 of cells; the utilization of the core by
cells and macros is then 55%.

The head templates stand in two blocks along the head pins: heads 4 to 7
along the north edge and heads 0 to 3 in a column along the east edge, in
facing pairs with a 100 um channel for their logic, and a 120 um mouth
between the north block's end and the east column leads into the north-east
corner. The two correction banks stand as a facing pair of their own.
No macro is turned by
90 degrees; their pins, all on one edge, face the logic. A 20 um channel is
kept free of cells beside the process-monitor keep-out at the top edge, and
a soft placement blockage keeps the mouth into the north-east corner open
for the wires to the pads there.

Margins of release 2.1 (sign-off slack on its final layout, ``runs/``):
setup at the slow corner with 0.802 ns to spare (9.6% of the 8.333 ns
period) and hold at the fast corner with 0.084 ns. The IR drop and power are
given with the release's sign-off run in the README.
