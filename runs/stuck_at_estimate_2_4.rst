Stuck-at test time with 24 chains, estimated on release 2.3's netlist
=====================================================================

The pattern steps of release 2.4 were run on release 2.3's final netlist (md5
607d02380da7cf0693a1d9bb129606fa) before any layout, with the test time taken
at 158 flops a chain::

    python3 scripts/stuck_at_generate final.v build/atpg --generator build/quaigh/bin/quaigh \
        --threads 8 --shift-length 158

The head patterns come from head 0's group and are copied to every head by
register name, with top-ups from each head's own group. The other groups are
merged on agreeing care bits (each group's sources), and the witnesses of the
faults that the redundancy proof finds testable are merged in as patterns. The
run took 448 s on 8 threads with the group patterns already generated, which
adds about 75 s on 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3
     - estimate for 24 chains
   * - patterns (chain test, reset, capture)
     - 3,779 (1, 2, 3,776)
     - 1,574 (1, 2, 1,571)
   * - tester cycles
     - 4,770,369
     - 250,434
   * - test time at 20 MHz
     - 238.52 ms
     - 12.52 ms
   * - test coverage (uncollapsed)
     - 96.95%
     - 97.06%
   * - fault coverage (uncollapsed)
     - 93.29%
     - 93.41%

The cycles are 7 + (patterns + 1) x 158 + captures + 3 x resets. The classes
moved as follows, out of 204,340 faults.

.. list-table::
   :header-rows: 1

   * - class
     - release 2.3
     - estimate
   * - DT
     - 153,820
     - 154,049
   * - DI
     - 36,818
     - 36,818
   * - UU
     - 4,142
     - 4,142
   * - TI
     - 1,040
     - 1,040
   * - BL
     - 1,927
     - 1,927
   * - RE
     - 589
     - 589
   * - AU
     - 5,646
     - 5,646
   * - ND
     - 358
     - 129
   * - PT
     - 0
     - 0

The 129 faults left ND are the clock gates' test enables stuck at 0, which are
ND by rule. The netlist still has three chains, so the shared ADC inputs and
the output multiplexers of the 24-chain netlist are not in these figures, and
they are restated on that netlist.
