Filled layout and sign-off of the layout
========================================

The routed design of ``04_first_route.rst`` was finished with metal fill in
the database, merged with the kit's cells, sealed and given Activ and GatPoly
fill, and then signed off. Three faults came up on the way, each found by a
sign-off check on the layout.

Density
-------

The density rules count the whole die (2,666 um square), not the core. With
metal fill in the core alone and no front-end fill, a trial run of the kit's
density deck failed AFil.g (Activ 26.3%), GFil.g (GatPoly 9.1%), M1.j and M2.j
(Metal1 28.7%, Metal2 21.3%) and the 800 um window rules AFil.g2 and
M1Fil.h to M4Fil.h near the die's corners. Three things were changed:

* The finishing stage fills the band between the core and the pad ring as
  well as the core, both in the database, so extraction sees the fill. The
  band is found from the pad cells' inner edges.
* The fill rules (``flow/fill.json``) keep the kit's shapes and spacing to
  other metal, stand the Metal2 and Metal4 shapes upright along their tracks
  and allow 0.6 um between shapes, so that Metal2 fits between the upright
  signal wires of the core.
* ``scripts/fill_gds.py`` adds tiles of 3.4 um Activ squares and 4.2 x 2.0 um
  GatPoly bars (5.0 x 7.0 um pitch) inside the seal ring, outside every cell
  outline but the bond pads and the ring's spacers, and outside the
  process-monitor keep-out.

The project's own measurement of the merged GDS before the port change below
(drawn and fill shapes, whole die and every 800 um window at a 400 um step):

.. list-table::
   :header-rows: 1

   * - layer
     - before
     - after
     - rule
   * - Activ
     - 26.3%
     - 37.9%, windows in range
     - 35 to 55%, windows 25 to 65%
   * - GatPoly
     - 9.1%
     - 17.5%
     - at least 15%
   * - Metal1
     - 28.7%
     - 42.5%, windows in range
     - 35 to 60%, windows 25 to 75%
   * - Metal2
     - 21.3%
     - 37.8%, windows in range
     - 35 to 60%, windows 25 to 75%
   * - Metal3 to Metal5
     - 37.5 to 38.9%
     - 53.1 to 57.3%
     - 35 to 60%
   * - TopMetal1, TopMetal2
     - 41.7%, 38.6%
     - 49.6%, 44.8%
     - 25 to 70%

Metal5 is the nearest to its ceiling.

Port delays at the pins
-----------------------

The sdc check failed in every mode: the input and output delays had been set
against the mean clock arrival at the registers, which stands 1.0 to 2.0 ns
after the clock's edge at its pin once the tree is built. Sign-off holds
padded ports to their pins, as do the budgets of the specification. The
constraints now give every port delay against the clock itself.

With that, the routing stage again stopped on one track of overflow, in the
gcell west of the process-monitor keep-out at the core's top edge. A spare
group and head output registers (data_late[7], data_early[7]) had packed
against the keep-out, where the wires to the north pads above it pass. A hard placement
blockage 20 um wide along the keep-out's west and south sides cleared it.

Forwarded clock at the pins
---------------------------

The next sign-off run failed output hold on 29 of the 30 head bus pins by up
to 2.53 ns at the slow corner (1.17 ns at the fast one): head_clk reaches its
pin through the divider and its pad at 8.13 ns, the data words at 5.49 ns.
The flow had not seen it, because the stages after the tree read the
constraints afresh and timed with ideal clocks. The flow now propagates every
clock once the tree is built, and hold repair after the tree delays the head
words (eight delay cells on head_data[0], for example). Output hold on the
head bus is now +1.94 ns at the slow corner.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global-route overflow
     - 0 (track usage 8.18%)
   * - detailed-route violations
     - 0
   * - antenna (router and sign-off)
     - 0
   * - clock tree
     - insertion 1.96 to 2.03 ns, skew 73 ps, 3,882 sinks
   * - cells, without fill and decap
     - 33,545 (523,389 um2), 55% of the core with the macros
   * - spare cells
     - 690 in 69 groups, 2.18% of the instances, every flop within 118 um
   * - scan chains (simulation of the final netlist)
     - three chains of 1,264 flops shift their flush and pattern

Setup and hold from sign-off's extraction (``--only slack``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow (ns)
     - hold slow (ns)
     - setup fast (ns)
     - hold fast (ns)
   * - func
     - +0.777
     - +0.266
     - +4.231
     - +0.055
   * - bist
     - +0.777
     - +0.266
     - +4.231
     - +0.055
   * - shift
     - +30.581
     - +0.266
     - +34.795
     - +0.055

The worst setup path is the read of head 2's template macro into its
register, and the worst hold path is a table write into correction bank 0.
