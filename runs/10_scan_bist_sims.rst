Scan capture and memory BIST on the final netlist
=================================================

Scan capture and one memory BIST pass were simulated on the final netlist of
run 7's layout (the rebuild with the 0.125 ns hold margin at the SRAM inputs),
each with zero delay and with the layout's delays at the slow and fast
corners. The shift test (``make scan-sim``) is unchanged.

Scan capture
------------

``make scan-capture-sim`` loads 32 patterns through the three chains, drops
scan_en for one clock with random values on every input pin, and unloads the
response while the next pattern goes in. Patterns 0 to 2 are all zeros, all
ones and a 0011 run, the rest pseudo-random, and the last one holds rst_n low
across the capture. The same bench runs on the scan-stitched netlist written
from ``6_stitch.odb``, ahead of the clock tree, timing repair, routing and
fill, and ``scripts/scan_compare.py`` compares the two responses bit for bit,
chain by chain and at the 39 output pins. It traces each chain through the
netlist, so a mismatch names its flop, and it checks that both netlists
stitch the chains in the same order.

The bench presets every word and the read latch of the ten macros, so the 384
read registers behind them capture a defined word. Over the 32 patterns 2,994
of the 3,792 scan flops captured both values and at least once something
other than what was loaded.

The test covers the chains, the logic between the flops, the pads, the test
clock multiplexers that put the adc_clk and spi_sclk domains on clk, the clock
gates with scan_en low and the reset multiplexers. It does not cover the
macros' contents or BIST port, the 69 spare flops outside the chains, the
functional clock and reset paths, capture at speed (capture runs at the
20 MHz shift rate), or a stuck-at coverage figure, because no fault
simulation was run.

Memory BIST
-----------

``make bist-sim`` resets the chip in the func mode, raises bist_en at a falling
edge of clk and waits for bist_done. It checks bist_fail at the pins, reads
BIST_RESULT and STATUS over SPI, drops bist_en, checks that both pins are low
four cycles later and that BIST_RESULT keeps its result. The SRAM models are
the kit's Verilog, read in place.

Layout delays
-------------

The simulator reads SDF. ``scripts/write_sdf.tcl`` writes one SDF per corner,
each in its own session of the router, from ``9_final.odb`` with the routed
parasitics of ``final.spef``, the mission clocks propagated and no case
analysis, so that the scan and BIST arcs get delays too. The slow run takes
the maximum values, the fast run the minimum. A violated timing check turns
the flop unknown and is listed in a report, which must be empty.

The SRAM Liberty times A_DOUT from A_CLK alone, so the SDF had no row for
A_BIST_CLK and the model's BIST read kept its 1 ns default, which is 5.4 ns
too fast at the slow corner. ``scripts/sdf_bist_clock.py`` repeats each
macro's A_CLK rows for A_BIST_CLK (384 rows), since both pins are on the same
clock net. The timed BIST runs use these rows.

A_BIST_EN toggles during shift
------------------------------

The first timed capture run, on the layout before run 7's rebuild, failed
with 2,142 mismatches, all in the read registers of the ten macros from
pattern 2 on, and no other flop or pin differed. The slow and fast runs agreed with each other. Tracing bank 0's
accesses showed the cause. A_BIST_EN comes from a scan flop (the bist_en
synchronizer), so it changes in every shift cycle. With layout delays the new value
reaches the macro before the model's delayed clock edge, so the model takes
it in that edge and selects the BIST port one cycle early. The macros then see another sequence of reads and writes during
shift than in the zero-delay reference.

The Liberty gives A_BIST_EN no setup or hold, so neither sign-off timing nor
the timing checks can see it. The 384 read registers were left out of the timed
comparisons, and the comparison prints how many of their bits differ. The
zero-delay comparison still covers them. In silicon the macros' state after
shift is not defined either, so a pattern generator must treat the read
registers as unknown after a load.

Results
-------

.. list-table::
   :header-rows: 1

   * - test
     - view
     - delays
     - result
     - planted fault
   * - scan capture
     - final.v against the stitched netlist
     - zero
     - PASS, 122,592 bits equal
     - NAND ``u_core.u_timebase._7275_`` made a NOR: FAIL, 17 mismatches
       (16 on ``count[14]``); one flipped reference bit: FAIL, 1 mismatch
   * - scan capture
     - final.v against the stitched netlist
     - slow SDF (max)
     - PASS, 110,304 bits equal without the 384 read registers
       (2,142 of their bits differ), no timing violation
     - --
   * - scan capture
     - final.v against the stitched netlist
     - fast SDF (min)
     - PASS, 110,304 bits equal without the 384 read registers
       (2,142 of their bits differ), no timing violation
     - --
   * - memory BIST
     - final.v, kit SRAM models
     - zero
     - PASS, done after 5,126 cycles, fail 0, flags 0x000
     - head 3's read bit 17 stuck at 1: bist_fail 1, BIST_RESULT flags
       0x008, STATUS[9:8] 11, FAIL with 5 errors
   * - memory BIST
     - final.v, kit SRAM models
     - slow SDF (max)
     - PASS, done after 5,127 cycles, no timing violation
     - --
   * - memory BIST
     - final.v, kit SRAM models
     - fast SDF (min)
     - PASS, done after 5,126 cycles, no timing violation
     - --

From the bench's output::

   bist: bist_done rose 5127 cycles after bist_en
   bist: bist_fail 0, BIST_RESULT flags 0x000 done 1, STATUS[9:8] 01
   scan capture: 32 patterns, chains of 1264, 1264 and 1264 flops
   scan capture: 2994 of 3792 scan flops captured both values and a change
   scan capture: MISMATCH pattern 2 chain 1 flop 526 (u_core.u_timebase.count[14]$_DFFE_PN0P_): 0, reference 1

The runs were::

   make sdf scan-capture-sim bist-sim bist-sim-fault
   make scan-capture-fault

They took 27 minutes together on three cores, most of it the timed capture
runs (about 4 minutes at the slow corner and 13 at the fast one). Each BIST
run takes under a minute.

The planted faults run as ``make scan-capture-fault`` and ``make
bist-sim-fault``, which pass only when the check fails and names the fault.
The stuck bit sits in a run-time copy of the kit's SRAM core model under
``build/bist/fault/model``. Each cycle count is measured from the falling edge
at which bist_en rises to the falling edge at which bist_done is seen high,
against the 5,125 cycles of the specification.

Not checked
-----------

- Capture at 120 MHz. The capture clock is the shift clock.
- The macros' BIST port timing rests on A_CLK's figures copied to
  A_BIST_CLK. The fast figures rest on the SRAMs' -55 C view.
- The simulator could not fit the negative setup and hold windows of the ten
  macros exactly at the slow corner.
- Only one stuck bit was planted. The other nine macros' flags were seen
  clear but never set.
