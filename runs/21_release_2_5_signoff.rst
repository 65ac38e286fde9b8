Release 2.5 sign-off with the corrected bench model
===================================================

Release 2.5's RTL, constraints and layout are those of ``4b11e61`` (run
record 20). This run signs them off again with the locked bench model
corrected, and restates the stuck-at coverage against release 2.4's floor.

What changed
------------

- ``tb/stw_model_pkg.sv`` is the locked model: in ``chip_model.step`` the
  wedge compare also acts in step 0, where copy, sector and next start are
  as at a revolution start, so a head at HEAD_OFFSET 0 writes its wedge at
  bit 0 of revolution 0, as the specification's Head channel rule says.
- The four rows that the old model caused left ``signoff/pending``: the
  bench's windows run, its gate-level runs, coverage and mutants.
- The pin comparison with release 2.0 (with the mends applied) runs all
  twelve bench tests; ``mk/compare.mk`` leaves none out.
- Two crossing reasons in ``signoff/pienza_stw.toml`` (rst_n and the SPI
  restart pulse into the SPI domain) said that spi_sclk has no edge while
  spi_cs_n is high, against the integration notes' SPI host rules, which
  allow a shared clock. They now give the reason that holds: the frame
  counter, the accept flag, the response and the word gate hold at an edge
  while spi_cs_n is high.
- ``doc/interface.rst``, DAC frames: when the datapath leaves reset while
  the 0x8000 frame still runs, that frame is cut at the first rise of
  dac_sclk at least two clk edges after the first update's code loads,
  since the serializer stops a frame on its pending flag, which the code
  sets one edge after it loads. The earlier text gave the rise at which the
  update's frame is due, which is one dac_sclk period early when that rise
  comes at R + 16.

Runs
----

Each in the working tree or a clean clone on this machine, as named.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``signoff run --record --only bench,size,placement,routing,power,slack,constrained,exceptions``
       (working tree at ``df2408e``)
     - 17 figures written, equal to the committed ``runs/signoff.csv``
       byte for byte; bench 17 of 17 items, the windows run included
     - 9 min
   * - ``make signoff`` from a clean clone of ``76a3264``
     - SIGNOFF OPEN, 29 checks passed, only routing top_layer open (its
       'tool:' row); record 19 of 19; every project check passed
     - 44 min
   * - ``signoff run --release`` (same clone, own ``--out``, after the
       whole sign-off ended)
     - SIGNOFF FAIL, 29 checks passed; only routing failed, on its
       top_layer item
     - 28 min
   * - ``signoff run --only bench`` on a copy of the tree with release
       2.4's ``rtl/`` (``6d86da5``)
     - 15 of 17 items; the windows run fails at head 1's first window (no
       model alignment matches the head pins at cycle 32,078: gate 03
       expected, 01 seen) and then stops on the bench's null model; the
       regression run fails with 9 errors as in run record 20
     - 91 s
   * - ``signoff run --only lock`` (working tree)
     - 3 of 3 items passed
     - 0 s
   * - ``make fill-study`` (working tree, release 2.5's layout)
     - sign-off's extraction gives the same parasitics with and without
       fill (309,810 fF over 29,335 nets; head_data[10]'s pad net 68.38 fF
       in both); the router's gives 84.13 fF with fill and 68.33 fF
       without: the 'tool:' row stands
     - 6 min

The layout of the clone is byte-identical to the working tree's (final.def
md5 7198aec1), and every sign-off figure is release 2.5's of run record 20.

Sign-off's own function results, now measured:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 17 of 17 items, all twelve runs of ``design.json``
   * - gatesim
     - 24 of 24 items, windows on the synthesized and final netlists
       included
   * - coverage
     - lines 99.44% (890 of 895), branches 98.02% (494 of 504)
   * - mutants
     - 27 of 30 (90%, limit 85%), 18 of 20 in control logic (90%, limit
       70%); survivors 5, 7 and 28 (resets dropped, J7), 98 (the template
       wrapper's read enable stuck at 1, F1) and 103 (the FIFO read
       register's fringe load condition inverted, H1)

``make port-compare``: 12 tests, 2,545,481 lines compared, no difference;
``make port-compare-fault``: differences in 7 of 12 tests, host_irq alone,
every run BENCH PASS.

Stuck-at coverage against release 2.4's floor
---------------------------------------------

The final netlist is release 2.5's (md5 0afba241), and the pattern set is
unchanged: 1,531 patterns, 96.91% test coverage and 93.19% fault coverage
of 207,682 faults. Release 2.4's floor is release 2.3's 96.95% test
coverage and 93.29% fault coverage. Release 2.5's pattern steps are release
2.4's; the generator only gained the head copy check (run record 20). Both
figures miss the floor: by 78 faults of test coverage and 199 of fault
coverage.

AU faults by unit, split by whether the cell came from synthesis or from
the layout's repair (buffers, hold cells, slew and fan-out repair, clock
buffers), from ``build/atpg/faults.txt``:

.. list-table::
   :header-rows: 1

   * - unit
     - AU, synthesis
     - AU, layout
   * - head_channel 0
     - 271
     - 548
   * - head_channel 4
     - 269
     - 544
   * - head_channel 2
     - 271
     - 292
   * - head_channel 6
     - 269
     - 188
   * - head_channel 1
     - 269
     - 164
   * - head_channel 3
     - 269
     - 144
   * - head_channel 7
     - 267
     - 112
   * - head_channel 5
     - 265
     - 96
   * - u_banks
     - 680
     - 984
   * - clock and test network
     - 48
     - 66
   * - glue
     - 24
     - 0
   * - total
     - 2,902
     - 3,138

An AU fault reaches no observed point but the SRAMs' inputs, clocks or read
registers (12 only with scan_en high in capture). Synthesis gives each head
the same count; the layout's repair on the template macros' nets differs
from head to head, and heads 0 and 4 carry most. Of the layout's AU cells,
those that drive a macro pin drive its functional pins (A_DIN 772 faults,
A_ADDR 296, A_BM 120, A_REN 40, A_MEN 28, A_WEN 16, and clock buffers on
A_CLK with A_BIST_CLK 20), the rest drive further repair cells; none drives
a BIST pin, so the memory BIST, which writes and reads through the macros'
own BIST pins, does not exercise them. Release 2.4 had 5,949 AU
and 1,947 BL on 2,682 more faults; release 2.5 has 6,040 and 2,072. The 129
clock gate test enables stuck at 0 stay ND by rule. Neither a pattern that
writes a macro and reads it back nor an observe point at the macro inputs
exists, so the floor is stated as a miss.

Not run
-------

- No injection of the 129 ND clock gate faults into the shift; they stay ND
  by rule.
