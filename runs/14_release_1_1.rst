Release 1.1
===========

Release 1.1 is commit ``a67c681``. It was cloned into an empty folder with
``build/`` linked to an empty folder, and ``make signoff
SIGNOFF_OUT=build/signoff/final`` ran there: release 1.0 rebuilt from its
sources and checked against its checksums, the ECO to release 1.1's merged
GDS, the synthesis of the release 1.1 RTL, the whole sign-off and every
project check beside it. It took 57 minutes on this machine, with a CI run
beside it for the first ten, and ended with exit code 0. The release run,
``signoff run signoff/pienza_stw.toml --release``, then ran on the same
checkout (``build/signoff/release``), and ``runs/signoff.csv`` was written by
a recording run of its own on the same layout (``--record --only
bench,size,placement,routing,power,slack,constrained,exceptions,frozen``),
since the command refuses to record in a release run.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - open
   * - ``make signoff`` (``final``)
     - SIGNOFF OPEN, 31 checks passed
     - routing: top_layer, a 'tool:' row
   * - ``--release`` (``release``)
     - SIGNOFF FAIL, 31 checks passed
     - routing: top_layer, failed by the release bars

The only open item is the routing check's top-layer item, which counts the
72 bond-pad pins on TopMetal2 as signal nets above Metal5, as in release 1.0.
The project's routed-layer check stands in and passed. The release bars fail
every open item, so the release goes ahead with that row open and the design
is not signed off.

Sign-off report
---------------

.. code-block:: text

   signoff 1.6d: pienza_stw (block, ihp-sg13g2); logs in build/signoff/final
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    6 of 6 items passed, 47 s
   PASS  antenna      1 of 1 items passed, 79 s
   PASS  placement    3 of 3 items passed, 99 s
   PASS  bench        17 of 17 items passed, 120 s
   PASS  parasitics   3 of 3 items passed, 150 s
   PASS  electrical   28 of 28 items passed, 153 s
   PASS  slack        63 of 63 items passed, 160 s
   PASS  grid         11 of 11 items passed, 161 s
   PASS  equiv        6 of 6 items passed, 163 s
   PASS  corners      15 of 15 items passed, 169 s
   PASS  crossings    13 of 13 items passed, 174 s
   PASS  constrained  26 of 26 items passed, 220 s
   PASS  clocks       27 of 27 items passed, 220 s
   PASS  exceptions   3 of 3 items passed, 222 s
   PASS  sdc          31 of 31 items passed, 224 s
   PASS  macros       11 of 11 items passed, 242 s
   PASS  coverage     3 of 3 items passed, 287 s
   PASS  gatesim      24 of 24 items passed, 304 s
   PASS  mutants      2 of 2 items passed, 326 s
   PASS  frozen       9 of 9 items passed, 354 s
   PASS  power        5 of 5 items passed, 402 s
   PASS  ir           2 of 2 items passed, 890 s
   PASS  rtl          7 of 7 items passed, 1025 s
   OPEN  routing      5 of 6 items passed, 1554 s
           fail top_layer: 72 nets above Metal5: adc_clk on TopMetal2 at 105.000 1333.000 um, adc_enc_clk on TopMetal2 at 105.000 361.000 um, adc_fringe[0] on TopM
   PASS  lvs          24 of 24 items passed, 2043 s
   PASS  drc          3 of 3 items passed, 2477 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 81 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_head_bits_per_cycle=1 bench_cycles=51704 bench_sample_latency_cycles=11.3 synth_cells=28170 die_area_um2=7.1076e+06 core_area_um2=2.6666e+06 cell
   SIGNOFF OPEN pienza_stw (not signed off): 31 passed; open: routing; not applicable: rebuilt, levels

Timing is release 1.0's in every mode and corner: setup +0.777 ns at slow in
func and bist and +25.023 ns in shift, hold +0.087 ns at fast. The two spare
gates sit on the BIST select, whose paths have more slack than the worst.

Mutants: 30 of 30 caught over all modules (100%, 2 proved equivalent) and 19
of 20 in control logic (95%). The survivor is the template SRAM wrapper's
read enable (``~write`` stuck at 1), which no output can tell apart
(``doc/design_review.rst``, F1). The ADC capture's ``read_now`` mutant of
release 1.0 is now caught by the actuator run, which drifts adc_clk. The
planted fault that drops the test_mode gate fails the bench (check faults).
Coverage: 99.4% of lines and 98.1% of branches.

Project checks
--------------

.. code-block:: text

   scan: A_BIST_EN held at 0 on all 10 macros from the first shift to the end
   scan: every chain shifts its flush and pattern
   scan capture: 122592 bits compared (3792 scan flops and 39 output pins in each of 32 patterns), 0 unknown in both views
   scan capture: PASS, every chain and output equals the reference view bit for bit
   scan-capture-fault: both planted faults were found
   bist: PASS, March C- over ten macros gives flags 0x000 at the pins and in BIST_RESULT
   bist-sim-fault: the stuck bit failed the pass and was flagged in head 3's macro alone
   PASS utilization    54.8% of the core holds cells and macros (50 to 65%)
   PASS routed_layers  33275 routed signal and clock nets and their 272424 vias, none above Metal5
   spares in use: 2
   PASS share    688 spare cells in 69 groups are 2.15% of 32001 instances (at least 2.0%)
   FILL TIMING PASS: setup and hold met in every mode at the slow corner
   FILL TIMING PASS: setup and hold met in every mode at the fast corner
   spi_mosi  setup       -3.992  u_core.u_spi.receive_shift[0]$_DFF_PN0_/D
   spi_cs_n  recovery    -3.519  u_core.u_spi.response_shift[21]$_DFFE_PN0P_/RESET_B
   DEF PLACEMENT PASS: 116201 components and 680 rows equal
   GDS BASE LAYERS PASS: 24 layers equal, 34 routing layers not compared
   GDS BASE LAYERS FAIL: 1/0
   IR PASS: 0.305% at 36.07 mW; 0.381% at 1.25 x (45.09 mW), limit 2.0%
   VIEWS CHECK PASS: netlists
   VIEWS CHECK PASS: timing, 12 readbacks within 5 ps

The capture and BIST lines stand once for each of zero delay, slow and fast;
the failing line is the planted Activ box of ``base-compare-fault``. Timing
with fill read setup +0.656 ns at slow and hold +0.101 ns at fast. The ECO
netlist was proved equivalent to the release 1.1 RTL with scan_en at 0
(``eco-equiv``). ``scan-capture-release-1.0`` passed: release 1.0's final netlist failed the
A_BIST_EN watch in shift and the timed capture against release 1.1's
reference by differing bits alone. The four-state checks, the floorplan
checks of the placed and routed DEF and ``pinout-check`` passed as well.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 11)
     - release 1.1
   * - verdict of make signoff
     - OPEN, 29 passed
     - OPEN, 31 passed (frozen and faults added)
   * - setup slow, hold fast (ns)
     - +0.777, +0.087
     - +0.777, +0.087
   * - placed cells, cell area (um2)
     - 33,553, 523,505
     - 33,553, 523,505
   * - wire length (um)
     - 2,204,096
     - 2,204,551
   * - power (mW), IR drop
     - 36.07, 0.305%
     - 36.07, 0.305%
   * - routed nets
     - 33,273
     - 33,275
   * - spare cells free
     - 690
     - 688
   * - control mutants
     - 18 of 20
     - 19 of 20
   * - timed scan capture
     - 384 read registers masked
     - every flop and pin compared
