Release 2.3
===========

Release 2.3 signs the static drop at the power of all heads writing, makes
the stuck-at injection pass, and counts a fault as redundant only with a
proof. Nothing in the RTL, the constraints or the layout changed: the final
DEF is release 2.1's (md5 ``b57a2e57ab99045fafaf841bc4a0c5a6``), so every
layout and timing figure stands as in ``16_release_2_1.rst``.

Sign-off
--------

Commit ``2b6ff88`` was cloned into an empty folder with ``build/`` linked to
an empty folder, and ``make signoff SIGNOFF_OUT=build/signoff/final`` ran
there: synthesis, layout to the merged GDS, the whole sign-off, and every
project check beside it in two lanes (the stuck-at checks in one, all others
in the other). It ended with exit code 0 after 96 minutes (5,780 s; release
2.2's serial run took 142). ``signoff run signoff/pienza_stw.toml --release
--out build/signoff/release`` followed in the same checkout once the whole
sign-off had ended.

======================  ==========================  =======  ======================================
run                     verdict                     time     open or failed
======================  ==========================  =======  ======================================
``make signoff``        SIGNOFF OPEN, 30 passed     96 min   routing top_layer ('tool:' row); every
                                                             project check passed
``--release``           SIGNOFF FAIL, 30 passed     50 min   routing top_layer (release bars)
======================  ==========================  =======  ======================================

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 1885 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN pienza_stw (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, levels
   figures: synth_cells=23448 cell_area_um2=4.8307e+05 power_mw=32.363 setup_slack_ns=0.80189 hold_slack_ns=0.083812 timed_endpoints=41745

The figures equal release 2.1's, and the record check passes against
``runs/signoff.csv``. A recording run of its own on the release layout
(``--record --only bench,size,placement,routing,power,slack,constrained,exceptions``,
19 minutes, same checkout) wrote ``runs/signoff.csv`` again, byte for byte
as committed. The STIL file is release 2.2's (md5 ``d8f65a22``), and
the fill-extraction row stands as in release 2.1, since the layout did not
change; routing top_layer was tried again in this run and still counts the
72 TopMetal2 bond-pad pins.

All heads writing
-----------------

The locked workload run never has all eight write gates high together, so
the requirements' own IR case had not been measured. A second bench
(``tb/allheads``, committed before any power run) repeats the workload's
setup and then enables all eight heads at HEAD_OFFSET 2400, so that their
first windows open together. Its template is template 0's eight fields
repeated 14 times (1,484 bits, 112 field starts, 0.0755 a bit as in template
0). The bench passes on the RTL and on the final netlist with identical
FIGURE lines and records.

A second configuration, ``signoff/pienza_stw_allheads.toml``, runs sign-off's
power and IR checks on the release layout over the window that the bench's
FIGURE lines name. ``make allheads-ir`` reads its report and the bench's
record of its final-netlist run:

.. code-block:: text

   allheads-ir: static drop 0.184% (2.21 mV) at 51.27 mW, limit 1.6%; 0.230% at 1.25 x (64.08 mW), limit 2%
   allheads-ir: sign-off's window 2665447.544 to 2690971.523 ns (3063 cycles); the bench's stretch 2665447.544 to 2690971.523 ns (3064 cycles, first fall at 2690979.856 ns), loops locked at 2654497.982 ns
   allheads-ir: at least 0.075497 field starts a pattern bit in the window (head 0, 112 in 1483.5 bits), template 0 0.075472
   allheads-ir: phase error over 1532 samples of the window, peak 0.0032 turn (bound 0.2), mean -0.0003 turn (bound 0.03)
   allheads-ir: PASS

=====================  ===============  =================
figure (mW)            tracking window  all heads writing
=====================  ===============  =================
power                  32.36            51.27
pads                   16.53            33.39
core                   15.84            17.87
head channels          4.47             6.19
macros                 1.10             2.13
clock tree and gates   4.06             4.19
flip-flops             7.33             7.78
static drop at 1x      0.176%           0.184%
static drop at 1.25x   0.220%           0.230%
=====================  ===============  =================

The head channel rows hold their own flops, clock cells and template macro,
so the class rows overlap. The drop is within the limit with a wide margin,
so the grid stays as it is. In ``make signoff`` the second configuration's
run took 632 s with ``-j 4`` and the bench's final-netlist run about a
minute. ``make allheads-ir-fault`` fails the check on a
record with head 3's gate low for one cycle inside the window, on a window
opened 1 us before the loops lock, on a missing report and on a bench log
without its FIGURE line.

Redundant faults
----------------

Release 2.2 counted 818 faults as redundant because the generator found no
pattern for them, and took them out of the test coverage's denominator.
``scripts/stuck_at_prove.py`` now proves each candidate on a miter of the
good and faulty capture frame over the fault's whole fan-out (every flop's
capture value, every output, every macro input but the clocks), with
test_mode, bist_en and the clock selects constant and scan_en, rst_n, every
flop output and every macro output free. A second proof at scan_en 0 and
rst_n 1 over the observed points separates testable faults, and a third
separates AU (test constraint) from AU (macro shadow). The checker is
quaigh's check-equivalence, the generator's own binary, with a limit of 15 s
a fault.

=========================  ============  =========
outcome                    class         faults
=========================  ============  =========
no difference              RE            589
testable at tester levels  ND            229
macro shadow only          AU            0
needs scan_en or rst_n     AU            0
undecided                  ND            0
=========================  ============  =========

The 229 testable faults lie in combinational logic of u_bist (60),
u_timebase (29) and the head channels (130), which the generator had marked
unobservable in their groups; each witness was replayed through the
generator's fault simulator and detects its fault. The pattern set was not
changed, so they stay not detected. The slowest proof took 0.54 s and the
whole proof 16 s on 8 threads. ``make stuck-at-prove-fault`` feeds three
faults chosen from the netlist to the same proof: one detected only at
another unit's flops comes out ND (testable), one seen only at head 0's
template write-data bit comes out AU and one seen only with scan_en high
comes out AU.

=========================  ===============  ===============
figure                     release 2.2      release 2.3
=========================  ===============  ===============
RE, uncollapsed            818              589
ND, uncollapsed            129              358
test coverage              97.06%           96.95%
test coverage, collapsed   97.77%           97.62%
fault coverage             93.29%           93.29%
=========================  ===============  ===============

Stuck-at injection
------------------

Release 2.2's injection failed on three DI faults that stop the clock of
SRAM read registers (K8). A monitor on every flop that such a fault stops
traced the unknown to the test setup. Its last vector raises rst_n at
300 ns and clk still rises at 340 ns, so every read register takes the
macros' unknown word. The fault was applied at the first load (350 ns), and
a read register whose clock it stops keeps that unknown, which then fills
its chain behind it. For ``clkbuf_4_0_0__037_/A`` stuck at 1, all 48
stopped flops are known at 339 ns and its 37 read registers are unknown at
340 ns with D unknown and CLK high. On silicon a stopped flop holds 0 or 1,
so the chain test shows the fault whichever it holds.

``scripts/stuck_at_inject`` now finds the flops that a fault stops from the
netlist (the clock network evaluated in test mode with clk at 0 and at 1).
A fault whose unload is unknown and that stops flops is replayed twice in
parallel, with those flops held at 0 and at 1, and each replay must make a
known bit differ; a fault with an unknown unload and no stopped flop fails
the check. A fault at 1 is now applied at 345 ns, in the high phase of the
setup's last vector, and a fault at 0 at 367.5 ns, in the low phase of the
first load, so that applying a clock fault makes no edge. AU and ND faults
count as seen only at a known bit. The DI rule stands, and no count moves.

===========================================  =====================  =====================
fault                                        replay held at 0       replay held at 1
===========================================  =====================  =====================
``clkbuf_4_0_0__037_/A`` stuck at 1          630 known mismatches   630
``clkbuf_leaf_73__037_/X`` stuck at 0        630                    631
head 4 ``read_data[24]/CLK`` stuck at 0      630                    630
===========================================  =====================  =====================

These three were the only faults of the sample replayed; the other 40
sampled faults that stop a clock made a known bit differ on their first
run. ``make stuck-at-replay-fault`` plants a replay of head 0's
``read_data[0]/CLK`` stuck at 0 whose expected unload on scan_out[2] equals
the held level, and the injection fails at that replay alone.

The injection took 1,838 s on 8 threads in release 2.2. Writing the vector
files took about 80 s twice on one thread, and the kit's SRAM models took
about two thirds of each run. The vector writer now skips the shifts of
patterns that no run plays (byte for byte the same output, 4 s), the macros
are played as models of their ports whose outputs stay unknown (which is
what the patterns assume, so a known mismatch holds for any content), and
each AU and ND fault plays the subset in two runs instead of nine. The
pattern simulation keeps the kit's models.

The runs of ``make signoff`` on the clean checkout, each on 8 threads,
beside the whole sign-off and the other project checks (load average 12 to
18 on 15 cores):

=================================  ===================================================  ======
run                                result                                               time
=================================  ===================================================  ======
``stuck-at-patterns``              21 groups generated anew, STIL md5 ``d8f65a22``      429 s
  redundancy proof                 589 RE, 229 testable, 0 undecided                    25 s
``stuck-at-prove-fault``           3 planted faults take ND, AU and AU                  1 s
``stuck-at-sim``, zero delay       3,779 patterns, 12,989,458 bits, no mismatch         982 s
``stuck-at-sim``, slow and fast    65 patterns each, no mismatch, no timing violation   509 s
``stuck-at-sim-fault``             the flipped bit alone fails                          25 s
``stuck-at-inject``                300 of 300 DT and DI seen, 3 by replays              454 s
                                   10 of 50 AU and ND seen at a known bit
``stuck-at-inject-fault``          the masked fault alone fails                         18 s
``stuck-at-replay-fault``          the planted replay alone fails                       20 s
=================================  ===================================================  ======

The injection's sample is release 2.2's (seed 2201): 300 DT and DI faults in
11 strata of class and cell kind, and 50 AU and ND faults. The ND faults
seen are ten clock gate test enables stuck at 0, each at a named known bit;
the 229 faults that the proof found testable were not drawn. The whole set
for AU and ND faults (about 80 CPU minutes a fault) was not run.

Not run or still open
---------------------

- The AU and ND faults are injected on the fixed subset of 65 patterns, not
  on the whole set (K6). BL faults are still classed by the structural rule
  without a proof.
- The 229 faults that the proof shows testable stay not detected: their
  witnesses were not added as patterns, so the STIL file stays release
  2.2's.
- The injection plays the SRAM macros as port models with unknown outputs;
  the pattern simulation keeps the kit's models. The held-value deposit
  forces the internal nets of the kit's flop model, found by query.
- The all-heads bench opens its record file when given ``+record``, which
  sign-off's design check of benches would not allow; the second
  configuration runs only the power and IR checks, where that rule does not
  apply. Its window check reads bits between field starts by interpolation.
- The all-heads stretch is the first write window of each head (3,064
  cycles); later windows of that run are cut by the datapath reset.
- Routing top_layer and fill_extraction stay open as 'tool:' rows.
