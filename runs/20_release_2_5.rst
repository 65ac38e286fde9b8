Release 2.5
===========

Release 2.5 mends four faults of release 2.4's RTL against the interface and
the specification, and lays the chip out anew from release 2.4's floorplan
and scripts. Each fault has a test that fails on release 2.4 and passes on
release 2.5: three in the bench's regression run (``+test=regression``) and
one in the timing of the final layout (``make spi-frame-end``).

Causes and mends
----------------

- DAC frames at a datapath reset entry. The serializer learned of the entry
  through a two-flop synchronizer on dp_rst_n and an edge detect, three
  edges late. An entry right after an update's code had loaded at a rise of
  dac_sclk let the update's frame start at the next rise with the stale
  code, while the same edge cleared the pending bit that the entry had
  just set: no 0x8000 frame followed, and the DAC held the loop code through
  the reset. A frame in progress was cut one dac_sclk period late, and a
  frame due within three edges of the entry still started. The serializer
  now takes the request itself (CONTROL.dp_reset or the BIST select, both
  clk registers) at the first edge after it rises, and the 0x8000 code wins
  over a queued or loading code there.
- Head channel. The first cycle after the datapath reset took HEAD_OFFSET
  but started no wedge, since a wedge start needs a strobe, and loaded
  offset - 1, which the count never meets in that revolution. That cycle is
  now a revolution start with its strobe for the scheduler, so a head at
  HEAD_OFFSET 0 opens its window at bit 0 in the first cycle after the
  release.
- BIST start. The register file granted template and table accesses on the
  BIST select as it stood at the grant edge, while the macros moved to their
  BIST port at that same edge, so an access granted as the select rose was
  lost with access_error clear. The synchronizer's first stage now refuses
  them too.
- SPI frame end. spi_cs_n cleared the receive shift register, bit counter
  and accept flag asynchronously, so a rise of spi_cs_n with the 48th edge
  reached the received word's D pins and the word gate's enable through the
  flops' clear arcs, which no timing check covers. The receive shift
  register now clears with rst_n only, and the bit counter and accept flag
  restart on a one-cycle pulse of the core clock two to three clk edges
  after it sees spi_cs_n high (also after a fall of test_mode). They move,
  and the word's gate opens, only at edges that sample spi_cs_n low, since
  without the clear a first version counted spi_sclk edges for another
  device while spi_cs_n was high, and 48 of them made a frame. spi_cs_n
  now reaches the word's gate through a timed data path only.

The core clock takes spi_cs_n through a synchronizer of its own. The
constraints bound that path to one clk period past the pin's 20 ns input
delay with no hold check, and in test mode the synchronizer takes a high
level in place of the pin (the shift mode first timed it as a clk input and
missed hold by 1.47 ns). The pattern generator's model holds every scan
flop to a reset from rst_n, which is why the receive shift register keeps
rst_n.

Tests on release 2.4
--------------------

The regression run opens with the latency test, whose entry it takes in
``design.json``, since the bench allows twelve runs. On release 2.4's RTL:

.. code-block:: text

   BENCH ERROR at 147731.590 ns (cycle 17729): DAC entry by CONTROL at an update frame: 6 of 16 trials failed, first: entry at edge 8143 against the frame due at cycle 8146: frame at cycle 8146 carries 0x4b2e in 16 bits; the DAC is left at 0x4b2e
   BENCH ERROR at 190688.205 ns (cycle 22884): DAC entry by CONTROL inside a frame: 7 of 7 trials failed, first: entry at edge 18071 against the frame due at cycle 18070: frame from cycle 18070 has dac_sync_n low at the rise at cycle 18074
   BENCH ERROR at 250560.810 ns (cycle 30069): DAC entry by bist_en at an update frame: 6 of 20 trials failed, first: entry at edge 24895 against the frame due at cycle 24898: frame at cycle 24898 carries 0x4b2e in 16 bits; the DAC is left at 0x4b2e
   BENCH ERROR at 345182.025 ns (cycle 41424): revolution 0 after the release: windows per head 0 4 0 4 0 4 0 4, expected 4 on every head
   BENCH ERROR at 345182.025 ns (cycle 41424): first window of the offset-0 heads after the release at edge 38224: head 0 none, head 2 none, head 4 none, head 6 none, expected at 38225 or 38226
   BENCH ERROR at 383476.487 ns (cycle 46019): template read taking effect 2 edges after the bist_en rise: read returned 0xeca86420 from a word holding 0x13579bdf, access_error 0
   BENCH ERROR at 454365.427 ns (cycle 54526): template write taking effect 2 edges after the bist_en rise: word reads 0x13579bdf after the write of 0x2468ace0, access_error 0
   BENCH ERROR at 519804.367 ns (cycle 62379): table read taking effect 2 edges after the bist_en rise: read returned 0xf4523501 from a word holding 0x0badcafe, access_error 0
   BENCH ERROR at 590693.307 ns (cycle 70886): table write taking effect 2 edges after the bist_en rise: word reads 0x0badcafe after the write of 0x76543210, access_error 0
   BENCH FAIL: 9 errors in test regression

``make spi-frame-end`` on release 2.4's layout (the same script with
``DATABASE`` and ``SPEF`` set to release 2.4's final database):

.. code-block:: text

   paths found: 96, word capture pins reached: 48
   timed data paths from spi_cs_n to word capture pins: 0
   Error: spi_frame_end.tcl, 126 spi frame end: spi_cs_n reaches 48 word capture pins

The 48 pins are the D pins of received_word[47:1], through the receive
shift register's clear, and the word gate's enable, through the bit
counter's. Without wire parasitics the worst of these paths had 0.69 ns of
hold slack at the slow corner, and with the flow's fast extraction 0.28 ns
at the fast corner: a margin that held by accident of placement, which no
check kept.

On release 2.5 the regression run passes (BENCH PASS, with FIGURE
sample_latency_cycles 10.80), and the frame-end check finds no path through
a clear, with one timed data path (spi_cs_n to the word gate's enable, 1.40
ns of hold slack at the slow corner). Its planted fault, the counter and
accept flag back on spi_cs_n's clear, fails with the word gate's enable
reached.

The locked windows run
----------------------

The locked bench's windows run puts head 1 at HEAD_OFFSET 0, and the locked
model (``tb/stw_model_pkg.sv``) has no wedge at bit 0 of revolution 0. On
release 2.5 the run stops at head 1's first window:

.. code-block:: text

   BENCH ERROR at 267301.807 ns (cycle 32078): no model alignment matches the head pins; last candidate: delta 0 e_offset 0 at cycle 32077: expected phase 3 gate 01 data 0001, seen phase 0 gate 03 data 0000
   %Error: tb/pienza_stw_tb_engine.svh:427: Null pointer dereferenced

With release 2.4's head channel and the rest of release 2.5 the run passes.
The model misstates the specification's Head channel rule, so the run is an
open row, and so are the gate-level runs of it and the coverage and mutant
checks, which run only when every bench run passes (``signoff/pending``).
The pin comparison against release 2.0 leaves the run out for the same
reason, after both trees were seen to stop at the same cycle with equal
records up to it.

Layout
------

The flow ran unchanged from release 2.4's scripts on the new RTL; a fresh
clone rebuilt the layout byte for byte (final.def md5 7198aec1 in the
working tree and in the clone). Sign-off figures against release 2.4:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.4
     - release 2.5
   * - setup, slow corner
     - +0.797 ns
     - +0.829 ns
   * - hold, fast corner
     - +0.091 ns
     - +0.098 ns
   * - timing with fill (setup, hold)
     - +0.696, +0.105 ns
     - +0.665, +0.098 ns
   * - power while tracking (core)
     - 32.88 mW (16.35 mW)
     - 32.74 mW (16.21 mW)
   * - IR drop, tracking at 1.25 x
     - 0.234%
     - 0.305%
   * - IR drop, all heads at 1.25 x
     - 0.248%
     - 0.318%
   * - cells synthesized
     - 23,448
     - 23,343
   * - instances without fill and decap
     - 28,667
     - 28,090
   * - scan links
     - 130.0 mm
     - 128.3 mm
   * - stuck-at patterns, test time
     - 1,545, 12.29 ms
     - 1,531, 12.18 ms
   * - test coverage (fault coverage)
     - 97.00% (93.35%) of 210,364
     - 96.91% (93.19%) of 207,682
   * - SPI arrival before the sampling edge (spi_mosi, spi_cs_n)
     - 3.67, 4.17 ns
     - 3.92, 3.31 ns

The first whole sign-off from a clean clone (``218d874``) ended in SIGNOFF
OPEN with the open rows of the windows run and routing top_layer, and every
project check passed but two stuck-at checks. ``stuck-at-heads-fault``: the
planted head copy lost 53 of head 0's 6,576 detections (0.8%), under the
1% limit (finding X3 came true, Y5). ``stuck-at-inject``: a scan_en tree
buffer input stuck at 0, which holds the scan enable of eight of head 4's
template read registers at 0, left the chain test's unload unknown at 157
bits (Y6). The generator now checks the head copy bit by bit, and such a
fault is replayed with the macro outputs at 0 and at 1 (78 and 79 known
mismatches). ``make views`` passed on this layout (12 read-backs within 5
ps), so finding X7 does not show on it.

The second whole sign-off (``a983ad3``) was stopped after
``stuck-at-replay-fault`` crashed: its planted macro replay drew a fault by
the widened rule, at a scan_en tree buffer, which belongs to no chain. The
plant again draws its fault at a read register's own scan enable
(``4b11e61``), and the third whole sign-off ran from a clean clone of that
commit.

On a copy of the tree with the windows run left out of ``design.json``,
``signoff run --only design,bench,coverage,mutants`` gave lines 99.44% and
branches 98.02% covered and 27 of 30 mutants caught (18 of 20 in control
logic), with the survivors of release 2.4.
