Release 2.2
===========

Release 2.2 is commit ``75ff610``. It adds stuck-at test patterns for the
final netlist, their coverage, their simulation on that netlist and the
tester program. The RTL, constraints and flow scripts are release 2.1's, and
``make`` rebuilds release 2.1's layout exactly (``final.def`` md5
``b57a2e57ab99045fafaf841bc4a0c5a6`` here and in ``make release-2.1``), so
every layout figure stands as in ``16_release_2_1.rst``. The coverage target
was met without observe points, so the layout was not made anew.

Sign-off
--------

``make signoff SIGNOFF_OUT=build/signoff/final`` ran on a clean clone of
``3392773``, whose sign-off inputs are those of ``75ff610``, with every
project check beside the whole sign-off. It ended with exit code 2. ``signoff
run signoff/pienza_stw.toml --release --out build/signoff/release`` followed
in the same checkout.

==========================  ==========================  =======  ===================================
run                         verdict                     time     open or failed
==========================  ==========================  =======  ===================================
``make signoff`` (final)    SIGNOFF OPEN, 30 passed     142 min  routing top_layer ('tool:' row);
                                                                 ``stuck-at-inject`` and ``views``
``--release`` (release)     SIGNOFF FAIL, 30 passed     52 min   routing top_layer (release bars)
==========================  ==========================  =======  ===================================

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 1743 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN pienza_stw (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, levels
   figures: synth_cells=23448 cell_area_um2=4.8307e+05 power_mw=32.363 setup_slack_ns=0.80189 hold_slack_ns=0.083812 timed_endpoints=41745

The figures equal release 2.1's (setup +0.802 ns, hold +0.084 ns,
32.36 mW), and ``runs/signoff.csv``, recorded on that layout, stands.
Routing top_layer still counts the 72 TopMetal2 bond-pad pins.
``stuck-at-inject`` failed on three DI faults (K8, below). ``views`` failed
because the STIL view's rule was read before its folder variable was set.
``75ff610`` sets the variable first (one line of ``mk/atpg.mk``), and
``make views`` then passed in the same clone. No other input changed.

An earlier ``make signoff`` on ``2b0fe02`` was stopped after 40 minutes,
when a development run of the injection showed five DI faults at clock gate
clock pins that differed only against unknowns. A gate latch behind a clock
stuck from time zero never takes a value in simulation, while on silicon it
holds one, so ``3392773`` applies every injected fault from the first load.
It also counts a gate's test enable stuck at 0 as not detected, since that
fault stops the gated clock in shift only while GATE is low (K5):

==============================================  ===============  ===============
figure                                          before 3392773   3392773
==============================================  ===============  ===============
DI, uncollapsed                                 36,947           36,818
ND, uncollapsed                                 0                129
test coverage, uncollapsed and collapsed        97.13%, 97.86%   97.06%, 97.77%
fault coverage, uncollapsed                     93.36%           93.29%
test coverage of u_banks and head channel 4     62.9%, 89.5%     62.8%, 89.4%
==============================================  ===============  ===============

Fault model and generation
--------------------------

Every pin of every logic cell of ``final.v`` carries a stuck-at-0 and a
stuck-at-1 fault, the pads at their core-side pin. The capture model is read
from the netlist and the kit's Liberty functions, with test_mode 1, bist_en
0, adc_clk and spi_sclk 0, scan_en 0 and rst_n 1, and clock gates as load
enables. The chains hold 1,260, 1,261 and 1,261 flops. The 384 SRAM outputs
are the only unknowns, and the read registers they reach are masked.

DI is assigned by rule to faults that stop or corrupt shifting: flop CLK,
SCD and Q, flop SCE stuck at 0, clock gate CLK and GCLK, the clock tree with
the clk pad and the test side of the clock multiplexers, the scan_en pad and
tree stuck at their capture value, the scan paths with their pads, and the
reset network stuck asserted. The rest is simulated on the capture and reset
patterns. What stays undetected is TI where the test-mode ties fix its net,
AU where it reaches only a masked read register or an SRAM function input,
RE where it reaches an observed flop or output and no pattern detects it
(K3), and BL otherwise.

quaigh 0.0.5 is built from crates.io into ``build/quaigh`` in 26 s (0.0.6
does not build here, K2). Each cell is written in AND, OR and NOT gates
with a buffer on every pin. The generator runs on 21 groups (the observed
flops of each unit, and the outputs), seed 1, on 8 threads, 140 s for the
first run. The 8,529 patterns are filled at random outside their group's
cone, and a greedy cover keeps 3,776 (K1), 3,779 with the chain test and the
two reset patterns. The result is kept against the md5 of the netlist, the
scripts and the generator's version. Each group's figures are in
``build/atpg/summary.rst``.

Coverage
--------

From ``build/atpg/summary.rst``, the capture patterns detect 148,392 faults
and the reset patterns 5,428 more. PT is 0 everywhere, since no unknown
reaches an unmasked flop or output.

===============  ===========  =========
class            uncollapsed  collapsed
===============  ===========  =========
all              204,340      148,382
DT               153,820      104,934
DI               36,818       33,388
UU               4,142        4,136
TI               1,040        918
BL               1,927        1,106
RE               818          738
AU               5,646        3,034
ND               129          128
test coverage    97.06%       97.77%
fault coverage   93.29%       93.22%
===============  ===========  =========

Of the RE faults, 788 are on combinational cells, 20 on flops, 4 on clock
gates and 6 on the reset network. By unit, uncollapsed, the macro shadow
holds u_banks and head channel 4 (K4):

=======================  ======  =====  =====  ===  ===  ===  =====  ==  =============
unit                     DT      DI     UU     TI   BL   RE   AU     ND  test coverage
=======================  ======  =====  =====  ===  ===  ===  =====  ==  =============
clock and test network   2,970   6,009  4      43   16   2    62     0   99.31%
head_channel 0           6,652   1,480  0      72   188  59   701    8   91.98%
head_channel 1           6,221   1,480  0      66   60   54   365    8   95.38%
head_channel 2           6,493   1,480  0      66   192  52   495    8   94.07%
head_channel 3           6,370   1,480  0      66   60   57   403    8   95.02%
head_channel 4           6,491   1,480  0      74   226  42   935    8   89.42%
head_channel 5           6,332   1,480  0      66   100  57   323    8   95.94%
head_channel 6           6,313   1,480  0      66   96   56   363    8   95.46%
head_channel 7           6,267   1,480  0      66   88   48   391    8   95.10%
pads                     812     16     0      2    6    0    0      0   100.00%
stw_core (glue)          1,391   46     0      94   58   7    16     0   98.90%
u_actuator               25,564  2,912  0      0    0    22   0      8   99.97%
u_adc                    3,606   1,840  0      0    0    22   0      8   99.85%
u_banks                  1,346   1,348  0      132  378  3    1,592  1   62.84%
u_bist                   4,081   284    0      162  406  112  0      1   99.98%
u_dac                    868     360    0      0    0    4    0      2   99.84%
u_demodulator            21,539  3,176  0      26   0    21   0      10  99.96%
u_head_output            1,020   388    4      0    0    1    0      1   99.93%
u_registers              12,379  5,712  0      4    2    55   0      30  99.83%
u_reset                  78      92     0      35   51   2    0      0   100.00%
u_spi                    1,495   1,111  0      0    0    9    0      1   99.96%
u_timebase               25,532  1,684  0      0    0    133  0      3   99.99%
unused                   0       0      4,134  0    0    0    0      0   none
=======================  ======  =====  =====  ===  ===  ===  =====  ==  =============

Pattern simulation and injection
--------------------------------

From the ``make signoff`` run, each on 8 threads beside the whole sign-off:

=====================  ==========================================  =======  ==========================================
check                  set                                         time     result
=====================  ==========================================  =======  ==========================================
stuck-at-patterns      3,779 patterns, 21 groups                   4 min    written, as in the development build (K7)
stuck-at-sim           zero delay, whole set, 4,779,245 cycles     775 s    PASS, 12,989,458 compared, 1,450,062 masked
stuck-at-sim           slow SDF, fixed subset of 65 patterns       314 s    PASS, 224,440 compared, 23,886 masked
stuck-at-sim           fast SDF, fixed subset                      284 s    PASS, 224,440 compared, 23,886 masked
stuck-at-sim-fault     fixed subset, one expected bit of pattern   93 s     fails at that bit alone, 192,472 compared
                       1 turned over
stuck-at-inject        300 DT and DI faults on their own pattern,  1,838 s  FAIL, 297 of 300 seen (K8)
                       50 AU and ND on the subset, seed 2201
stuck-at-inject-fault  DT fault 8 (``_076_/A`` stuck at 0), its    79 s     fails at that fault alone
                       bit (pattern 7, so0:592) masked
=====================  ==========================================  =======  ==========================================

The zero-delay set ran as 8 parallel runs and the slow subset as 9. Neither
timed corner had a timing-check violation, and only the 384 read registers
are masked. A timed cycle costs 16 to 20 ms against about 1.1 ms at zero
delay, and the whole set would take about three hours a corner on 8
threads, so the timed corners take the fixed subset: the first 64 patterns,
which hold the chain test and both reset patterns (T3), and the last.

The injection sample, seen detected of sampled, by class and cell kind:

=====  ========  ==========  =============  ==========  ========  ========
class  flop      clock gate  combinational  clock/scan  reset     pad
=====  ========  ==========  =============  ==========  ========  ========
DT     28 of 28  20 of 20    84 of 84       20 of 20    21 of 21  20 of 20
DI     29 of 30  21 of 21    --             18 of 20    20 of 20  16 of 16
AU     0 of 12   --          0 of 13        0 of 13     --        --
ND     --        12 of 12    --             --          --        --
=====  ========  ==========  =============  ==========  ========  ========

The three DI faults not seen are ``clkbuf_4_0_0__037_/A`` stuck at 1,
``clkbuf_leaf_73__037_/X`` stuck at 0 and the CLK pin of head 4's template
read register read_data[24] stuck at 0. Each stops the clock of SRAM read
registers (leaf 73 clocks those of heads 6 and 7) and turns its chain's
whole unload unknown from the first bit, with no known bit differing. The
33 other clock faults of the sample, on flops that are not read registers,
made known bits differ. A flop with a stopped clock holds a value on
silicon, so the DI rule stands, but the check fails, and the source of the
unknown was not traced. The 12 ND faults seen are gate test enables stuck
at 0.

What failed or was not run
--------------------------

- ``stuck-at-inject`` fails on the three faults above (K8).
- Transition faults, since the chip has no at-speed capture mode.
- AU and ND faults are injected on the fixed subset only (K6).
- The DI class is confirmed by a sample, not fault by fault (K5).
- The generator's own count of untestable faults is not compared with the
  RE count (K3).
- The fill extraction row was not run again with ``make fill-study``.
