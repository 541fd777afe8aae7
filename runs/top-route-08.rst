top-route-08: a second detailed-routing pass on the cut route, which repaired nothing
=====================================================================================

The route of top-route-07 stopped after two of its 64 iterations with 7,581 violations, and its database was
saved. The full route from the global routes would take its first two iterations again (1 hour 27 minutes on
fourteen threads) before any new one. This run tried a second call of the router on the saved wires, as a
second saved pass of the flow (commit bb08896):

.. code-block:: text

   detailed_route -output_drc .../route_drc.rpt -droute_end_iter 61 -verbose 1
   (flow/top/detail_route.tcl, STAGE_INPUT=build/top/6_2_route.odb, fourteen threads)

The router read the wires and redid track assignment, and its first iteration took 24 minutes:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 954 violations.
   ...
       Completing 100% with 7086 violations.
   [INFO DRT-0199]   Number of violations = 7086.
   Short                0    309     24   1900     11     90     12     74     11    536     31     58
   Total wire length = 1383609 um.
   Total number of vias = 774826.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 7086 violations.
   ...
       Completing 100% with 7086 violations.
   [INFO DRT-0199]   Number of violations = 7086.

The 7,086 are the first pass's 7,581 less its 495 recheck entries, in the same places; the wire length and the
via count are the first pass's to the unit. The second iteration, which on a route from the global routes works
on every tile with a violation, kept every count at 7,086 from 10% to 100%. So this router keeps a database's
wires and repairs none of its violations on a second call. The run was stopped during the third iteration, and
the flow went back to one pass of 64 iterations (commit 5c7496c): a route that stops has to
start again from the global routes.

Where the violations are
------------------------

Cell area over row area in the spine, in 20 um columns, beside the violations of route_drc.rpt in each column
(a script on ``build/top/6_2_route.odb``, not part of the flow):

.. code-block:: text

   x   0- 100 um   util  4.3 to  6.1%   viol    2 to  15
   x 100- 120      util 19.6%           viol  120
   x 120- 200      util 49.3 to 51.9%   viol  199 to 758   (M3: 113 to 271)
   x 200- 320      util  8.4 to 15.5%   viol    7 to  60
   x 320- 360      util 39.6 to 43.0%   viol  200 to 346
   x 400- 600      util 40.8 to 66.2%   viol   83 to 433   (x 420-440: 66.2%, 317)
   x 600- 680      util  1.0 to 12.6%   viol    0 to  19

The spine's violations follow its local density: the placer packs the spine's logic into two clumps at about
50% (66% at the densest column) beside long stretches under 15%, at the flow's placement density of 0.62. The
slice routed clean at 57.5% with no bus along its rows; in the spine the buses along the L take the horizontal
tracks that pin access would use. A lower placement density or a spine-only density limit would spread the
clumps over the empty stretches; that is for the next placement of the top and was not tried here.
