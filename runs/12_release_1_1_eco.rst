Release 1.1: the metal-only ECO of the BIST select
====================================================

Release 1.0's timed scan capture (run 10) found that the SRAMs' A_BIST_EN
follows a scan flop, the second stage of the BIST enable synchronizer, and so
changes in every shift cycle with no timing arc to the macros' clock. Release
1.1 gates that flop's output with test_mode. The change was made as a
metal-only ECO on release 1.0's final database, so that the base layers stay
as released.

Release 1.0 rebuilt
-------------------

``make gds`` rebuilt release 1.0 from the frozen sources (``rtl/``,
``constraints/``, ``flow/``) in 3 min 47 s at 8 threads, and ``make
base-rebuilt`` found its ``final.def`` and ``final.v`` equal byte for byte to
release 1.0's, whose checksums are committed in ``eco/release-1.0.sha256``.

The ECO stage
-------------

``eco/bist_select.tcl`` reads release 1.0's ``9_final.odb``. It follows each
of the ten SRAMs' A_BIST_EN back through the buffers and inverters of the
tree to the one flop that drives them all, takes the spare group nearest that
flop with an unused inverter and NOR2, and the nearest net of test_mode's tree
at its true polarity with room for a load::

   eco: flop u_core.u_reset.u_bist_sync.stage2$_DFF_PN0_ at 923.76 765.45 um, output u_core._1286_
   eco:   gated load rebuffer1825/A (sg13g2_buf_1)
   eco:   ungated load u_core.u_banks.load_read_data\[6\]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
   eco: spare spare_40_5_sg13g2_inv_2 at 885.12 754.11 um, 40.3 um from the flop
   eco: spare spare_40_3_sg13g2_nor2_1 at 878.88 757.89 um, 45.5 um from the flop
   eco: test_mode from net net7882 (2 loads)

The flop's output reached two loads: the root buffer of the tree that release
1.0 built to the ten macros, the BIST controller, the register file's busy
terms and the datapath reset request, and the scan input of the next flop in
its chain. The root buffer moved to the NOR2's output; the scan input stayed.
The spares' three inputs came off their tie nets, which keep 7 and 6 loads.

The new and changed nets before routing, from placement estimates, against
the fanout limit of 8 and the Liberty limits (test_mode is a constant in
every mode, so the timer gives its net no transition)::

   ECO: net u_core.u_reset.bist_synced_n       fanout  1  transition 0.045 ns  load 0.0053 pF
   ECO: net u_core.u_reset.bist_active         fanout  1  transition 0.186 ns  load 0.0132 pF
   ECO: net u_core._1286_                      fanout  2  transition 0.148 ns  load 0.0212 pF
   ECO: net net7882                            fanout  3  transition 0.000 ns  load 0.0108 pF

The stage removes the 903,874 metal fill shapes, routes the changed nets
incrementally (0 violations in the first pass, 0 antenna violations), checks
that every one of the 116,201 instances has its master, place, orientation
and status unchanged, and writes ``8_eco.odb``. It took 11 s. Release 1.0's
finishing stage then ran unchanged in the ECO's folder: it placed no filler,
drew the metal fill again and wrote the final views (2 min with the GDS
merge). The flow's timer read the same slack as on release 1.0's final
database in all six scenes (setup +0.770 ns, hold +0.098 ns).

Equivalence
-----------

``make eco-equiv`` proved release 1.1's final netlist equivalent to the
release 1.1 RTL with scan_en held at 0 and test_mode free (1 min 29 s).
Release 1.0's final netlist against the same RTL was not equivalent, and the
checker's diagnosis named the gate's place::

   diagnosis: suspect: rebuffer1825 (sg13g2_buf_1) net net1825, should be the golden's _115_; a change here can mend all
   Verdict: NOT-EQUIVALENT (exit 1)

Sign-off
--------

The whole sign-off of the ECO layout (``build/signoff/eco1``, 40 min) ended
in SIGNOFF OPEN with 30 checks passed and only the routing check's top-layer
item open, a 'tool:' row since release 1.0. The frozen check compared the
final DEF with release 1.0's and found no change of ports, clock tree,
placement, base layers, pins, pin order, outline or the TopMetal1 and
TopMetal2 layers: 0 cells added, removed, resized or moved, 7 nets rerouted.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 11)
     - release 1.1 ECO
   * - setup, slow (ns)
     - +0.777
     - +0.777
   * - hold, fast (ns)
     - +0.087
     - +0.087
   * - placed cells, cell area (um2)
     - 33,553, 523,505
     - 33,553, 523,505
   * - wire length (um)
     - 2,204,096
     - 2,204,551
   * - timed endpoints
     - 41,447
     - 41,436
   * - power (mW)
     - 36.07
     - 36.07
   * - DRC, LVS, antenna
     - 0, match, 0
     - 0, match, 0

Eleven endpoints fewer are timed. The likely cause is that the gated BIST
select is a constant in the shift mode, where test_mode is held high; the
endpoints were not traced. The synthesized netlist that sign-off's equivalence reads is
release 1.1's RTL synthesized anew (28,170 cells against 28,015); it is never
placed.

Base layers
-----------

``make base-compare`` compared release 1.1's merged GDS with release 1.0's,
each GDS layer and datatype on its own by an XOR over the flattened chip, and
the components, rows and die of the two final DEFs (74 s). Every layer that
is not a metal or via of the back end was equal, 24 in all, among them::

   Activ 1/0 and its fill 1/22     6,608,360 and 71,764 shapes    equal
   GatPoly 5/0 and its fill 5/22   5,289,278 and 71,764 shapes    equal
   Cont 6/0                        17,922,959 shapes              equal
   pSD, NWell, ThickGateOx, SalBlock, the seal ring, Passiv, texts equal

Metal2 to Metal5 and Via1 to Via4 gained a few shapes (Metal2 12, Metal3 22,
Metal4 15, Metal5 8, vias 18) and their fill lost a few (6, 25, 40 and 32).
The 116,201 components and 680 rows of the DEFs were equal. ``make
base-compare-fault`` saw the comparison fail on Activ alone for one 1 um
Activ box added to a copy of the GDS (XOR 1 polygon, 1.000 um2), and on the
location alone for one cell moved by a site in a copy of the DEF.

Routing layers are counted but not compared, since they may differ, so a
wire changed outside the ECO's nets would not show there; sign-off's frozen
check holds TopMetal1 and TopMetal2. Equal geometry with another shape count
passes by design, and texts are compared by string and place only.
