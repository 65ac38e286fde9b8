Hand-off views
==============

``make views`` built the hand-off views of run 7's layout (in the
clean-checkout run of ``make signoff`` at commit ``d7c6068``) into
``build/views`` and read each one back. The timing read from the netlist,
SPEF and SDC views matched the sign-off report to the picosecond, so the
views time the chip as sign-off does.

.. list-table::
   :header-rows: 1

   * - view
     - read back by
     - result
   * - GDS
     - KLayout
     - one top cell, 2,666 x 2,666 um, 24 seal-ring shapes, fill on every
       layer, 72 signal pin labels
   * - LEF abstract
     - OpenROAD
     - 2,666 x 2,666 um, 76 pins on 92 bond pads, 147 obstructions
   * - Liberty at slow, typical, fast
     - the timer
     - every signal pin in each model; median clock-to-output 9.74, 5.98
       and 4.05 ns
   * - netlists without and with supplies
     - the timer
     - 116,200 instances each; 72 ports, and 76 with supplies
   * - SPEF and SDC, slow corner
     - the timer
     - setup +0.7772 ns against sign-off's +0.7772 ns
   * - SPEF and SDC, fast corner
     - the timer
     - hold +0.0874 ns against sign-off's +0.0874 ns

The tolerance is 5 ps. The comparison failed as it should on a SPEF in which
the worst setup net's capacitance was multiplied by 20 (setup read 295 ps
off), and on a missing sign-off report. ``make pinout-check`` failed on a
pinout with one coordinate changed, and the GDS readback failed on the merged
GDS without its seal ring.

What is not in the views
------------------------

- The SPEF views are extracted as sign-off extracts, which leaves the metal
  fill out (run 8). The router's extraction with fill reads setup 21 ps worse
  and shift-mode hold 13 ps better, outside the readback's tolerance, so it
  is not used for the views.
- The Liberty models leave out exceptions given with ``-to``: the one-period
  bound and the cut hold on host_irq, bist_done and bist_fail.
- The Liberty check covers pins and corner order. The models' arcs are not
  compared with the netlist's timing.
