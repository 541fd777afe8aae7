top-route-26: the top with one reciprocal register for each normalizer channel (to the global route)
======================================================================================================

Commit 46002bb: top-route-25's spine flags, and the weight sum's reciprocal registered once for each of the four
normalizer channels (rtl/top/tfu_reciprocal.sv), since top-route-25's 40 worst endpoints on its global routes
started at the one register that fed all four channels' product rows. A clean clone with a build folder that
held only a copy of top-route-25's slice (signoff-09, whose stamps match this commit, so make built no slice
stage again), run by ``make top-route-global``. Four threads, beside top-route-25's detailed route for most of
it.

.. code-block:: text

                                   top-route-25 (732c9fd)          top-route-26 (46002bb)
   synthesis                       44,526 cells                    44,636 cells (88 reciprocal flops, 22 before)
   placement, SS estimate          -19.4 ps                        -140.2 ps (TNS -379.8 ps; goal -47 ps)
   tree repair                     +7.9 ps, hold -4.0 ps           +6.2 ps, hold +8.9 ps
                                   (148 hold buffers)              (1,056 hold buffers)
   global route overflow           3 (M3, M4, M5)                  6 (M2 3, M4 2, M6 1)
   global route wire               1,607,393 um                    1,537,498 um
   setup on the routes, before     -252.3 ps, TNS -40,640.9 ps     -101.1 ps, TNS -7,377.1 ps
   its repair                      (after the balance)
   balance on the routes           59 of 8,077 registers more      98 of 8,143 more than 30 ps from the
                                   than 30 ps from the slices'     slices' mean; clock slew at SS up to
                                   mean; slew up to 148.5 ps       121.6 ps, 34 pins over 60 ps
   repair on the routes            985 buffers on 860 slew         346 buffers on 324 slew misses, 48 more,
                                   misses, 167 more, 1,952         196 cells resized
                                   cells resized
   setup after it                  -40.7 ps, TNS -1,411.3 ps       +9.1 ps, TNS 0
   hold after it                   -49.5 ps                        -51.4 ps (left to the hold stage, as in
                                                                   every run)

After the repair no endpoint misses setup on the global routes' estimate (probe session at SS on
6_1_repair.odb): the worst 20 lie between +9.1 and +11.5 ps and spread over the normalizer, the fill legs, the
result buffer and the command words. The reciprocal copies' own inputs stand at +9.8 ps and better. s7's
``bist_start`` is at +267.9 ps and ``wgt_valid`` at +262.9 ps.

The placement's -140.2 ps is on its ideal-clock estimate before the tree; the tree stage's repair took it to
+6.2 ps. The stage times (build/top/logs/times.txt, seconds): synthesis 69, scan 16, floorplan 3, grid 187, pins
27, global placement 622, scan stitch 44, detailed placement 99, tree 215, its repair 480, global route 1,118,
balance 223, repair 345.

The congestion picture (top-route-26-congestion.png, flow/top/congestion_picture.py) shows the busiest layer's
share of tracks in each bin. The busiest bins lie on the spine strip along the long leg's outer edge, orange to red
over its middle, beside s2 to s4. Over the slices the top's wires run up the short leg over s0, s5, s6 and s7, and
over s1 to the fill pins; s2 to s4 carry none.

Its detailed route was then started on eleven threads, alone on the host:

.. code-block:: text

   first iteration     33,036 violations in 26.9 minutes (top-route-25: 63,853 in 42 minutes beside other
                       runs; top-route-24: 32,573)
   second iteration    5,979 violations in 28.2 minutes (top-route-25: 28,128; top-route-24: 7,089)

It was still running when this record was written; the later stages have not run on it yet.
