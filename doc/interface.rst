Pienza-STW interface
====================

This note gives what is seen at the pins and through the registers of
Pienza-STW, in enough detail to verify the chip from its ports. Numbers in this
note are binding for the testbench and the reference model. The design behind
them is in the specification.

Pins
----

All inputs use sg13g2_IOPadIn and all outputs sg13g2_IOPadOut16mA. Every output
is loaded by 5 pF on the board. Multi-bit values are sent most significant bit
first unless a table says otherwise.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - side
     - clock
     - meaning
   * - clk
     - in
     - south
     - (120 MHz)
     - core clock, 8.333 ns; 50 ns in scan shift
   * - rst_n
     - in
     - south
     - async
     - chip reset, active low
   * - adc_clk
     - in
     - west
     - (60 MHz)
     - ADC return clock, same rate as adc_enc_clk, unknown phase
   * - adc_sel
     - in
     - west
     - adc_clk
     - 1 on a cosine sample, 0 on a sine sample
   * - adc_head[7:0]
     - in
     - west
     - adc_clk
     - clock-head sample, offset binary (0x80 is zero)
   * - adc_fringe[11:0]
     - in
     - west
     - adc_clk
     - interferometer sample, offset binary (0x800 is zero)
   * - adc_enc_clk
     - out
     - west
     - clk / 2
     - ADC encode clock
   * - head_data[15:0]
     - out
     - east, north
     - head_clk
     - two pattern bits per head and word; head h drives [2h+1:2h]
   * - head_gate[7:0]
     - out
     - east, north
     - head_clk
     - write gate of head h
   * - head_phase[2:0]
     - out
     - east
     - head_clk
     - sub-bit phase code of the bit edge in the word
   * - head_clk
     - out
     - east
     - clk / 2
     - forwarded clock of the head bus
   * - dac_sclk
     - out
     - south
     - clk / 4
     - DAC serial clock, 30 MHz
   * - dac_sync_n
     - out
     - south
     - dac_sclk
     - frame sync, low during the 16 data bits
   * - dac_din
     - out
     - south
     - dac_sclk
     - DAC serial data
   * - spi_sclk
     - in
     - south
     - (20 MHz max)
     - SPI clock, mode 0
   * - spi_cs_n
     - in
     - south
     - spi_sclk
     - SPI select, active low
   * - spi_mosi
     - in
     - south
     - spi_sclk
     - SPI data in
   * - spi_miso
     - out
     - south
     - spi_sclk
     - SPI data out
   * - host_irq
     - out
     - south
     - level
     - interrupt to the station controller, active high
   * - test_mode
     - in
     - south
     - static
     - scan test mode
   * - scan_en
     - in
     - south
     - clk
     - scan shift enable
   * - scan_in[2:0]
     - in
     - south
     - clk
     - scan chain inputs
   * - scan_out[2:0]
     - out
     - south
     - clk
     - scan chain outputs, low when test_mode is 0
   * - bist_en
     - in
     - south
     - static
     - runs memory BIST while high; raised only while test_mode is low
   * - bist_done
     - out
     - south
     - level
     - BIST finished; low while bist_en is low or test_mode is high
   * - bist_fail
     - out
     - south
     - level
     - BIST found a fault; valid with bist_done, low while bist_done is low

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - reference
     - budget
   * - ADC bus (adc_sel, adc_head, adc_fringe)
     - rising adc_clk
     - valid 7.0 ns after the edge at most, held until the next edge
   * - head bus (head_data, head_gate, head_phase)
     - rising head_clk
     - launched at one rising edge and captured at the next; the board
       needs 8.0 ns of the 16.667 ns period
   * - DAC (dac_sync_n, dac_din)
     - rising dac_sclk
     - launched at one rising edge and captured at the next; the board
       needs 15 ns of the 33.333 ns period
   * - SPI
     - rising spi_sclk
     - spi_mosi and spi_cs_n sampled at the rising edge, spi_miso launched
       at the rising edge; 20 ns in and out of the 50 ns period
   * - others
     - clk
     - 25% of the period

head_data, head_gate, head_phase, dac_sync_n and dac_din change only at the
rising edge of their forwarded clock, never in between.

The forwarded clocks are registers on the rising edge of clk. head_clk and
adc_enc_clk change at every rising edge of clk and are equal at all times.
dac_sclk is high for two clk cycles and low for two, and rises together with
head_clk. All three are low while rst_n is low. Outside test_mode they first
rise at the third rising edge of clk after rst_n rises, and the first DAC
frame starts at that edge.

SPI
---

The SPI slave works in mode 0 (clock idles low, data sampled on the rising
edge). A frame is 48 bits long, most significant bit first, and is framed by
spi_cs_n. spi_sclk must be low when spi_cs_n falls, and spi_cs_n must fall at
least 20 ns before the first rising edge.

.. list-table:: Request (spi_mosi)
   :header-rows: 1

   * - bits
     - field
   * - 47
     - 1 for a write, 0 for a read
   * - 46:32
     - address (15 bits)
   * - 31:0
     - write data; ignored in a read

.. list-table:: Response (spi_miso)
   :header-rows: 1

   * - bits
     - field
   * - 47:32
     - zero
   * - 31:0
     - read buffer: the data of the last read request that was accepted

Response bit 47 stands on spi_miso from the fall of spi_cs_n. Response bit
47 - j is launched at rising edge j (j from 1 to 47), so that the host samples
each bit at the rising edge after its launch. The read buffer is copied into
the response at rising edge 1. In function (test_mode low), spi_miso is low
while spi_cs_n is high.

A read therefore takes two frames: the first names the address, the second
returns the data. spi_cs_n must stay high for at least 250 ns between frames,
which leaves the core time to complete the request of the earlier frame.

A frame is complete at its 48th rising edge. Fewer than 48 edges before
spi_cs_n rises abort the frame without effect; edges beyond the 48th, and
edges while spi_cs_n is high, are ignored. Raising spi_cs_n right after the 48th edge is allowed and never tears
the frame.

A frame is accepted only if the register file was already out of reset at
the first rising edge of that frame; the chip synchronizes that level over the
first two edges and decides at the third. The register file leaves reset at
the third rising edge of clk after rst_n rises. A frame whose first edge comes
after that clk edge is accepted, and one whose first edge comes before it, or
while rst_n is low, is dropped. An edge within the synchronizer's setup and
hold window of that clk edge may go either way, so a host that waits 30 ns
after the release of rst_n is always accepted. A frame during which rst_n
falls has no effect. A dropped frame's response is zero.

A register write takes effect at the fourth rising edge of clk after the 48th
rising edge of spi_sclk, or at the fifth when the 48th edge falls within the
synchronizer's setup window. An aborted frame leaves nothing behind.
spi_miso falls with spi_cs_n, and the next frame is received and answered as
any other.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - address
     - region
   * - 0x0000 to 0x00FF
     - registers (word addresses)
   * - 0x4000 to 0x43FF
     - correction table, inactive bank: word = address[9:1], address[0]
       selects the half (0 for bits 31:0, 1 for bits 63:32)
   * - 0x6000 to 0x6FFF
     - head templates: head = address[11:9], word = address[8:0]

Accesses to any other address are ignored and read as zero.

Registers
---------

Reset values apply after rst_n. Fields not listed read as zero and ignore
writes. W below is the clk edge at which a register write takes effect (see
SPI).

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x5354_0200 + HEADS
     - chip identity, bits 15:8 the register map's release (0x02 from
       release 2.0, with COMMAND.adc_restart and STATUS[13:10]), and the
       number of head channels in bits 7:0
   * - 0x01
     - CONTROL
     - RW
     - 0x0000_0001
     - [0] dp_reset: holds the datapath in reset; [1] adc_reset: holds the
       ADC capture in reset; [2] tb_loop: closes the timebase loop;
       [3] act_loop: closes the actuator loop
   * - 0x02
     - COMMAND
     - WO
     - --
     - [0] swap: requests a correction bank swap; [1] clear: clears
       the sticky bits of STATUS; [2] adc_restart: restarts the ADC FIFO's
       read side as after reset, without a flag. COMMAND reads as zero.
   * - 0x03
     - STATUS
     - RO
     - 0
     - [0] active_bank; [1] swap_pending; [2] lock_lost (sticky);
       [3] clamped (live); [4] fifo_underflow (sticky); [5] fifo_overflow
       (sticky); [6] access_error (sticky); [7] fifo_running (live);
       [8] bist_done; [9] bist_fail; [10] fifo_early (sticky): a FIFO read
       found a seen fill of 2 or more; [13:11] fifo_fill (live): the seen
       fill at the last read slot, 7 for 7 or more (after a flag, the first
       slot of the restarted read side overwrites it within a few cycles)
   * - 0x04
     - IRQ_ENABLE
     - RW
     - 0
     - enables of the IRQ_STATUS bits
   * - 0x05
     - IRQ_STATUS
     - W1C
     - 0
     - [0] swap taken; [1] lock lost; [2] BIST done; [3] FIFO error
   * - 0x06
     - BIST_RESULT
     - RO
     - 0
     - [9:0] fail flag of each macro (bits 7:0 head templates 0 to 7,
       bits 9:8 correction banks 0 and 1); [16] done
   * - 0x10
     - TB_NOMINAL
     - RW
     - 0x4000_0000
     - nominal NCO increment
   * - 0x11
     - TB_GAINS
     - RW
     - 0
     - [4:0] kp shift; [12:8] ki shift; [18:16] k, the clock-head divider
       exponent (clock-head period = 2^k pattern bits)
   * - 0x12
     - TB_REV_BITS
     - RW
     - 0x0007_A120
     - pattern bits per revolution (24 bits; 500,000 at reset)
   * - 0x13
     - TB_SLOT_INC
     - RW
     - 0
     - slot phase increment per pattern bit (32 bits)
   * - 0x14
     - TB_INCREMENT
     - RO
     - 0
     - NCO increment in use
   * - 0x15
     - TB_BIT_COUNT
     - RO
     - 0
     - bit count of the timebase (24 bits)
   * - 0x16
     - TB_INTEGRATOR
     - RO
     - 0
     - loop integrator (32 bits, signed)
   * - 0x20
     - HEAD_ENABLE
     - RW
     - 0
     - [7:0] one enable a head; bits of absent heads read zero
   * - 0x21
     - TRACK_ID
     - RW
     - 0
     - [15:0] track number written into the pattern
   * - 0x22
     - WEDGE_PERIOD
     - RW
     - 0x0000_1000
     - pattern bits from one wedge start to the next (24 bits)
   * - 0x23
     - WEDGE_COUNT
     - RW
     - 0x0000_0080
     - wedges per revolution (10 bits)
   * - 0x28 + h
     - HEAD_OFFSET h
     - RW
     - 0
     - bit count of the first wedge start of head h (24 bits)
   * - 0x30
     - DEMOD_OFFSET
     - RW
     - 0
     - [11:0] sine offset, [27:16] cosine offset (signed)
   * - 0x31
     - DEMOD_GAIN
     - RW
     - 0x4000_4000
     - [15:0] sine gain, [31:16] cosine gain (unsigned, 0x4000 is 1.0)
   * - 0x32
     - POSITION
     - RO
     - 0
     - interferometer position, 16-bit fringe count and 16-bit fraction
   * - 0x33
     - TARGET
     - RW
     - 0
     - target position, same format
   * - 0x34
     - ACT_KP
     - RW
     - 0
     - [15:0] proportional gain (signed)
   * - 0x35
     - ACT_KI
     - RW
     - 0
     - [15:0] integral gain (signed)
   * - 0x36
     - ACT_KD
     - RW
     - 0
     - [15:0] derivative gain (signed)
   * - 0x37
     - ACT_SHIFT
     - RW
     - 0
     - [4:0] right shift of the controller output
   * - 0x38
     - DAC_CODE
     - RO
     - 0x8000
     - [15:0] code of the last DAC frame

Writing 1 to a bit of IRQ_STATUS clears it. host_irq is registered: it is high
one clk cycle after any bit of IRQ_STATUS is set together with its enable.
Events of the core set their bits at the clk edge after the event. STATUS[2]
and IRQ_STATUS[1] set at the edge after the one that loads a clamped
increment, and STATUS[4], STATUS[5], STATUS[10] and IRQ_STATUS[3] at the edge
after the read slot. IRQ_STATUS[2] sets with the bist_done pin, one edge after
STATUS[8].
A dropped read loads zero into the read buffer. A read of an unmapped address,
of the template of an absent head, or of HEAD_OFFSET of an absent head returns
zero without setting access_error.

Memory BIST
-----------

bist_en rises only while test_mode and scan_en are low and rst_n is high.
Edges below are rising edges of clk, counted from the change of the pin, so
that edge 1 is the first after it.

1. bist_en rises. The BIST select rises at edge 2, where the datapath enters
   reset. Template and table accesses that take effect at edge 2 or later
   are refused (see Where requests meet), and one that takes effect at edge
   1 or earlier is performed.
2. bist_done rises at edge 5,126 (42.7 us), and bist_fail is valid with it.
   BIST_RESULT and STATUS[9:8] hold the result by then.
3. bist_en falls. bist_done and bist_fail fall at edge 3.

A good chip gives bist_fail low and BIST_RESULT = 0x0001_0000. The pass
leaves zero in every word of every macro and in the word 0 copies.
BIST_RESULT and STATUS[9:8] keep the result of the last pass after bist_en
falls, until the next pass starts or rst_n. A fall of bist_en during a pass
aborts it, and done stays low. With bist_en held high across an rst_n pulse, a
pass starts after the release, and bist_done rises at the 5,128th clk edge
after it.

test_mode gates the BIST select, so bist_en acts only while test_mode is low:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - bist_en high while test_mode is high
     - no pass starts; the macros stay on their function port and keep their
       words; bist_done and bist_fail stay low; BIST_RESULT and STATUS[9:8]
       are not changed by bist_en
   * - test_mode rises during a pass
     - the pass is aborted as by a fall of bist_en: bist_done and bist_fail
       stay low, BIST_RESULT[16] is 0 and BIST_RESULT[9:0] keep the flags
       found so far
   * - test_mode falls while bist_en is high
     - a pass starts at once, without the synchronizer, and bist_done rises
       at edge 5,124 after the fall; that fall is not timed against clk, so
       such a pass is no valid result

Head bus
--------

head_clk rises every second clk cycle. Each rising edge starts a word that
holds two core cycles of every head, the earlier in head_data[2h] and the
later in head_data[2h+1]. head_gate[h] is high when the write window of head
h covers either cycle of the word. A cycle of a gated word that lies outside
the window carries the level of the word's other cycle, so that a window edge
in the middle of a word never adds a transition. Outside a window the data
bits are low. head_phase holds the phase code of the bit edge that falls in
the word, and zero when none does; the increment clamp allows at most one bit
edge per word. The pads of absent heads (HEADS below 8) stay low.

DAC frames
----------

dac_sclk runs at clk / 4 from the release of rst_n. Once per actuator update
(every 120 clk cycles, 1 MHz) the chip sends one frame: dac_sync_n goes low at
a rising edge of dac_sclk with the most significant bit on dac_din, and stays
low for 16 dac_sclk periods, one bit each. The code is offset binary
(0x8000 is zero output). While the actuator loop is open the code is 0x8000.
The chip sends one 0x8000 frame after the release of rst_n and one each time
the datapath enters reset, and no other frame while the datapath is in reset.
The datapath enters reset at the clk edge E at which CONTROL.dp_reset or the
BIST select rises (E = W for a CONTROL write). With no frame running, the
0x8000 frame starts at the first rise of dac_sclk after E, and a code still
waiting for its frame is dropped. A frame in progress is cut at that rise
(dac_sync_n rises early), and the 0x8000 frame starts at the next rise, four
clk edges later. When the datapath leaves reset while the 0x8000 frame still
runs, that frame is cut at the first rise of dac_sclk at least two clk edges
after the first update's code loads, unless it has ended by then, and the
update's frame starts at the first rise after both its code load and the end
of the 0x8000 frame. dac_din is low outside frames.

The update counter starts at the release of the datapath reset. Position,
target, slot and fraction are sampled in the first cycle of each update and
the new code leaves 16 cycles later; its frame starts at the first rise of
dac_sclk 0 to 3 cycles after that. The gains and ACT_SHIFT are read during the
update, so a write that lands in the middle of an update may mix old and new
gains for that one update.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - template write or read while the head is enabled
     - dropped; access_error is set; a read returns zero
   * - template write or read while bist_en is high
     - dropped; access_error is set
   * - correction write or read while a swap is pending
     - dropped; access_error is set
   * - correction write or read while bist_en is high
     - dropped; access_error is set
   * - swap request while a swap is pending
     - no further effect
   * - swap request
     - acts at clk edge W + 1. While the datapath is in reset, active_bank
       toggles at that edge. Otherwise it toggles at the first edge from
       W + 1 on that lies two edges after an NCO step that wraps the bit
       count to zero, and swap_pending is high until then. A swap pending
       when the datapath enters reset is taken at the entry, at the
       datapath's first edge in reset (W + 1 for a CONTROL.dp_reset write).
       IRQ_STATUS[0] sets one edge after the toggle. After a pending swap,
       a correction access that takes effect at the toggle's edge is still
       refused as pending.
   * - head enabled in the middle of a revolution
     - the window opens at the next wedge start of that head, at the true
       bit count
   * - head disabled inside a window
     - the gate falls in the next word; the pattern of that wedge stops
   * - new wedge start inside an open window
     - ignored; the sector number still advances
   * - SPI frame and register update by the core in the same cycle
     - a status bit set by the core and cleared by the host in the same
       cycle stays set
   * - FIFO read slot with a seen fill of 0 (adc_clk's return drifted
       later by 2T - p or more since the start, see the specification)
     - no read; fifo_underflow (STATUS[4], IRQ_STATUS[3]); the read side
       restarts at once, on its own
   * - FIFO read slot with a seen fill of 7 or more (return drifted earlier
       by p + 10 T or more, or adc_clk faster than clk / 2)
     - no read; fifo_overflow (STATUS[5], IRQ_STATUS[3]); the read side
       restarts at once, on its own
   * - FIFO read with a seen fill of 2 to 6 (return drifted earlier by more
       than p)
     - the sample is read correctly, with a latency above the worst start
       phase's; fifo_early (STATUS[10]) is set; the station restarts the
       read side with COMMAND.adc_restart outside a write window
   * - bist_en raised during function
     - the datapath is held in reset while bist_en is high; SPI register
       access goes on; BIST restarts from the beginning at each rise

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what keeps running
   * - rst_n low
     - everything, including the FIFO pointers, the SPI received word and
       its request toggle
     - nothing
   * - spi_cs_n high
     - the response and spi_miso at once; the bit counter and the frame in
       progress two to three clk edges after spi_cs_n rises (at most 34 ns),
       when the core clock has seen it high
     - the received word of the last frame, and all clk-domain logic
   * - CONTROL.adc_reset
     - ADC capture: new entries are written as invalid, so that the
       demodulator and timebase see no samples; the FIFO pointers keep
       their rate
     - FIFO read side, datapath, registers
   * - COMMAND.adc_restart
     - the FIFO read side, at clk edge W + 1: the entries not yet read are
       dropped, and reads start again one clk edge after the synchronized
       write pointer shows the next entry, on a new schedule; no flag is
       raised
     - ADC capture and FIFO writes, datapath, registers
   * - CONTROL.dp_reset (or bist_en high with test_mode low)
     - demodulator, timebase, actuator loop, head channels and DAC frame
       content
     - register file, SPI, ADC capture and FIFO, forwarded clocks

While a unit is held in reset its port accepts nothing: the FIFO delivers no
sample, the heads write nothing, DAC frames carry 0x8000, and SPI frames that
meet the register file's own reset are dropped and read as zero. The first
cycle after each reset ends is an ordinary cycle: a sample, a frame or a
register access in that cycle is handled normally.
