Equivalence of the placed netlist
=================================

CI proves the netlist after global placement equal to the RTL. The first
form of the check failed on it, and on the synthesized netlist it gave no
answer.

Cause
-----

The placed netlist holds mux-D scan flops, swapped in after the floorplan,
whose select is scan_en. The check held the port scan_en at 0, but the
equivalence tool takes every Liberty cell that is marked as a pad cell for a
black box, compared at its pins. The output of the scan_en input pad was
therefore a free input of the proof, and the counterexample set it to 1: every
scan flop then loaded its own output instead of its data. The first point to
differ was the ADC encode divider feeding the adc_enc_clk pad, in the fourth
frame, and 3,796 register inputs differed in all. The pad Liberty does give
the pads a function (p2c = pad, pad = c2p), so the missing function that was
suspected was not the cause.

The synthesized netlist has no scan flops, yet its check ended without an
answer: the job named no mode, so registers were paired one to one by name,
and synthesis removes registers that nothing reads. The ten low bits of the
demodulator's product register, which the shift by 10 drops, found no partner,
and 68 register inputs stayed undecided.

Fix
---

* The check reads a run-time copy of the pad Liberty without the pad-cell
  mark, so the pads are plain buffers and the scan_en constant reaches the
  flops. The bond pads of the ring carry no logic and are dropped from the
  netlist copy.
* The check runs in the replacement mode, in which registers are free and
  every power-up state of the netlist must act as one of the RTL's. That
  follows merged and removed registers and keeps the claim sequential.
* scan_out is taken off both sides, so that stitched chains can be checked
  with the same job. scan_en held at 0 and the scan outputs removed are the
  only assumptions beyond those of a flat comparison (no glitch check on
  clocks and resets, since the design has three clocks).

Results
-------

.. list-table::
   :header-rows: 1

   * - netlist
     - before
     - after
   * - synthesized
     - no answer (unpaired registers)
     - equivalent
   * - placed, with scan flops
     - not equivalent (scan_en pad output free)
     - equivalent, 10 s

The boxes compared at their pins fell from 82 (72 signal pads and 10 macros)
to the 10 macros. A copy of this placed netlist with one XOR of stw_core
turned into an XNOR ended without an answer after 7.8 minutes, which fails the
check as it should, since only a proof passes.

Not covered: scan shift and capture (scan_en = 1), which the scan simulation
tests, and glitches on clocks and resets.
