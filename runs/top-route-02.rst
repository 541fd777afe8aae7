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

The congestion report lists 45,185 units of overflow in its tiles, 41,783 of them in tiles with no capacity in
that direction, that is wires laid across ground that the slices block. By region:

.. code-block:: text

   over s6, vertical     7,325   over s7, vertical     7,230
   over s1, horizontal   7,216   over s5, vertical     6,287
   notch, horizontal     3,192   over s0, vertical     3,154

Over s6 the vertical overflow is spread evenly over the whole slice, and over s1 the horizontal overflow grows
towards its top edge, where the 521 fill pins sit on M7. Fill data (``fill_data``, ``slice_fill_data``) is in two
thirds of the report's entries.

The cause is not yet found, and the figures do not agree with each other. The global routes cross the middle
of s0 with 382 nets (321 of them on M7), the middle of s5 with 709 and the middle of s6 with 829, while a 118 um
column holds about 1,850 M7 tracks at a 64 nm pitch. Yet the router reports most of its overflow on M7, and its
M7 resource before derating, 1,597,505, is only about a sixth of the M7 track length over the die's box. Some
nets also stay on M3 and M5 across the slices (39 and 25 at the middle of s0, 47 and 44 at the middle of s6),
where the slices' obstructions leave no capacity, and the fill bus from the M7 pins over s1 has no horizontal
layer over the slices on its way to the hub. Over s6 the top's own supply wiring is 22 M7 straps of
0.544 um, a tenth of the slice's width, and 1,469 vias onto them, so the straps do not explain the missing M7
capacity. A check of the router's resources on the tree's database
points at the slices themselves: with the eight slices taken out of a copy, its M7 resource before derating
rises from 1,597,505 to 3,684,510, and M2's from 1,543,820 to 6,512,852.

.. code-block:: text

   M7         Vertical      3684510       2489590          32.43%   (slices taken out)
   M7         Vertical      1597505       1082267          32.25%   (slices in place)

The slices' abstract covers M1 to M6 and holds no M7, so the router takes M7 over most of each slice's area as
blocked, which would explain the tiles over the slices with no vertical capacity. Why it does so (its handling of
a macro's obstructions, or the vias that join the slices' M6 supply pins to the top's M7 straps) is the next
thing to find, before the layer assignment and the fill bus's way to the hub.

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
