Metal fill in the extraction
============================

The finishing stage puts the metal fill into the database (903,888 shapes on
Metal1 to TopMetal2, written to the FILLS section of ``final.def``), so that
timing is signed with the fill in the extraction. This run checked whether the
two extractions that time the chip actually count it: sign-off's, which reads
``final.def``, and the router's, which the flow runs on its own database.

What was run
------------

``make fill-study`` takes a copy of the final layout into ``build/extract``
(the layout of run 5, rebuilt unchanged in run 7 before the SRAM hold
margin), and a second copy of ``final.def`` with the FILLS section removed.

* Sign-off's slack check (``--only slack``, with the extraction that it runs
  first) on each DEF, through a copy of ``signoff/pienza_stw.toml`` whose
  ``files.def`` points at that DEF. Each took about 4 minutes on two cores.
* ``flow/fill_timing.tcl`` on the final database, once as it is and once with
  every fill shape deleted before extraction, at the slow and at the fast
  corner (one corner a session), each with the three modes. Capacitance is
  scaled by 1.12 at slow and 0.88 at fast, as sign-off does.
* ``scripts/spef_net_caps.py`` on the four parasitics files, for a few long
  nets found by a pin on each.

Result
------

Sign-off's extraction leaves the fill out. Its DEF export holds all 903,888
fill shapes, yet the parasitics of the two layouts are equal byte for byte
after the date line, and both runs extracted the same segments::

   [INFO RCX-0040] Final 199208 rc segments
   [INFO RCX-0045] Extract 33716 nets, 232197 rsegs, 232197 caps, 313849 ccs

The router's extraction counts the fill. The pad nets of the head bus, which
run through the filled band between core and pad ring, gain the most.

.. list-table:: Total capacitance per net, nominal (fF)
   :header-rows: 1

   * - net
     - sign-off, fill
     - sign-off, no fill
     - router, fill
     - router, no fill
   * - head_data[10] to its pad
     - 66.13
     - 66.13
     - 84.84
     - 66.01
   * - head_data[11] to its pad
     - 51.05
     - 51.05
     - 63.53
     - 50.98
   * - strobe to heads 4, 6 and 7
     - 90.51
     - 90.51
     - 93.81
     - 88.89
   * - correction bank address bit 5
     - 50.41
     - 50.41
     - 53.49
     - 49.90
   * - correction bank address bit 6
     - 53.99
     - 53.99
     - 55.60
     - 53.48
   * - sum over the 33,265 nets in all four
     - 335,090
     - 335,090
     - 361,461
     - 344,037

Without fill the two extractions agree within 2% on these nets and within 3%
in total. The fill adds 5% to the router's total and up to 28% to a pad net.

.. list-table:: Worst slack (ns), func and bist modes
   :header-rows: 1

   * - figure
     - sign-off, fill
     - sign-off, no fill
     - router, fill
     - router, no fill
   * - setup, slow
     - +0.777
     - +0.777
     - +0.656
     - +0.708
   * - hold, slow
     - +0.266
     - +0.266
     - +0.269
     - +0.261
   * - setup, fast
     - +4.231
     - +4.231
     - +4.207
     - +4.236
   * - hold, fast
     - +0.055
     - +0.055
     - +0.061
     - +0.052

With fill the router's worst setup end is ``u_demodulator.position[31]``
(+0.656 ns), without it ``u_timebase.phase_code[0]`` (+0.708 ns), and
sign-off's is the read of head 2's template macro. The worst hold end at the fast corner is
``A_DIN[35]`` of correction bank 0 in every column, and the added load of the
fill slows the write data more than the clock there. In the shift mode the
worst setup end is the head_data[10] output in both timers: +25.023 ns at
sign-off, +24.749 ns in the router's timing with fill and +25.058 ns without.

``make fill-study`` was repeated on the current layout, after the SRAM hold
margin of run 7 (8 min 21 s). Sign-off again gave the same slack with fill and
without (setup +0.777 ns, hold +0.087 ns). The router's timing gave setup
+0.656 and +0.708 ns at slow, and hold +0.101 and +0.093 ns at fast, with fill
and without.

Stand-in check
--------------

Since sign-off cannot see the fill, ``make fill-timing`` signs timing with it.
It runs ``flow/fill_timing.tcl`` on ``9_final.odb`` at the slow and at the fast
corner, one session each, with all three modes, and fails on any negative
worst setup or hold slack, on a database without fill, or on a scene with no
path. It takes under a minute. On the current layout (after the SRAM hold margin of run 7, 903,874
fill shapes)::

   func_slow           0.656       0.323
   shift_slow         24.749       0.323
   bist_slow           0.656       0.323
   FILL TIMING PASS: setup and hold met in every mode at the slow corner
   func_fast           4.207       0.101
   shift_fast         32.107       0.101
   bist_fast           4.207       0.101
   FILL TIMING PASS: setup and hold met in every mode at the fast corner

With the clock period set to 7.4 ns in a copy of the functional constraints
(``FILL_TIMING_SDC``), the check failed as it should::

   func_slow          -0.277       0.323
   FILL TIMING FAIL: 1 negative worst slacks at the slow corner

Run on the routed database before fill (``8_eco.odb``), the script stopped
with "the database holds no metal fill" and exit 1.

Static IR drop is not affected, because the fill shapes float and carry no
current.

Not checked
-----------

* The fill's coupling only adds load here. Crosstalk delay is not analysed by
  either timer.
* Sign-off's typical corner was not repeated in the router's timing.
* Both extractions read the kit's same pattern rules. No field solver was run
  to say which treatment of the fill is closer.
