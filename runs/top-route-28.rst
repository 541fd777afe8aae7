top-route-28: the top on the new output path, stopped in its detailed route
===========================================================================

The top flow of commit e84aa3e, continued from top-route-27's tree stage on the slice views of signoff-10, by make
top-route in that build folder: four threads for the stages and eleven for the detailed route, beside the slice's
runs of signoff-11.

.. code-block:: text

   global route            1,293 s, overflow 3 (M5 2, M6 1), 1,595,397 um of routes
   setup on its routes     -263.8 ps, TNS -24,970.6 ps; hold -57.5 ps
   clock balance             231 s; setup -260.1 ps, TNS -17,450.1 ps
   repair on its routes      504 s; 697 buffers on 649 slew misses, 58 on setup, 306 cells resized;
                           setup +10.4 ps, TNS 0; hold -48.4 ps (left to the routed stages)
   detailed route          41,607, 17,902, 14,807, 6,474, 4,862, 4,027, 3,389 violations after its first
                           seven iterations, 41 minutes for the first and 20 to 26 for each later one
                           (top-route-24: 32,573, 7,089, 4,776, 981)

The route does not converge at the pace of top-route-24. After the seventh iteration 3,197 of the report's 3,401
markers lie in one window of the spine, x = 295 to 350 um under s2, within 7 um of the slices' pin edge:
shorts, end-of-line and spacing markers on M2 to M4 between the spine's repeater nets, the fill bits bound for
s3 and s4, the slices' result and weight-sum buses, and the pin escapes of s2.

The global routes show the cause (runs/top-route-28-congestion.png, the share of each 5.7 um bin's tracks in use
on its busiest layer, from flow/top/congestion_map.py on the repaired database). The spine is the busiest strip
of the L along its whole length:

.. code-block:: text

   spine bins from x (um)   57   114   171   228   285   342   399   456   513   570
   busiest bin's share    0.90  1.14  1.08  0.95  1.22  1.20  1.00  1.07  1.02  0.76
   bins above 0.90           1    15     8     1    16    21    17    19     4     0

Under s2 the fill bus to s3 and s4 runs beside the result and weight-sum buses of s0, s1 and the short leg on
their way to the normalizer, which starts at x = 320 um. The global route counts three units of overflow in all,
but 102 of the spine's bins run above 90% of their tracks, and the detailed route cannot also reach the pins
there. top-route-26 showed the same strip as the busiest (orange to red beside s2 to s4), on the RTL before the
32-entry order queue.

Fix for the next run: the spine grows from 32 to 41 um (TOP_SPINE in flow/top.mk), about 28% more tracks. The L
grows to 684.126 x 597.510 um, a bounding box of 408,773 um2 against the limit of 430,000 um2. The run was left
going in its detailed route only while the next one reached its own.
