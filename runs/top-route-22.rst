top-route-22: the top rebuilt on slice views with an input slew limit
======================================================================

The whole top from synthesis, with the flow of commit 9fc012e: the slice's timing views characterize each data
input at 100 ps for setup (an ideal edge for hold) and give it 100 ps as its max_transition (commit 82f2ac6), and
one ECO round follows the hold stage (commit 9577804). Everything else is top-route-21's flow. Built in a scratch
checkout and build folder, with the slice of signoff-06 (its views written again by the new script), four threads
for the stages and eleven for the routes, beside top-route-21's stages.

.. image:: top-route-22.png
   :width: 480

Slice views
-----------

.. code-block:: text

   views: 619 input pins and buses limited to 100 ps          (each corner, 26 s a corner)
   setup arcs against the earlier views: +11.8 to +29.1 ps at SS (median 29.0), +6.6 to +16.8 ps at FF
   hold arcs: unchanged

Placement and global route, against top-route-20's third placement (the same flow on the earlier views)
--------------------------------------------------------------------------------------------------------

.. code-block:: text

                                            third placement    top-route-22
   placement repair_design buffers          3,345 in 1,868 nets  1,322 in 768 nets (last round)
   slice input pins over 100 ps (estimates)  -                  2 of 4,888 (worst 164 ps, s3's wgt_valid)
   global route overflow before repair       8                  1
   setup after the global route's repair     +7.3 ps (TNS 0)    -15.3 ps (TNS -48.2 ps)

On the earlier views the third placement's balance database had 2,082 of 4,888 slice input pins over 320 ps once
extracted (top-route-21); its setup figures were read against views that took no slew.

Routes and repair
-----------------

.. code-block:: text

   detailed route: 32,605, 6,520, 4,858, 919, 442, 289, 198, ... 15, 13, 11, 11, 13, 3, 3, 3, then 1 to the end
     (56 iterations)
   extracted before the balance: setup -76.1 ps, hold -39.2 ps (SS)
   balance: slices' registers at 772.9 ps, top registers 707.9 to 804.8 ps, 2,352 of 8,069 more than 30 ps
     from the slices' mean; target 743.2 ps, 33 sinks hung again; 1 violation left
   hold stage: setup -51.9 to -4.5 ps and hold -47.0 to -28.0 ps on its estimate (1,603 endpoints served by
     1,708 chain cells, 13 left short by setup); 14,379 nets routed again; 0 violations after 14 iterations
   ECO: before: setup -149.0 ps (SS), -32.5 ps (TT), +49.2 ps (FF); hold -18.0, -28.4, -31.4 ps
        after repair: setup -36.1 ps (SS); hold +10.5, +10.7, +10.0 ps
        90 cells added or resized, 1,100 nets routed again, 0 violations
   final: 61,949 cells; SLVT 5,029 (8.1%)
     SS: setup -36.5 ps (6 endpoints), hold +10.6 ps;  FF: setup +134.3 ps, hold +3.7 ps
     slew over 320 ps at SS: 87 pins (278 on top-route-21)

The six setup misses are request inputs into the dispatch buffer: the input's reference (the mean clock arrival)
is at 800.9 ps at SS, and the buffer's registers are clocked at 699.4 ps, 101.5 ps earlier, which the path pays
in full. Its sign-off run is top-signoff-05.
