top-route-09: the cut route through make to GDS and views
==========================================================

The route of top-route-07 (two of the 64 detailed-routing iterations, 7,581 violations) taken through make's
own chain to the final database, GDS and hand-off views, at commit d1a5872 with the RTL of 3f1b931fc159:

.. code-block:: text

   make top-route top-final top-views TOP_ROUTE_ITERATIONS=1 TOP_ROUTE_THREADS=14 TOP_ROUTE_HOLD_REPAIR=0

The two settings on the command line match the route that was already built, so make kept it. The third turns
off hold repair on the routed wires, for the reason below; the flow's defaults (64 iterations, repair on) were
not yet run to the end.

Hold repair on the routed wires, stopped
----------------------------------------

A first run of the hold stage with repair on (``flow/top/route_hold.tcl``, both corners, on the routed SPEF)
found far more misses than the tree's own repair had left on placement estimates (+7.4 ps, top-route-06):

.. code-block:: text

   [INFO RSZ-0046] Found 4619 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -146.085 | -157899.688 | u_result_fifo.entry[1412]_reg/D
         270 |       2 |      19 |            0 |    +0.1% | -123.990 | -115794.773 | u_result_fifo.entry[1408]_reg/D

It took ten minutes for those 270 iterations, with the worst miss stuck at -124.0 ps, so the whole repair would
have taken hours before its incremental route. It was stopped, and the stage gained a setting,
TOP_ROUTE_HOLD_REPAIR, that a cut run sets to 0 (commit d1a5872). The stage then wrote the routed database as
it was:

.. code-block:: text

   route_hold: hold repair is off in this run, worst -146.1 ps left to sign-off

Why hold is missed on the routed wires
--------------------------------------

The worst hold paths run from the fill port into the top's input buffer. The port's input delay refers to a
clock pin in the slice that the fill goes to, which the extracted tree reaches at 797.8 ps at SS; the buffer's
register is reached at 1,017.4 ps, so the data may change 220 ps before the register samples it. (This path is
from ``make flat-timing`` on the parasitics that the unfinished sign-off run of top-route-07 extracted from the
same wires: fill_data[1] to u_fill_dist.u_buffer.entry[516].)
On the capture side the register tree ``clk_regs`` spends 600 ps from its root buffer to the leaf, 76 to 93 ps
in each of its four trunk buffers, three of which drive 106 to 218 um, mostly of M4 and M5. Its leaves run on
M2 and M3 (for example clknet_leaf_44_clk_regs: 40.7 um of M2, 19.9 um of M3), whose resistance is 2.4 and 1.9
times M5's, while the tree's stages estimate every clock wire as M5 (``set_wire_rc -clock -layer M5``). The
pads that the tree stage put at the register tree's root (five BUFx12 on this path, 125 ps) were counted on
those estimates, so on extracted wires this register lands 220 ps after the slice register that the fill
port's delay refers to.
The setup report of the final database shows the same lateness the other way: source latency 1,024.0 ps at
slice_pop[1]_reg against 535.5 ps at the slice's clock pin.

A fix follows for the next tree: count the pads on parasitics of the wires' real layers (the leaves on M2 and
M3), or on global routes of the clock nets, and not on an M5 estimate. It was not tried here.

Final database, GDS and views
-----------------------------

.. code-block:: text

   final: every supply pin is connected                          (771,564 fillers)
   vt_share: build/top/final.odb: 59266 cells, LVT 17382, RVT 36612, SLVT 5272 (8.9%), 8 others (memories)
   stream: 8 copies of tfu_slice
   stream: wrote build/top/final.gds
   abstract: wrote build/top/views/steppe_tfu.lef from build/top/final.odb
   views: wrote the slow view to build/top/views/steppe_tfu_slow.lib

The flow's own timing report of the final database, in the flow's mode (scan_en free, which the sign-off modes
hold by case analysis), on the extracted wires:

.. code-block:: text

   SS  setup_wns_ps -333.2  setup_tns_ps -769877.9  setup_violators 6077
       hold_wns_ps  -110.2  hold_tns_ps   -65141.5  hold_violators  1815
   FF  setup_wns_ps  -78.9  setup_tns_ps   -4645.2  setup_violators  262
       hold_wns_ps  -146.1  hold_tns_ps  -160428.3  hold_violators  3757

The worst setup paths start at scan_en, which this mode leaves free; sign-off's modes judge the functional
paths on their own (top-signoff-02).

.. image:: top-route-09.png
   :width: 480

The picture is of the top's own wires; the slices are drawn from their abstract. M7 (brown) covers the short leg
and the left part of s1, as in top-route-07.
