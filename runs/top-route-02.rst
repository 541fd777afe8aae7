top-route-02: global routing of the top
=======================================

``make top-final`` took the top of top-cts-02 (65,823 cells, hold met on placement estimates, setup -185 ps) to
global routing, with the slice's abstract whose pins are cleared by the wide-metal spacing. Pin access now finds
every slice pin:

.. code-block:: text

   #macroNoAp             = 0
   [INFO DRT-0166] Complete pin access.

Global routing did not converge. After each round of ten iterations against overflow it took the double-spaced
rule off one more clock net and began again, and after 70 minutes it was in its fourth round. The stage now
takes the tree's non-default rules off first (71 nets), stops after six iterations, and leaves repair on its
estimate out while the top overflows. The second attempt then ended in 17 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1112988        489761           44.00%            10 /  1 / 26843
   M3             1346214        522653           38.82%             1 / 12 / 24817
   M4             1098957        503661           45.83%             9 /  3 / 22291
   M5             1004793        281466           28.01%             1 / 11 / 23852
   M6              746792        322781           43.22%             9 /  2 / 47630
   M7             1082267        613906           56.72%             2 / 13 / 401337
   Total          6392011       2734228           42.78%            32 / 42 / 546770
   worst slack max -367.96
   worst slack min -147.16

Diagnosis
---------

The congestion report lists 45,185 units of overflow in its tiles, 41,783 of them in tiles with no capacity on
the layer, that is routes forced across blocked ground. 29,481 lie over the left column, above the spine, and
the fill data (``slice_fill_data``, ``fill_data``) is in two thirds of the entries. Over a slice the top may use
M7 alone, which runs vertically, so everything that reaches s5, s6 and s7 from the hub crosses s0 on M7. At a
64 nm pitch a 118 um column has about 1,850 M7 tracks, less the power straps and the router's 25% reserve, so
about 1,200. The short leg needs two 512-bit fill words (the hub register's word for s5 and the leg register's
for s6 and s7) and the command, weight, control and result wires of three slices, well over 1,500.

The fix lies in the floorplan and the fill path, not in the router's settings: one fill word up the short leg
(the leg register placed in the s5/s6 channel, so that s5 also takes it a cycle later), or the short-leg slices'
pins facing the channel that the bus reaches first. Both change the plan's floorplan or pipeline and need the
review that the specification asks for.

.. image:: top-route-02.png
   :width: 480

The picture shows the top after global routing, on M1 to M7: the slices' own wiring, the top's cell rails and M7 straps
in the spine, the channels and the normalizer region, with no signal wires of the top yet.

What was not run
----------------

Detailed routing started on this database with four iterations. After 13 minutes its first iteration was at
10% with 65,977 violations, so it was stopped. No GDS, final database or sign-off run of the
top comes from this run. Setup on the global routes reads -368 ps and hold -147 ps with both corners loaded,
since repair was left out; both rest on the slice's views and are estimates.
