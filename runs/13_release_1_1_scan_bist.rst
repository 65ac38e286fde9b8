Release 1.1: scan and BIST on the ECO netlist
=============================================

With the BIST select gated by test_mode, the scan capture runs compare every
flop and output pin at the slow and fast corners, the 384 read registers
behind the macros included, and the netlist scan benches watch each macro's
A_BIST_EN through shift and capture. The reference is the zero-delay response
of release 1.0's stitched netlist with the ECO's connection edit applied to a
copy of its database (``build/eco/flow/6_stitch.odb``).

Each capture run compared 122,592 bits: 3,792 scan flops and 39 output pins
in each of 32 patterns, with no unknown value in either view.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``make scan-sim``
     - three chains of 1,264 flops; A_BIST_EN held at 0 on all ten macros
     - 25 s
   * - capture, zero delay
     - 0 mismatches
     - 34 s
   * - capture, slow SDF, no mask
     - 0 mismatches, no timing-check violation
     - 9 min 46 s
   * - capture, fast SDF, no mask
     - 0 mismatches, no timing-check violation
     - 13 min 40 s
   * - ``make scan-capture-fault``
     - planted NAND turned NOR: 18 differing bits; flipped reference bit:
       1; both found
     - 59 s
   * - ``make bist-sim``
     - zero delay, slow and fast: bist_done after 5,126, 5,127 and 5,126
       cycles, flags 0x000, no timing-check violation
     - 30 s
   * - ``make bist-sim-fault``
     - bist_fail 1, BIST_RESULT flags 0x008 (head 3 alone)
     - 2 s

Release 1.0 against the same reference
--------------------------------------

``make scan-capture-release-1.0`` runs release 1.0's final netlist with its
own slow-corner SDF and passes only if the shift bench fails by the A_BIST_EN
watch alone and the timed capture fails by differing bits alone, with no
timing-check violation. It did (11 min 14 s)::

   scan: A_BIST_EN of scan_chain_tb.u_dut.u_core.u_banks.u_bank0.u_macro changed to 1 at 253375.000 ns in shift

All ten macros changed at once, 31,850 changes in the shift run and 177,040
in the slow capture run.

.. list-table::
   :header-rows: 1

   * - release 1.0 netlist
     - mismatches
     - read registers behind the macros
     - BIST controller
   * - slow SDF
     - 5,416
     - 5,223
     - 193
   * - fast SDF (run by hand)
     - 5,416
     - 5,223
     - 193
   * - zero delay (run by hand)
     - 5,482
     - 5,289
     - 193

No output pin differed. The 193 bits of the BIST controller differ because
in release 1.1 it takes the gated select, which is 0 in test mode.

Open points
-----------

- The target checks release 1.0 at the slow corner only; the fast and
  zero-delay figures above come from runs by hand.
- The watch is bound to the two SRAM cells by name; a macro of another cell
  would fail the macro count but would not be watched.
- 2,981 of the 3,792 flops capture both values and a change, against 2,994
  in release 1.0, since the BIST controller now sees 0 in test mode.
- The simulator reports 72 SDF interconnect and port entries that it cannot
  resolve, alike for release 1.0 and 1.1; they were not traced.
