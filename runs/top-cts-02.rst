top-cts-02: the top's clock tree, balanced by gate and by leaf
===============================================================

Run top-route-01 left the top's tree with its ungated flops spread over 293 ps at SS, and hold repair ran out of
buffers. This run rebuilt the tree on the placed top of top-place-11 (``make top-cts``), with the slices' routed
views of views-02 aside in ``build/views_route06``. Every figure rests on those views and on placement
estimates with the clock wires on M5, so all are estimates.

Tree builder settings
---------------------

Each setting was tried once on the same placed database, with the slices taken off the clock, and timed at SS.
The table gives the arrival at the flops' clock pins.

.. list-table::
   :header-rows: 1

   * - Builder settings
     - Ungated flops
     - Flops behind a gate
   * - Gates without insertion delay, clusters of 20 in 25 um, buffers kept off the slices
     - 532 to 788 ps
     - 673 to 1,102 ps
   * - The same with trunk buffers 80 um apart and clusters of 30 in 50 um
     - 502 to 723 ps
     - 642 to 1,038 ps
   * - Gates with insertion delay, clusters of 20 in 25 um
     - 767 to 1,025 ps
     - 781 to 983 ps
   * - Gates with insertion delay, clusters of 30 in 50 um, trunk buffers 80 um apart
     - 740 to 960 ps
     - 747 to 924 ps

The last row has the narrowest spread over all flops, and ``flow/top/clock_tree.tcl`` now builds the tree so.
Level balancing and two levels of clustering changed nothing. Its ungated flops still spread over 280 ps, with
97 flops in the s5/s6 channel at about 995 ps and the spine's flops at about 740 ps:

.. code-block:: text

   REGION 100_0   n=612  mean=742 min=726 max=764
   REGION 600_0   n=1812 mean=844 min=739 max=924
   REGION 100_200 n=85   mean=991 min=966 max=998

Balancing by leaf
-----------------

The stage already hung each slice, and each late gated group's gate, on an earlier net of the tree and padded
early ones. It now treats every leaf buffer of the ungated flops as a group of its own in the same way:

.. code-block:: text

   clock_tree: 129 groups from 659.7 to 969.1 ps, registers at 757.7 ps on average
   clock_tree: 8 slices and 60 gates hung on the tree
   clock_tree: pad round 2, 149 pad buffers

After the last legalization the group means lie between 749 and 885 ps and every register between 668 and
885 ps at SS, against 660 to 997 ps before. The slices' clock pins arrive between 496 and 590 ps, so with the
slice's own latency from its view (253.6 ps, the middle of its clock tree paths) their registers lie at 750 to
843 ps.

Repair
------

Balance at SS does not hold at FF. Pad buffers scale with the corner and long clock wires do not, so at FF a
placement estimate of the tree still gave 4,433 hold misses, 2,319 of them on scan inputs, and 762 below
-50 ps. Repair (``flow/top/repair_timing.tcl``) then ran setup at SS on 20% of the failing endpoints and hold at
SS and FF:

.. code-block:: text

   worst slack max -353.93
   worst slack min -174.97
   [INFO RSZ-0099] Repairing 879 out of 4398 (20.00%) violating endpoints...
   [INFO RSZ-0032] Inserted 12278 hold buffers.
   worst slack max -185.25
   worst slack min 5.62

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-01
     - top-cts-02
   * - Setup slack before and after repair
     - -384.7 and -204.1 ps
     - -353.9 and -185.3 ps
   * - Hold slack before and after repair
     - -189.4 and -104.6 ps
     - -175.0 and +5.6 ps
   * - Hold buffers
     - 12,396, stopped at the limit
     - 12,278
   * - Cells after repair
     -
     - 65,823, 8.3% SLVT

Hold repair now may add buffers up to 30% of the cells and the stage goes on if it stops at that limit. The
12,278 hold buffers are the cost of the skew at FF, and most of them sit on scan paths between groups of the
tree. A tree with the same structure on every branch, and lock-up latches where a chain crosses between
groups, would need far fewer.

What was not run
----------------

Global routing stopped in pin access (DRT-0073 on ``bist_fail`` of the four slices at x = 0, as in
top-route-01). The tree was not timed at TT, and not on routed wires.
