top-route-11: the fill pins spread over s1, and M6 over the slices left to them
===============================================================================

Global routing of top-route-06 overflowed by 1,348 units, 1,063 of them over s1 at the fill pins, and the
full detailed route of top-route-10 kept about 1,000 M6 and V6 violations there. Two causes were read from those
runs:

* The 521 fill pins took every second M7 track over the left half of s1. Where a drop met a strap it ran out of
  tracks and turned along the top of s1.
* The slice abstract clears each of the slice's M6 supply straps by 0.32 um on both sides, and the global router
  counted those slots as horizontal tracks over every slice. The fill bits turned in them, and the detailed
  router then met the straps there.

Two ways out were weighed, as the specification's floorplan allows: pins spread over free M7 tracks with any
jogs in a strip along the notch edge, or the hub and spine moved to the notch side of the long leg. A slice is
about 118 um wide (123.6 um from signoff-05 on), which holds 1,836 M7 tracks clear of the top's straps (1,916 on
the larger slice), and the fill port has 521 pins, so straight drops need one track in three and leave room for
the rest. Moving the hub would change the architecture and the channels, and gains nothing that the tracks do
not already give. So the pins are spread (``flow/top/pins.py``), and M6 over each slice gets no global-routing
capacity (``flow/top/route_resources.tcl``, sourced by both routing stages). The run also carries the input
buffer on ``test_mode`` (``flow/top/global_place.tcl``).

The run is ``make top-route-global`` with TOP_BUILD and TOP_SLICE_VIEWS moved to a cache folder, on the routed
slice's views of signoff-04 (the 118.5 um slice), at commit 591866b's flow with the tree stage's refactor.

.. code-block:: text

   pins: 521 on the top edge at 150.930 um, M7, from 130.192 to 247.504 um on 521 of 1836 free tracks, at least
     0.192 um apart
   global_place: buffered 1 inputs that buffer_ports left out: test_mode

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1130029        417849           36.98%             3 /  0 / 17
   M3             1365211        375272           27.49%             1 /  4 / 21
   M4             1100801        412952           37.51%             3 /  0 / 217
   M5             1019771        176195           17.28%             1 /  3 / 15
   M6              728554        235644           32.34%             2 /  0 / 107
   M7             3237911        780153           24.09%             0 /  2 /  6
   Total          8582277       2398065           27.94%            10 /  9 / 383

.. list-table::
   :header-rows: 1

   * - Overflow by region
     - top-route-06
     - top-route-11
   * - Over s1
     - 1,063 horizontal
     - 225 horizontal
   * - Spine
     - 134 horizontal
     - 20 horizontal, 1 vertical
   * - Over s0
     -
     - 56 horizontal, 26 vertical
   * - Total
     - 1,348
     - 383

The 225 units left over s1 are all fill bits within 20 um of the row's two ends (x 130 to 140 and 230 to 248 um),
and none in between. Their guides show where they go: fill_data[478] leaves its pin on M7, runs 6 um along the
top of s1 on M4 and M6, and drops on M3 from y 146 to 31 um at x 247.4 um, the last 0.7 um of s1. The abstract's
covers stop at the slice's core, 1.08 um inside its edge, so the router found free M3 and M4 in that margin and
took it, turning over s1 to reach it. From top-route-13 on, M2 to M5 over each slice get no capacity either,
except in a band of 1.2 um along the slice's pin edge.

The global route took 21 minutes. Its flow-mode slack on the routes, -389.6 ps setup and -90.7 ps hold, is
led by scan_en, which the flow mode leaves free. This run was not routed in detail.
