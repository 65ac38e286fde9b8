Bank swap at every edge of the update period
============================================

Release 2.5's RTL, constraints and layout are unchanged (those of
``4b11e61``). This run adds a bench test for the correction banks' read
return and signs the release off again with it.

What changed
------------

A one-line mutant of ``rtl/correction_banks.v`` line 133,
``if (!(table_request))`` in place of ``if (table_request)``, passed every
test in CI on ``dd53bfb``. The mutant loads ``table_bank`` with the active
bank on every cycle except the one that issues the table read, so the bank
that selects the read word is the one active a cycle later. It differs from
the RTL only for an update whose table read is issued in the cycle before
the toggle of a swap: the read goes to the old bank and the word is taken
from the new bank's macro output, which holds that macro's last read. That
is one edge of the 120 of the update period. The DAC scoreboard of the
locked bench allows either bank within ten cycles of a swap, and the tables
run takes a single swap at a phase that does not meet that edge.

The regression run (``tb/pienza_stw_tb_regression.svh``, task
``regression_swap``) now ends with a sweep of bank swaps:

- TB_NOMINAL 0x2492_4925 with the timebase loop open gives seven cycles a
  bit; TB_REV_BITS 137 gives a revolution of 959 cycles, one edge less than
  eight updates, so the swaps taken at 120 successive revolution starts
  meet every edge of the update schedule once.
- TB_SLOT_INC 0 keeps every update at slot 0, whose offset is 0x0100 in
  bank 0 and 0x0200 in bank 1; slot 511, which no update reads, holds
  0x0400 in both. With the fringe at zero amplitude the position is
  constant, so an update's code is 0x4B2E plus the offset it read.
- In each revolution the host reads slot 511 of the inactive bank (400
  edges after the revolution's start) and then requests a swap (750 edges
  after it), taken at the next revolution start. The word left at the
  inactive macro's output is one that no update may use.
- Checks at the pins: every update frame after the first carries the code
  of slot 0 of bank 0 or bank 1; the code changes bank 120 times, once per
  swap; head 0 (HEAD_OFFSET 0, one wedge) opens a window at each revolution
  start, and from the first swap on those are 959 cycles apart within the
  head word's two cycles and 119 x 959 cycles over the sweep.

The run grows from 75,486 to 198,020 cycles.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``signoff run --only bench`` (working tree)
     - 17 of 17 items; ``bank swaps: 121 revolution starts; 479 update
       frames from bank 0, 481 from bank 1, 0 from neither; 120 changes of
       bank``; all twelve runs 24 s of simulation wall time (limit 40 s)
     - 127 s
   * - ``signoff run --only bench`` on a copy of the tree with the mutant
     - 16 of 17 items; the regression run fails: ``frame at cycle 83619
       carries 0x4f2e, neither bank's slot 0 (0x4c2e, 0x4d2e); that is slot
       511, the word last read by the host``, at the first swap, and at no
       other swap (one frame from neither bank)
     - 113 s
   * - ``signoff run --only bench`` on a copy of the tree whose test writes
       TB_REV_BITS 138
     - 16 of 17 items; the regression run fails the spacing check
       (revolution starts 966 cycles apart; 120 starts, 119 changes of bank)
     - 117 s
   * - ``signoff run --only lock,design,bench,coverage,mutants`` (working
       tree, as CI runs it)
     - 5 checks passed; lines 99.44%, branches 98.02%; mutants 27 of 30 and
       18 of 20 in control logic, the survivors of run record 21
     - 7 min
   * - ``make signoff`` from a clean clone of ``94204eb``
     - SIGNOFF OPEN, 29 checks passed, only routing top_layer open (its
       'tool:' row); record 19 of 19; gatesim 24 of 24 (the sweep passes
       on the synthesized and final netlists from three random starts and
       from all ones, 10 to 14 s a run); every project check passed;
       ``make port-compare``: 12 tests, 2,913,654 lines, no difference, and
       ``make port-compare-fault`` fails on host_irq alone
     - 57 min

The layout of the clone is byte-identical to release 2.5's (final.def md5
7198aec1), and the sign-off figures are those of run record 21.

The mutant was applied by hand to a copy of the tree; sign-off's own mutant
check draws its 30 mutants by itself, and this one is not among them.
