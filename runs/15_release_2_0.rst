Release 2.0
===========

Release 2.0 is commit ``bd0f02d``. Its RTL qualifies every read of the ADC
FIFO by the synchronized write pointer: a read slot takes its entry only with
a seen fill of 1 to 6, a fill of 0 raises fifo_underflow and one of 7 or more
fifo_overflow, and either restarts the read side, which starts one clk edge
later than in release 1.1. Release 1.1's review finding F2 is the reason:
after adc_clk's return drifted later, release 1.1 read an entry within a
flop's window of its write, with no flag. Release 1.1's BIST select gate is
part of ``rtl/`` now, and the chip was synthesized, placed, routed and
finished anew with release 1.1's floorplan, pads, grid and flow scripts.

The commit was cloned into an empty folder with ``build/`` linked to an
empty folder, and ``make signoff SIGNOFF_OUT=build/signoff/final`` ran
there: synthesis, layout to the merged GDS, the whole sign-off and every
project check beside it. It took 59 minutes on this machine and ended with exit
code 0. The release run, ``signoff run signoff/pienza_stw.toml
--release``, then ran on the same checkout (``build/signoff/release``), once
the whole sign-off of ``make signoff`` had ended.

A first ``make signoff`` on an earlier commit, ``f0dcb12``, failed the
gate-level runs of test=adc_phase from a second seed: at the start phase on a
clk edge the synchronizer had resolved the restart so that p was T, not 0,
and the bench looked for the overflow only up to 10T + 1 ns. The bench now
accepts it at 10T or 11T there (``c359636``), and both gate-level runs of
that test passed from every seed on the unchanged layout. The second
``make signoff``, on ``c359636``, passed every check and every project check
but record, since ``runs/signoff.csv`` still held release 1.1's figures. A
recording run on that layout wrote them (``--record --only
bench,size,placement,routing,power,slack,constrained,exceptions``), and the
release commit ``bd0f02d`` adds that file alone. The run recorded here is the
third, on ``bd0f02d``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - open
   * - ``make signoff`` (``final``)
     - SIGNOFF OPEN, 30 checks passed
     - routing: top_layer, a 'tool:' row
   * - ``--release`` (``release``)
     - SIGNOFF FAIL, 30 checks passed
     - routing: top_layer, failed by the release bars

The only open item is the routing check's top-layer item, which counts the
72 bond-pad pins on TopMetal2 as signal nets above Metal5, as in releases 1.0
and 1.1. The project's routed-layer check stands in and passed. Release 1.1
passed 31 checks, one of them frozen, which release 2.0 has no use for (N/A).

Sign-off report
---------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  placement    3 of 3 items passed, 33 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  antenna      1 of 1 items passed, 85 s
   PASS  parasitics   3 of 3 items passed, 161 s
   PASS  grid         11 of 11 items passed, 165 s
   PASS  electrical   28 of 28 items passed, 167 s
   PASS  slack        63 of 63 items passed, 172 s
   PASS  corners      15 of 15 items passed, 180 s
   PASS  crossings    13 of 13 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  bench        17 of 17 items passed, 242 s
   PASS  macros       11 of 11 items passed, 245 s
   PASS  clocks       27 of 27 items passed, 260 s
   PASS  constrained  26 of 26 items passed, 261 s
   PASS  exceptions   3 of 3 items passed, 265 s
   PASS  sdc          31 of 31 items passed, 270 s
   PASS  coverage     3 of 3 items passed, 300 s
   PASS  gatesim      24 of 24 items passed, 496 s
   PASS  power        5 of 5 items passed, 566 s
   PASS  mutants      2 of 2 items passed, 744 s
   PASS  rtl          7 of 7 items passed, 991 s
   PASS  ir           2 of 2 items passed, 1000 s
   OPEN  routing      5 of 6 items passed, 1376 s
   PASS  lvs          24 of 24 items passed, 1640 s
   PASS  drc          3 of 3 items passed, 2147 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 237 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_head_bits_per_cycle=1 bench_cycles=51824 bench_sample_latency_cycles=10.8 synth_cells=28196 die_area_um2=7.1076e+06 core_area_um2=2.6666e+06 c
   SIGNOFF OPEN pienza_stw (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, levels

Project checks
--------------

.. code-block:: text

   scan: A_BIST_EN held at 0 on all 10 macros from the first shift to the end
   scan: every chain shifts its flush and pattern
   scan capture: 122272 bits compared (3782 scan flops and 39 output pins in each of 32 patterns), 0 unknown in both views
   scan capture: PASS, every chain and output equals the reference view bit for bit
       echo "scan-capture-fault: the planted gate went unnoticed"; exit 1; \
       echo "scan-capture-fault: the flipped reference bit went unnoticed"; exit 1; \
   scan-capture-fault: both planted faults were found
       echo "scan-bist-enable-fault: the shift bench passed the ungated A_BIST_EN"; exit 1; \
       echo "scan-bist-enable-fault: the capture bench passed the ungated A_BIST_EN"; exit 1; \
   scan: A_BIST_EN of scan_chain_tb.u_dut.u_core.g_head[0].u_head.u_template.u_macro changed to 1 at 196725.000 ns in shift
   scan: A_BIST_EN changed 37360 times on 10 of 10 macros after shift began
   scan: A_BIST_EN changed 188680 times on 10 of 10 macros after shift began
   scan-bist-enable-fault: the ungated A_BIST_EN fails the watch in both benches, for that reason alone
   bist: PASS, March C- over ten macros gives flags 0x000 at the pins and in BIST_RESULT
       echo "bist-sim-fault: the stuck bit went unnoticed"; exit 1; \
   bist-sim-fault: the stuck bit failed the pass and was flagged in head 3's macro alone
   XCHECK PASS: no unknown output in 379 cycles after reset
   PASS utilization    53.6% of the core holds cells and macros (50 to 65%)
   PASS utilization    54.8% of the core holds cells and macros (50 to 65%)
   PASS routed_layers  33253 routed signal and clock nets and their 270034 vias, none above Metal5
   PASS share    690 spare cells in 69 groups are 2.16% of 31978 instances (at least 2.0%)
       grep -E '^Fill shapes|^scene|^(func|shift|bist)_(slow|fast) |^FILL TIMING|^Error|^\[ERROR' build/check/fill_timing/$corner/fill_timing.log || status=1; \
   FILL TIMING PASS: setup and hold met in every mode at the slow corner
   FILL TIMING PASS: setup and hold met in every mode at the fast corner
   spi_mosi  setup       -3.925  u_core.u_spi.received_word[0]$_DFFE_PN0P_/D
   spi_cs_n  recovery    -3.584  u_core.u_spi.receive_shift[17]$_DFF_PN0_/RESET_B
   drift: PASS, 2455 samples delivered in order, first underflow at drift +8.940 ns, 1 underflows and 0 overflows
   drift: PASS, 9547 samples delivered in order, first overflow at drift -91.050 ns, 0 underflows and 1 overflows
   drift: PASS, 2455 samples delivered in order, first underflow at drift +14.140 ns, 1 underflows and 0 overflows
   drift: PASS, 9546 samples delivered in order, first overflow at drift -85.850 ns, 0 underflows and 1 overflows
   drift: PASS, 2455 samples delivered in order, first underflow at drift +8.700 ns, 1 underflows and 0 overflows
   drift: PASS, 9547 samples delivered in order, first overflow at drift -91.310 ns, 0 underflows and 1 overflows
   drift: PASS, 2455 samples delivered in order, first underflow at drift +13.900 ns, 1 underflows and 0 overflows
   drift: PASS, 9547 samples delivered in order, first overflow at drift -86.130 ns, 0 underflows and 1 overflows
           echo "drift-sim-fault: the $fault went unnoticed"; exit 1; \
   drift-sim-fault: the unknown head bits and the wrong word due both failed the run at the read register
               echo "drift-sim-release-1.1: release 1.1 passed at the $corner corner from start phase $phase ns"; exit 1; \
   drift-sim-release-1.1: release 1.1 failed every later run at its read register, and nowhere else
   adc-mutants: PASS, 11 of 11 caught
   grep -q '^adc-mutants: PASS' build/adc_mutants.log
   IR PASS: 0.249% at 35.75 mW; 0.311% at 1.25 x (44.69 mW), limit 2.0%
   VIEWS CHECK PASS: netlists
   VIEWS CHECK PASS: timing, 12 readbacks within 5 ps

The capture and BIST lines stand once for each of zero delay, slow and fast.
The final netlist was proved equivalent to the RTL with scan_en at 0
(``final-equiv``), and ``pinout-check`` passed.

Drift ranges
------------

The RTL bench (test=adc_phase) drifts adc_clk's return in 0.05 ns steps per
edge from six start phases, with edges placed 1 to 3 ps either side of clk
edges so that the synchronizer resolves either way. Every sample before a
flag reached the head pins as the model predicts, and after each restart
the read side started with the read latency of a start (4 clk edges).

.. list-table::
   :header-rows: 1

   * - start phase (ns)
     - later: underflow at d (2T - p)
     - earlier: fifo_early at -d (p)
     - earlier: overflow at -d (p + 10T)
   * - 1.9
     - 14.768 (14.766)
     - 1.950 (1.900)
     - 85.230 (85.230)
   * - 5.5
     - 11.169 (11.166)
     - 5.550 (5.500)
     - 88.880 (88.830)
   * - 8.2
     - 8.470 (8.466)
     - 8.250 (8.200)
     - 91.530 (91.530)
   * - 8.333, jittered
     - 16.668
     - not checked, p is either side of the edge
     - 83.330
   * - 8.35 (p = 0.017)
     - 16.699 (16.649)
     - 0.100 (0.017)
     - 83.347 (83.347)
   * - 12.4 (p = 4.067)
     - 12.599 (12.599)
     - 4.117 (4.067)
     - 87.397 (87.397)

fifo_early is found by reading STATUS every 0.1 ns of drift, so its column
stands within 0.1 ns. With adc_clk 400 ppm slow the underflow came after
21.4 us (8.55 ns of drift), and 400 ppm fast overflowed after 208 us
(-83.38 ns). The stated earlier range is 7.0 ns, at whose end the worst start
phase prints ``FIGURE sample_latency_cycles 13.00``.

The timed drift run (``make drift-sim``) steps the delay by 10 ps per adc_clk
period on the final netlist with the layout's SDF, with the timing checks of
the pointer synchronizer's four first-stage flops taken out and every other
flop turning unknown on a violated check. It passed at both corners from both
start phases, with an empty timing-check report and every sample correct:

.. list-table::
   :header-rows: 1

   * - corner
     - start phase (ns)
     - later: underflow at
     - earlier: overflow at
   * - slow
     - 8.2
     - +8.94 ns
     - -91.05 ns
   * - slow
     - 3.0
     - +14.14 ns
     - -85.85 ns
   * - fast
     - 8.2
     - +8.70 ns
     - -91.31 ns
   * - fast
     - 3.0
     - +13.90 ns
     - -86.13 ns

Release 1.1's final netlist, built from ``a67c681`` in a folder of its own
(``make drift-sim-release-1.1``), failed every later run at its read
register (``sample_head[2]``) and nowhere else, with no flag before it:

.. list-table::
   :header-rows: 1

   * - corner
     - start phase (ns)
     - drift
     - failure
   * - slow
     - 8.2
     - +16.03 ns
     - mixed word, no check violated: every bit new except sample_head[2]
   * - slow
     - 3.0
     - +21.15 ns
     - setup violated by 79 ps, unknown word
   * - fast
     - 8.2
     - +16.51 ns
     - setup violated by 21 ps, unknown word
   * - fast
     - 3.0
     - +21.79 ns
     - mixed word on sample_head[2]

With the first stages' checks kept, release 2.0 fails at +8.58 ns (slow, 8.2
ns), on an unknown sample_valid behind the synchronizer: that is why the run
frees them.

Latency
-------

The bench timed the head word at the end of its launching cycle, half a
cycle after the clk rise that launches it. The measurement now takes the
rise, which subtracts 0.50 at every phase.

.. list-table::
   :header-rows: 1

   * - start phase (ns)
     - read slots on
     - release 1.1, its bench
     - release 2.0, bench before the correction
     - release 2.0, corrected
   * - 3.0 (latency run)
     - rise of head_clk
     - 11.3
     - 11.30
     - 10.80
   * - 0.0
     - rise
     - --
     - 11.66
     - 11.16
   * - 1.9
     - fall
     - --
     - 11.43
     - 10.93
   * - 5.5
     - fall
     - --
     - 11.00
     - 10.50
   * - 8.2
     - fall
     - --
     - --
     - 10.18
   * - 8.333
     - rise (old), fall (corrected)
     - --
     - 12.66 (edges coincide, resolved after)
     - 10.16 (jitter, resolved before)
   * - 8.35
     - rise
     - --
     - --
     - 12.16
   * - 12.4
     - rise
     - --
     - 12.17
     - 11.67

Release 1.1's worst over its phases was 11.66 with the old measurement. The
worst start phase of release 2.0 gives 12.16 cycles, so the earlier range
is (13 - 12.16) x 8.333 ns = 7.0 ns (2.8 ns with the old measurement).

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 14)
     - release 2.0
   * - verdict of make signoff
     - OPEN, 31 passed
     - OPEN, 30 passed (frozen N/A)
   * - setup slow, hold fast (ns)
     - +0.777, +0.0874
     - +0.822, +0.0867
   * - synthesized cells, scan flops
     - 28,170, 3,792
     - 28,196, 3,782
   * - placed cells, cell area (um2)
     - 33,553, 523,505
     - 33,535, 522,411
   * - wire length (um)
     - 2,204,551
     - 2,195,750
   * - power (mW), IR drop, at 1.25 x
     - 36.07, 0.305%, 0.381%
     - 35.75, 0.249%, 0.311%
   * - routed nets
     - 33,275
     - 33,253
   * - spare cells free
     - 688
     - 690
   * - timed endpoints, excepted endpoints
     - 41,436, 1,508
     - 41,336, 1,340
   * - timing with fill, setup slow and hold fast (ns)
     - +0.657, +0.101
     - +0.666, +0.103
   * - SPI inputs needed before the sampling edge (ns)
     - spi_mosi 3.99, spi_cs_n 3.52
     - spi_mosi 3.93, spi_cs_n 3.58
   * - control mutants
     - 19 of 20
     - 18 of 20

Hold at the fast corner is 0.7 ps below release 1.1's. The worst hold path
is now a scan shift path between two timebase flops, ``slot_phase[24]`` to
the scan input of ``slot_phase[25]``, whose clock leaves are 207 ps apart;
the flow repaired it to its own hold margin, where it reads +0.101 ns, and
sign-off reads 14 ps less, as on the SRAM pins of release 1.0 (run 7). The
SPI chip-select needs 65 ps more than in release 1.1, now on the recovery
check of ``receive_shift[17]`` (release 1.1: ``response_shift[21]``) in a
layout placed anew; the cause within the placement was not traced, and the
host rule of ``doc/integration.rst`` (4.0 ns) still covers it. Setup, timing
with fill, power and IR are better. The read pointer's crossing into adc_clk
and the overflow toggle are gone from the FIFO, but the fall of 168 excepted
endpoints was not traced to them. The second control
mutant survivor is H1 in ``doc/design_review.rst``.
