Release 1.0
===========

Release 1.0 is commit ``67f58db``. It was cloned into an empty folder with
``build/`` linked to an empty folder, and ``make signoff
SIGNOFF_OUT=build/signoff/final`` ran every stage from synthesis to the merged
GDS, the whole sign-off, and every project check. It took 75 minutes on this machine, with other work beside it, and
ended with exit code 0. The release run, ``signoff run
signoff/pienza_stw.toml --release``, then ran on the same checkout
(``build/signoff/release``). The command refuses to record figures in a
release run, so ``runs/signoff.csv`` was written by a recording run of its
own on the same checkout and layout (``--record --only
bench,size,placement,routing,power,slack,constrained,exceptions``, the checks
that give the recorded figures), whose figures equal those of ``final``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - open
   * - ``make signoff`` (``final``)
     - SIGNOFF OPEN, 29 checks passed
     - routing: top_layer, a 'tool:' row
   * - ``--release`` (``release``)
     - SIGNOFF FAIL, 29 checks passed
     - routing: top_layer, failed by the release bars

The only open item is the top-layer item of the routing check, which counts
the 72 bond-pad pins on TopMetal2 as signal nets above Metal5. The project's
routed-layer check stands in and passed. The release bars fail every open
item, so the release goes ahead with that row open and the design is not
signed off.

Sign-off report
---------------

.. code-block:: text

   signoff 1.6d: pienza_stw (block, ihp-sg13g2); logs in build/signoff/final
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    6 of 6 items passed, 59 s
   PASS  placement    3 of 3 items passed, 65 s
   PASS  antenna      1 of 1 items passed, 109 s
   PASS  bench        17 of 17 items passed, 171 s
   PASS  parasitics   3 of 3 items passed, 217 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  crossings    13 of 13 items passed, 220 s
   PASS  electrical   28 of 28 items passed, 222 s
   PASS  slack        63 of 63 items passed, 231 s
   PASS  corners      15 of 15 items passed, 235 s
   PASS  grid         11 of 11 items passed, 244 s
   PASS  constrained  26 of 26 items passed, 300 s
   PASS  clocks       27 of 27 items passed, 300 s
   PASS  exceptions   3 of 3 items passed, 302 s
   PASS  sdc          31 of 31 items passed, 302 s
   PASS  coverage     3 of 3 items passed, 303 s
   PASS  macros       11 of 11 items passed, 312 s
   PASS  gatesim      24 of 24 items passed, 367 s
   PASS  power        5 of 5 items passed, 452 s
   PASS  mutants      2 of 2 items passed, 644 s
   PASS  ir           2 of 2 items passed, 941 s
   PASS  rtl          7 of 7 items passed, 1084 s
   OPEN  routing      5 of 6 items passed, 1518 s
           fail top_layer: 72 nets above Metal5: adc_clk on TopMetal2 at 105.000 1333.000 um, adc_enc_clk on TopMetal2 at 105.000 361.000 um, adc_fringe[0] on TopM
   PASS  lvs          24 of 24 items passed, 2006 s
   PASS  drc          3 of 3 items passed, 2371 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_head_bits_per_cycle=1 bench_cycles=51704 bench_sample_latency_cycles=11.3 synth_cells=28015 die_area_um2=7.1076e+06 core_area_um2=2.6666e+06 cell
   SIGNOFF OPEN pienza_stw (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow (ns)
     - hold slow (ns)
     - setup fast (ns)
     - hold fast (ns)
   * - func
     - +0.777
     - +0.327
     - +4.231
     - +0.087
   * - bist
     - +0.777
     - +0.327
     - +4.231
     - +0.087
   * - shift
     - +25.023
     - +0.327
     - +32.140
     - +0.087

Mutants: 30 of 30 caught over all modules (100%, 2 proved equivalent) and 18
of 20 in control logic (90%). The two control survivors are the template
SRAM wrapper's read enable (``~write`` stuck at 1) and the ADC capture's
``read_now`` inverted for ``sample_fringe``, which shows only when a FIFO
entry is written in the cycle before its read.

Project checks
--------------

.. code-block:: text

   scan: every chain shifts its flush and pattern
   scan capture: PASS, every chain and output equals the reference view bit for bit
   scan-capture-fault: both planted faults were found
   bist: PASS, March C- over ten macros gives flags 0x000 at the pins and in BIST_RESULT
   bist-sim-fault: the stuck bit failed the pass and was flagged in head 3's macro alone
   XCHECK PASS: no unknown output in 379 cycles after reset
   PASS utilization    53.6% of the core holds cells and macros (50 to 65%)
   PASS keepout_cells  0 instances in the 150 um keep-out
   PASS pin_sides      signal pads on their sides
   PASS supply_pads    supply pads per side as planned
   PASS utilization    54.8% of the core holds cells and macros (50 to 65%)
   PASS routed_layers  33273 routed signal and clock nets and their 272406 vias, none above Metal5
   PASS share    690 spare cells in 69 groups are 2.16% of 31999 instances (at least 2.0%)
   PASS reach    every one of 3792 flops lies within 200 um of a spare group, the farthest u_core.g_head\[1\].u_head.fetch_address\[3\]$_DFFE_PN0P_ at 11
   IR PASS: 0.305% at 36.07 mW; 0.381% at 1.25 x (45.09 mW), limit 2.0%
   FILL TIMING PASS: setup and hold met in every mode at the slow corner
   FILL TIMING PASS: setup and hold met in every mode at the fast corner
   VIEWS CHECK PASS: netlists
   setup: views +0.7772 ns, sign-off +0.7772 ns, difference +0.0 ps (tolerance 5 ps)
   hold: views +0.0874 ns, sign-off +0.0874 ns, difference -0.0 ps (tolerance 5 ps)
   VIEWS CHECK PASS: timing

Against run 7
-------------

The layout equals run 7's: 33,553 placed cells, cell area 523,505 um2, wire
length 2,204 mm, setup +0.777 ns, hold +0.087 ns, power 36.07 mW. Since run
7 only the bench changed (directed tests for the mutants), so every figure
that the layout gives is the same.
