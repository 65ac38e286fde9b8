Release 2.2
===========

Release 2.2 is commit ``75ff610``. It adds stuck-at test patterns for the
final netlist, their coverage, their simulation on that netlist and the
tester program. The RTL, constraints and flow scripts are release 2.1's, and
``make`` rebuilds release 2.1's layout exactly: ``final.def`` has the md5
``b57a2e57ab99045fafaf841bc4a0c5a6`` in this checkout and in ``make
release-2.1`` (``e34c66c``), so timing, power, spares and every layout
figure stand as in ``16_release_2_1.rst``. The target was met without a
test-only change, so no observe point was added and the layout was not made
anew.

Commit ``3392773`` was cloned into an empty folder with ``build/`` linked to
an empty folder, and ``make signoff SIGNOFF_OUT=build/signoff/final`` ran
there: synthesis, layout to the merged GDS, the whole sign-off, every
project check beside it (the five stuck-at checks included) and the report
checks after it. It took 142 minutes and ended with exit code 2. The whole sign-off ended in
SIGNOFF OPEN (30 checks passed, only routing top_layer open). Every project
check passed but two: ``stuck-at-inject``, on three sampled DI faults (K8),
and ``views``, whose rule for the STIL view was read before its folder
variable was set. ``75ff610`` fixes that rule alone (one line of
``mk/atpg.mk``), and ``make views`` then passed in the same clone and build
on ``75ff610``; the other checks were not run again there, since no other
input changed. When the whole sign-off had ended, ``signoff
run signoff/pienza_stw.toml --release --out build/signoff/release`` ran in
the same checkout beside the remaining project checks. The record check of
the whole sign-off passed 19 of 19 items against ``runs/signoff.csv``, which
was recorded on release 2.1's layout, the same layout, so the file stands.
An earlier ``make signoff`` on ``2b0fe02`` was stopped after 40 minutes,
when a development run of the injection showed five DI faults at clock gate
pins that differed only against unknowns; ``3392773`` fixes that (K5).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - open
   * - ``make signoff`` (``final``)
     - SIGNOFF OPEN, 30 checks passed (on ``3392773``); project checks all
       passed but ``stuck-at-inject`` (K8) and ``views`` (fixed in
       ``75ff610``, then passed)
     - routing: top_layer, a 'tool:' row
   * - ``--release`` (``release``)
     - SIGNOFF FAIL, 30 checks passed (on ``3392773``, whose sign-off
       inputs are those of ``75ff610``), 52 minutes
     - routing: top_layer, failed by the release bars

The 'tool:' rows were tried again, as every whole run does: routing
top_layer still counts the 72 TopMetal2 bond-pad pins, and the fill
extraction row was not re-run with ``make fill-study`` on this unchanged
layout.

Sign-off report
---------------

The whole sign-off of ``final`` (check lines and some figures):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  placement    3 of 3 items passed, 39 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  antenna      1 of 1 items passed, 112 s
   PASS  parasitics   3 of 3 items passed, 174 s
   PASS  electrical   28 of 28 items passed, 183 s
   PASS  slack        63 of 63 items passed, 192 s
   PASS  corners      15 of 15 items passed, 196 s
   PASS  crossings    13 of 13 items passed, 206 s
   PASS  grid         11 of 11 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 290 s
   PASS  bench        17 of 17 items passed, 315 s
   PASS  macros       11 of 11 items passed, 342 s
   PASS  coverage     3 of 3 items passed, 356 s
   PASS  constrained  26 of 26 items passed, 370 s
   PASS  exceptions   3 of 3 items passed, 370 s
   PASS  clocks       27 of 27 items passed, 370 s
   PASS  sdc          31 of 31 items passed, 374 s
   PASS  gatesim      24 of 24 items passed, 661 s
   PASS  power        5 of 5 items passed, 802 s
   PASS  mutants      2 of 2 items passed, 1210 s
   PASS  rtl          7 of 7 items passed, 1250 s
   PASS  ir           2 of 2 items passed, 1268 s
   OPEN  routing      5 of 6 items passed, 1743 s
   PASS  lvs          24 of 24 items passed, 2075 s
   PASS  drc          3 of 3 items passed, 2760 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 363 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN pienza_stw (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, levels
   figures: synth_cells=23448 cell_area_um2=4.8307e+05 power_mw=32.363 setup_slack_ns=0.80189 hold_slack_ns=0.083812 timed_endpoints=41745

The figures equal release 2.1's (setup +0.802 ns, hold +0.084 ns, 32.36 mW).

Fault model and classes
-----------------------

Every pin of every logic cell of ``final.v`` carries a stuck-at-0 and a
stuck-at-1 fault: scan flops, clock gates, combinational cells, the clock
tree and repair buffers, tie cells and the spare cells, and the pad cells at
their core-side pin (p2c of an input pad, c2p of an output pad). Fill,
decap and antenna cells have no logic pin. That gives 204,340 faults,
148,382 after collapsing by equivalence (a net with one load joins its
driver's and its load's faults, and an input value that fixes a cell's
output joins the output's fault).

The capture model is read from the netlist and the kit's Liberty functions
by query. Test mode is held as the tester holds it (test_mode 1, bist_en 0,
adc_clk and spi_sclk 0) with scan_en 0 and rst_n 1 in capture. The clock is
traced from the clk pad through the tree, the six copies of the two test
clock multiplexers (each found selecting clk on its A1 input) and the 129
clock gates to every flop, so a flop's load enable is the AND of the
latched enables (GATE or SCE) of the gates above it. Every scan flop reaches
a chain: 1,260, 1,261 and 1,261 flops, with the inverters on the scan path
counted. The scan_en tree (683 cells), the reset network that follows rst_n
in test mode (825 cells), the 45 cells on scan paths alone, the four on
the scan outputs and the 770 unused spare cells are found the same way. The
only unknown values in capture are the 384 SRAM outputs, which reach the
384 read registers and nothing else; those registers are masked in every
capture unload.

Faults are classed in this order:

- UU: the pins of the 770 unused cells (spares, their ties, and the 59
  spare flops).
- DI, by rule: flop CLK, SCD and Q; flop SCE stuck at 0; clock gate CLK and
  GCLK; every pin of the clock tree that reaches a flop
  or a gate, the clk pad, and the test side and output of the clock
  multiplexers with their select stuck at 0; the scan_en pad and tree stuck
  at their capture value; the scan-only path cells and the scan_in pads; the
  scan_out path, its test_mode gates stuck at 0 and its pads; and the reset
  network stuck at its asserted value. Each of these stops or corrupts
  shifting.
- TI and BL by rule: the multiplexers' function-side input and select
  stuck at 1 are tied; the adc_clk and spi_sclk pads and buffers, which only
  reach that side, are blocked. Clock buffers that only feed SRAM clock
  pins are AU.
- ND by rule: a clock gate's SCE stuck at 0, which stops the gated clock
  in shift only while GATE is low and has no effect in capture.
- Reset network stuck at its inactive value and RESET_B stuck at 1: the
  reset patterns.
- Everything else is simulated on the capture patterns, then on the reset
  patterns. What stays undetected is TI when its net is fixed at the stuck
  value by the test-mode ties, RE when it reaches an observed flop or
  output (the generator found no pattern for it), AU when it only reaches a
  masked read register or an SRAM function input, and BL otherwise (blocked
  by tied logic or reaching only the SRAMs' BIST inputs). A reset fault no
  reset pattern shows is RE only where constant propagation with rst_n low
  proves every RESET_B still asserted, and ND otherwise.

Units follow the instance names. Cells with generated names on the clock,
scan_en, scan path and reset networks form the row "clock and test
network"; other generated names (timing repair buffers) take the unit of
their first load.

Generation
----------

quaigh is built from crates.io into ``build/quaigh`` by ``make``. Version
0.0.6 does not build here: its SAT solver's crate clones the solver's
sources from a git host during the build, which this machine cannot reach.
Version 0.0.5 carries its solver's sources in the crates and builds in
26 s. The generator takes combinational ISCAS bench networks; it cannot
simulate LUT gates, so each cell's Liberty function is written in AND, OR
and NOT gates with a buffer on every pin, so that its pin faults are the
generator's own targets, and exclusive-or terms are spelled out. A flop's
capture is RESET_B and (enable ? (SCE ? SCD : D) : Q).

One run on the whole chip is out of reach: after its random patterns the
generator adds 64 variants of every pattern its SAT step finds and keeps a
pattern-by-fault table, which on the whole chip would be tens of
gigabytes. It runs instead on 21 groups (the observed flops of each unit,
and the outputs), each group's cone written alone, seed 1, on 8 threads:
140 s for the first run. The 8,529 patterns are filled at random outside
their group's cone, simulated against every fault, and a greedy cover keeps
3,776. With the chain test and two reset patterns (every flop loaded with
1, rst_n pulsed, functional inputs low and then high) that makes 3,779
patterns. The results are kept against the md5 of the netlist, the scripts
and the generator's version; a run with nothing changed writes nothing.

Per group (inputs of its cone, patterns it kept, its own count of detected and targeted faults, which includes the gates inside each cell, and its time):

.. list-table::
   :header-rows: 1

   * - group
     - inputs
     - patterns
     - detected
     - targets
     - seconds
   * - head_channel_0
     - 363
     - 575
     - 6388
     - 7394
     - 15
   * - head_channel_1
     - 353
     - 583
     - 6372
     - 7374
     - 16
   * - head_channel_2
     - 361
     - 580
     - 6423
     - 7438
     - 16
   * - head_channel_3
     - 361
     - 581
     - 6470
     - 7483
     - 15
   * - head_channel_4
     - 366
     - 588
     - 6387
     - 7389
     - 14
   * - head_channel_5
     - 388
     - 587
     - 6434
     - 7461
     - 16
   * - head_channel_6
     - 371
     - 589
     - 6452
     - 7451
     - 16
   * - head_channel_7
     - 373
     - 614
     - 6358
     - 7359
     - 15
   * - stw_core_glue
     - 15
     - 2
     - 45
     - 88
     - 0
   * - u_actuator
     - 624
     - 596
     - 21799
     - 23796
     - 73
   * - u_adc
     - 260
     - 93
     - 4031
     - 5319
     - 10
   * - u_banks
     - 207
     - 22
     - 1064
     - 1317
     - 0
   * - u_bist
     - 438
     - 748
     - 2204
     - 3008
     - 11
   * - u_dac
     - 89
     - 24
     - 890
     - 1162
     - 0
   * - u_demodulator
     - 507
     - 250
     - 21667
     - 23900
     - 62
   * - u_head_output
     - 93
     - 22
     - 876
     - 1169
     - 0
   * - u_registers
     - 1330
     - 974
     - 14212
     - 18156
     - 95
   * - u_reset
     - 18
     - 3
     - 72
     - 179
     - 0
   * - u_spi
     - 214
     - 67
     - 1773
     - 2552
     - 2
   * - u_timebase
     - 367
     - 1027
     - 19110
     - 20413
     - 102
   * - outputs
     - 38
     - 4
     - 82
     - 86
     - 0

Coverage
--------

From ``build/atpg/summary.rst``:

.. list-table::
   :header-rows: 1

   * - list
     - faults
     - test coverage
     - fault coverage
   * - uncollapsed
     - 204340
     - 97.06%
     - 93.29%
   * - collapsed
     - 148382
     - 97.77%
     - 93.22%

.. list-table::
   :header-rows: 1

   * - class
     - uncollapsed
     - collapsed
   * - DT
     - 153820
     - 104934
   * - DI
     - 36818
     - 33388
   * - PT
     - 0
     - 0
   * - UU
     - 4142
     - 4136
   * - TI
     - 1040
     - 918
   * - BL
     - 1927
     - 1106
   * - RE
     - 818
     - 738
   * - AU
     - 5646
     - 3034
   * - ND
     - 129
     - 128

By unit (uncollapsed):

.. list-table::
   :header-rows: 1

   * - unit
     - DT
     - DI
     - PT
     - UU
     - TI
     - BL
     - RE
     - AU
     - ND
     - test coverage
   * - clock and test network
     - 2970
     - 6009
     - 0
     - 4
     - 43
     - 16
     - 2
     - 62
     - 0
     - 99.31%
   * - head_channel 0
     - 6652
     - 1480
     - 0
     - 0
     - 72
     - 188
     - 59
     - 701
     - 8
     - 91.98%
   * - head_channel 1
     - 6221
     - 1480
     - 0
     - 0
     - 66
     - 60
     - 54
     - 365
     - 8
     - 95.38%
   * - head_channel 2
     - 6493
     - 1480
     - 0
     - 0
     - 66
     - 192
     - 52
     - 495
     - 8
     - 94.07%
   * - head_channel 3
     - 6370
     - 1480
     - 0
     - 0
     - 66
     - 60
     - 57
     - 403
     - 8
     - 95.02%
   * - head_channel 4
     - 6491
     - 1480
     - 0
     - 0
     - 74
     - 226
     - 42
     - 935
     - 8
     - 89.42%
   * - head_channel 5
     - 6332
     - 1480
     - 0
     - 0
     - 66
     - 100
     - 57
     - 323
     - 8
     - 95.94%
   * - head_channel 6
     - 6313
     - 1480
     - 0
     - 0
     - 66
     - 96
     - 56
     - 363
     - 8
     - 95.46%
   * - head_channel 7
     - 6267
     - 1480
     - 0
     - 0
     - 66
     - 88
     - 48
     - 391
     - 8
     - 95.10%
   * - pads
     - 812
     - 16
     - 0
     - 0
     - 2
     - 6
     - 0
     - 0
     - 0
     - 100.00%
   * - stw_core (glue)
     - 1391
     - 46
     - 0
     - 0
     - 94
     - 58
     - 7
     - 16
     - 0
     - 98.90%
   * - u_actuator
     - 25564
     - 2912
     - 0
     - 0
     - 0
     - 0
     - 22
     - 0
     - 8
     - 99.97%
   * - u_adc
     - 3606
     - 1840
     - 0
     - 0
     - 0
     - 0
     - 22
     - 0
     - 8
     - 99.85%
   * - u_banks
     - 1346
     - 1348
     - 0
     - 0
     - 132
     - 378
     - 3
     - 1592
     - 1
     - 62.84%
   * - u_bist
     - 4081
     - 284
     - 0
     - 0
     - 162
     - 406
     - 112
     - 0
     - 1
     - 99.98%
   * - u_dac
     - 868
     - 360
     - 0
     - 0
     - 0
     - 0
     - 4
     - 0
     - 2
     - 99.84%
   * - u_demodulator
     - 21539
     - 3176
     - 0
     - 0
     - 26
     - 0
     - 21
     - 0
     - 10
     - 99.96%
   * - u_head_output
     - 1020
     - 388
     - 0
     - 4
     - 0
     - 0
     - 1
     - 0
     - 1
     - 99.93%
   * - u_registers
     - 12379
     - 5712
     - 0
     - 0
     - 4
     - 2
     - 55
     - 0
     - 30
     - 99.83%
   * - u_reset
     - 78
     - 92
     - 0
     - 0
     - 35
     - 51
     - 2
     - 0
     - 0
     - 100.00%
   * - u_spi
     - 1495
     - 1111
     - 0
     - 0
     - 0
     - 0
     - 9
     - 0
     - 1
     - 99.96%
   * - u_timebase
     - 25532
     - 1684
     - 0
     - 0
     - 0
     - 0
     - 133
     - 0
     - 3
     - 99.99%
   * - unused
     - 0
     - 0
     - 0
     - 4134
     - 0
     - 0
     - 0
     - 0
     - 0
     - none testable

By cell kind (uncollapsed):

.. list-table::
   :header-rows: 1

   * - kind
     - DT
     - DI
     - PT
     - UU
     - TI
     - BL
     - RE
     - AU
     - ND
   * - flop
     - 13914
     - 30256
     - 0
     - 472
     - 42
     - 0
     - 20
     - 1152
     - 0
   * - clock_gate
     - 383
     - 516
     - 0
     - 0
     - 0
     - 0
     - 4
     - 0
     - 129
   * - combinational
     - 136428
     - 0
     - 0
     - 3666
     - 969
     - 1901
     - 788
     - 4432
     - 0
   * - clock_scan
     - 1324
     - 4379
     - 0
     - 4
     - 21
     - 8
     - 0
     - 62
     - 0
   * - reset
     - 1651
     - 1651
     - 0
     - 0
     - 6
     - 12
     - 6
     - 0
     - 0
   * - pad
     - 120
     - 16
     - 0
     - 0
     - 2
     - 6
     - 0
     - 0
     - 0

The capture patterns detect 148,392 faults and the reset patterns 5,428
more. Test coverage is (DT + DI) / (all - UU - TI - BL - RE), fault coverage
(DT + DI) / all, and PT does not arise, since no unknown reaches an
unmasked flop or output.

Pattern simulation and fault injection
--------------------------------------

From the ``make signoff`` run, on 8 threads (the whole sign-off and its
other checks beside them):

.. list-table::
   :header-rows: 1

   * - check
     - set
     - time
     - compared
     - masked
     - result
   * - ``stuck-at-patterns``
     - 3,779 patterns written, 21 groups
     - 4 minutes
     -
     -
     - written; equal in classes, patterns and counts to the development
       build's
   * - ``stuck-at-sim``, zero delay
     - whole set, 8 runs, 4,779,245 cycles
     - 775 s
     - 12,989,458
     - 1,450,062
     - PASS
   * - ``stuck-at-sim``, slow SDF
     - fixed subset of 65 patterns, 9 runs
     - 314 s
     - 224,440
     - 23,886
     - PASS, no timing-check violation
   * - ``stuck-at-sim``, fast SDF
     - fixed subset
     - 284 s
     - 224,440
     - 23,886
     - PASS, no timing-check violation
   * - ``stuck-at-sim-fault``
     - fixed subset, one expected bit of pattern 1 turned over
     - 93 s
     - 192,472
     -
     - fails at that bit alone, as planted
   * - ``stuck-at-inject``
     - 300 DT and DI faults on their own pattern, 50 AU and ND faults on the
       fixed subset, seed 2201
     - 1,838 s
     -
     -
     - FAIL: 297 of 300 DT and DI faults made a known bit differ; 3 DI
       faults did not (K8); 12 of the 50 AU and ND faults were seen
       detected, all of them gate test enables stuck at 0 (ND)
   * - ``stuck-at-inject-fault``
     - DT fault 8 (``_076_/A`` stuck at 0) with its one detecting bit
       (pattern 7, so0:592) masked
     - 79 s
     -
     -
     - fails at that fault alone, as planted

The injection sample, by class and cell kind (faults in the list, sampled,
detected):

.. code-block:: text

   DI    clock_gate          516       21        21
   DI    clock_scan         4379       20        18
   DI    flop              30256       30        29
   DI    pad                  16       16        16
   DI    reset              1651       20        20
   DT    clock_gate          383       20        20
   DT    clock_scan         1324       20        20
   DT    combinational    136428       84        84
   DT    flop              13914       28        28
   DT    pad                 120       20        20
   DT    reset              1651       21        21
   AU    clock_scan           62       13         0
   AU    combinational      4432       13         0
   AU    flop               1152       12         0
   ND    clock_gate          129       12        12

The three DI faults that the injection did not see are
``clkbuf_4_0_0__037_/A`` stuck at 1, ``clkbuf_leaf_73__037_/X`` stuck at 0
and the CLK pin of head 4's template read register read_data[24] stuck at 0.
Each turns its chain's whole unload unknown, from the first bit, and no
known bit differs, so the bench does not count it. Each stops the clock of
SRAM read registers (leaf 73 clocks read registers of heads 6 and 7), while
the 33 other clock faults of the sample, whose flops are not read
registers, made known bits differ. On silicon a flop with a stopped clock
holds a value and the chain stops there, so the DI rule stands, but the
check fails and stays failing; why the read registers turn unknown with a
stopped clock was not traced.

The masked bits are the 384 SRAM read registers of every capture unload,
and nothing else. A timed cycle costs 16 to 20 ms against about 1.1 ms at
zero delay, so the whole set at one timed corner would take about three
hours on 8 threads; the timed corners take the fixed subset (the first 64
patterns, which hold the chain test and both reset patterns, and the last).
The reset patterns are thereby simulated at every corner (T3).

What was not run or not checked
-------------------------------

- Transition faults; the chip has no at-speed capture mode.
- The AU and ND draw of the injection runs on the fixed subset, not the
  whole set (K6).
- The DI class is confirmed by a sample, not fault by fault (K5).
- The generator's own count of untestable faults is not compared with the
  RE count (K3).
