top-route-24: the top with the gaps between the long leg's slices closed in the global route (partial)
=====================================================================================================

A clean clone, first of commit 26497db with an empty build folder (the slice of signoff-08 and the top through its
tree and first global route), then moved to commit de3ddf4 before its detailed route, so that the global route ran
again with M2 to M6 closed in the four gaps between the long leg's slices (flow/top/route_resources.tcl). Four
threads for the stages, eleven for the routes, beside other runs.

This record holds the stages that had ended when it was written; the balance, hold and ECO stages were running.

.. code-block:: text

   global route          432 s, overflow 1 (M3, vertical), as on top-route-22; 1,564,593 um of routes
   repair on its routes   320 s
   detailed route       4,702 s: 32,573, 7,089, 4,776, 981, 566, 394, 259, 192, 128, 74, 42, ... 5, 4, 3, then 1
                        from the 43rd iteration to the end; 1 violation left (an M3 spacing marker between VSS
                        and a signal at (650.8, 19.1) um, in the normalizer region); no antenna violation
   (top-route-22:        32,605, 6,520, 4,858, 919, ... 1 violation after 56 iterations)

The fill bits on the detailed routes, against top-route-22's final database:

.. code-block:: text

                      top-route-22 (final)              top-route-24 (detailed route)
   fill_data[480]     M3 130.5 um in the s1/s2 gap      M7 130.5 um
   fill_data[482]     M3 130.9 um in the s1/s2 gap      M7 128.4 um
   fill_data[500]     not read                          M5 126.2 um
   fill_data[510]     M3 124 um, then M5 (top-route-23) M5 125.4 um
   fill_data[138]     M7 128.9 um                       M7 128.4 um

The stages after it, as far as they had come:

.. code-block:: text

   extracted balance     slices' registers at 776.8 ps, top registers 710.9 to 808.1 ps, 2,142 of 8,069 more
                         than 30 ps from the slices' mean; target 746.5 ps, 31 sinks hung again, 43 nets routed
                         again (top-route-22: 2,352 of 8,069, 33 sinks)
   hold stage            1,594 endpoints below the margin, 1,591 chain cells in three rounds, 14 left short by
                         setup; 1,970 cells added or resized, 13,094 nets to route again; one DRT-1231 and a
                         rerun; its incremental route at 2,633, 1,456, 712 violations after three iterations

Bits 500 and 510, whose pins lie 3.6 and 0.8 um from s1's right edge, went down on M5 at that edge, not on M7.
Their slew has not been measured on this database yet.
