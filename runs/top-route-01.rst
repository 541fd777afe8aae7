top-route-01: first clock tree and repair of the top
====================================================

``flow/top_route.mk`` takes the top from placement to GDS and hand-off views: the clock tree (``5_1_tree``,
``flow/top/clock_tree.tcl``), timing repair (``5_cts``), global routing (``6_1_grt``), detailed routing
(``6_2_route``), hold repair on the extracted routed wires (``6_3_hold``), fill and the final database, the GDS
with the slice's GDS merged, a picture, and the views. This run started from the placed top of top-place-09,
whose setup at SS was -351.4 ps before any tree, with the routed slice's views of views-02 copied aside. It
stopped in timing repair, so no routing, GDS or views of the top come from it. Every figure rests on the slice's
views and the typical-only memory views inside them, and is an estimate.

Tree
----

The slices' clock pins are taken off ``clk`` before the tree is built. With the clock gates' insertion delay,
the builder clocked the gated groups between 296 and 677 ps at SS and the ungated flops between 414 and 491 ps
(a first trial, timed with ideal clock wires, so both read low). ``-no_insertion_delay`` puts the 19 gates, and
3 clones of them that the builder adds, on one tree with the ungated flops. Each gated group then came after
the ungated flops, by up to 490 ps.

Timing the tree needs the clocks propagated before ``estimate_parasitics``. In the other order the clock nets
get no wires, and the tree read 358 ps at SS where it is 741 ps:

.. code-block:: text

   fresh mean 358.2469431410788
   after insert mean 743.4357450816188 icg 616.841553

The stage then hangs each slice, and the gate of each late group, on a net of the tree whose arrival, with a
branch buffer, a buffer beside the pin, and repeaters every 100 um, reaches its target. The target of a slice
is the ungated flops' mean less the slice's latency from its view (191.5 to 315.7 ps, taken as 253.6 ps).
Late pins are hung again on earlier nets, the tree's root is padded when a slice on the port is still late, and
early pins are padded with BUFx4.

.. code-block:: text

   clock_tree: 22 gated groups from 592.0 to 1087.6 ps, ungated flops at 594.4 ps
   clock_tree: round 1, latest hung pin 39.5 ps late, 13 hung again
   clock_tree: round 3, latest hung pin 74.6 ps late, 1 hung again
   clock_tree: the latest slice was 32.8 ps late, so the tree's root is padded to 651.5 ps
   clock_tree: moved 56 cells from blocked ground, 33.9 um on average

.. list-table:: Clock arrival at SS after the tree, placement estimates with clock wires on M5
   :header-rows: 1

   * - Pins
     - Arrival
   * - 3,070 ungated flops
     - 531.4 to 824.1 ps, mean 657.5 ps
   * - 22 gated groups, group means
     - 653.2 to 790.7 ps
   * - eight slice clock pins, plus 253.6 ps of slice latency
     - 662.6 to 714.1 ps
   * - all top registers (the constraints' mean)
     - 673.4 ps

Of the group means, only ``u_control_spine.g_leg[0]`` (790.7 ps) lies more than 5% of the period from the
mean, and the slices lie within it, but the ungated flops themselves spread over 293 ps. The final legalization moved the pad buffers 34 um on average and undid part of the padding.

Repair
------

.. code-block:: text

   worst slack max -384.69
   worst slack min -189.43
   [INFO RSZ-0046] Found 5509 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12396 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Setup repair at SS and FF together (10% of the failing endpoints, ``TOP_REPAIR_TNS=10``) left -204.1 ps on
1,579 endpoints. Hold repair stopped at -104.6 ps after 12,396 buffers, worst at ``slice_control[181]_reg/SI``.
Hold before repair was -189.4 ps, against the 293 ps over which the ungated flops spread, and the worst
endpoint left is a scan input. A tree with less spread among the ungated flops comes before any further repair.

Global routing
--------------

A trial of ``flow/top/global_route.tcl`` on the tree's database, with repair held off, stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for g_slice\[0\].u_slice/bist_fail (tfu_slice).
   [ERROR DRT-0073] No access point for g_slice\[5\].u_slice/bist_fail (tfu_slice).
   [ERROR DRT-0073] No access point for g_slice\[6\].u_slice/bist_fail (tfu_slice).
   [ERROR DRT-0073] No access point for g_slice\[7\].u_slice/bist_fail (tfu_slice).

``bist_fail`` is the slice's last M5 pin, 4.3 um from its right edge. Only the four slices at the die's left
edge fail, and s1 to s4, at the same orientation and track phase as s0 and s6, pass. The cause was not found.

Later stages
------------

Fill, the stream and the picture ran on the tree's database without routing: the slice's GDS merged into its
eight copies with its vias renamed. The abstract, the netlist, the constraints and the SS timing view were
written from it with estimated wires in place of the SPEF, which an unrouted database does not have.

What was not run
----------------

Detailed routing, hold repair on routed wires, the final timing reports, the FF and TT views and sign-off were
not run, since repair stopped. Clock pin slew at TT and the clock arrival at FF were not measured.
