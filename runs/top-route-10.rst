top-route-10: the top's full detailed route from the global routes, its first five iterations
==============================================================================================

The top's detailed-routing stage with the flow's default of 64 iterations, on the global routes of top-route-06
(commit 94c0ed6's database, with the flow of commit 676cd75), fourteen threads, run by the stage's own command
with only its output and report paths moved out of build/top:

.. code-block:: text

   flow/top/detail_route.tcl, STAGE_INPUT=build/top/6_1_grt.odb, ROUTE_ITERATIONS=64, ROUTE_THREADS=14,
   STAGE_OUTPUT and STAGE_REPORTS under /var/cache/steppe-tfu/exp/full

It was started to read how the full route converges, and its database was not needed for this record. Its first
two iterations repeated top-route-07's counts exactly (30,852, then 7,581), as the router does at a fixed thread
count, in less time on a machine that ran nothing else. Each iteration:

.. code-block:: text

   iteration  violations  minutes
   0          30,852      23
   1           7,581      28
   2           6,708      15
   3           2,108      12
   4           1,728       8

   after iteration 4:
   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      5      0      3      0      2      0    143      0
   EOL                  2      0      5      0      2      0     24      0      1      0     20
   Metal Spacing        6      0     36      0     52      0     95      0    303      0     65
   Recheck              4      0      5      0      2      0      0      0      0      0      0
   Short               37      2    192      3     15      4     42      2    549      5     37
   eolKeepOut           9      0     11      0     15      0      4      0     16      0     10

The spine's violations, which led top-route-07 (1,900 M3 shorts, 912 M2 end-of-line keep-outs), are nearly gone
after iteration 3: 192 M3 shorts and 9 M2 keep-outs. What stays is M6 and V6: 549 M6 shorts, 303 M6 spacing
and 143 V6 cut spacing markers, about 1,000 of the 1,728, which is where global routing overflows as the fill
bus drops from its M7 pins over s1 (top-route-06). So cutting the route at two iterations, not the spine's
placement, made most of top-route-07's violations; the spine's clumps of cells (top-route-08) may still hold the
rest. The fill pins' drops over s1 need a fix in global routing or in the pins' floorplan before a route can be
clean.

The run was still going at iteration 5 when this record was written, and a stop ends it; its database and the
rest of its iterations are not recorded here.
