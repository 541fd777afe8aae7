top-route-21: the third placement to a final database, with the first ECO round
================================================================================

The third placement of top-route-20 (main's flow at commit 607e435: the core domain's reset synchronizers held on
the spine, the AHB output registers left to the placer), continued from its extracted balance with the flow of
commit 9577804. Its placement, tree, global and detailed routes and balance are recorded in top-route-20; this
record takes it from the hold stage to the final database. Eleven routing threads, as the flow pins them.

.. image:: top-route-21.png
   :width: 480

Hold stage
----------

The stage's repair, as in top-route-20: setup -36.6 to -4.7 ps and hold -69.8 to -13.7 ps on its estimates, 2,328
cells added or resized, 15,717 nets routed again. Its incremental route, violations after each iteration:

.. code-block:: text

   36,760  2,400  1,195  302  187  164  161  154  151  150  145  145  145  144  107  106  103  129  114  111
   104  100  15  9  8  14  8  6  6 ... 6 to 10 to the last iteration
   route_hold: 6 violations left; 4,271 s for the stage

   Short  VDD, net25262         M6  (12.98, 311.55)
   Short  obstruction, net24444 M6  (112.82, 266.18)
   Short  VSS, net24444         M6  (112.82, 223.23)
   Short  VDD, net22961         M6  (120.12, 548.67)
   Short  slice_fill_data[3236], VSS  M6  (21.62, 553.60)
   Short  VSS, net22244         M6  (101.30, 271.87)

All six are M6 signal wires against the top's M6 straps at the short leg's left side and over the spine. The
earlier route's two M4 markers at the notch edge (net24324) are gone.

ECO round (flow/top/eco.tcl, added in commit 9577804)
-----------------------------------------------------

On the hold stage's extracted wires, SS, TT and FF loaded:

.. code-block:: text

   eco: before: slow setup -119.9 ps, hold -17.7 ps
   eco: before: typical setup 9.0 ps, hold -9.0 ps
   eco: before: fast setup 92.0 ps, hold -12.1 ps
   eco: 6 markers in route_hold_drc.rpt name 5 signal nets
   setup repair by sizing: 147 cells resized (107 by Vt); hold repair: 73 buffers
   eco: after repair: slow setup 10.1 ps, hold 13.6 ps
   eco: after repair: typical setup 124.3 ps, hold 13.4 ps
   eco: after repair: fast setup 172.8 ps, hold 10.0 ps
   eco: 208 cells added or resized, 1735 cells on and beside them, 2752 nets to route again
   first session: DRT-1231 on g_slice[6].u_slice/fill_data[35] after 1,144 s; its net noted, status 3
   second session: violations 6,920, 363, 238, 37, 15, 15, 1, 1, 1, 1, 0
   eco: 0 violations left; 1,998 s

The -119.9 ps at SS comes from the hold stage's delay chains on the request and fill inputs: the route lengthened
the wires between their cells (one HB4xp67 took 263.8 ps), and the stage's estimate had seen them as ideal.

Final database
--------------

.. code-block:: text

   final: 56,611 cells; LVT 17,319, RVT 34,760, SLVT 4,532 (8.0%)
   SS: setup -11.5 ps (4 endpoints, TNS -27.6 ps), hold -22.4 ps (6 endpoints)
   FF: setup +192.2 ps, hold -16.1 ps (6 endpoints)
   slew over 320 ps at SS: 278 pins

The remaining setup misses are the fill inputs' delay chains (fill_data[98] into the fill buffer, three
HB4xp67 of about 120 ps each after a 27 fF port wire); the hold misses are fill inputs with no chain whose capture
clock, a gated leaf of the fill buffer, arrives 113 ps after the inputs' reference at SS (5% derates on about
760 ps of insertion). Its sign-off run is top-signoff-04.

What the hold stage's repair_design did not do
----------------------------------------------

The hold stage runs repair_design after reading the extracted wires, but repair_design times estimated wires
only: with SPEF it warned EST-0027, fell back to wire load models, and inserted 36 buffers in the first 19,000
nets. Sign-off found 278 pins over the slew limit. On these pins the global routes' estimate gives 1.0 to 1.9
times less slew (median 1.35, one net 30 times, read in a session of the ECO's database with
``estimate_parasitics -global_routing``). A repair of each net that breaks the
limit on the extracted wires alone (``rsz::repair_net_cmd``, repeaters at most 100 um apart) gave 566 cells on
273 nets in a trial session on this database; in a whole round it did not finish (below).

Slice input slews
-----------------

On the balance database of this placement, 2,082 of the 4,888 slice input pins see more than 320 ps at SS, up to
1.36 ns: 1,122 nets drive the same pin of two or three slices (a leg register of the fill spine serves every
slice at its tap: s2/s3/s4, s3/s4, s6/s7), and the worst run 270 um on the lower layers at the long leg's bottom
edge. The slice's timing view had no input slew and no limit, so neither the top's repair nor sign-off saw them,
and flat timing did (checks-04, -115.8 ps into s4). The fix is in the views (characterized at 100 ps, with 100 ps
as each data input's max_transition); it changes the top from synthesis and is being built apart.

A second ECO round, tried by hand
---------------------------------

Commit 8dc9efa added a second round to the flow that split each clock leaf over 55 ps at TT with a copy of its
buffer and repaired each net over the slew limit on the extracted wires alone (``rsz::repair_net_cmd``, repeaters
at most 100 um apart). Run by hand on this record's first-round database (its extracted wires, SS, TT and FF,
eight routing threads):

.. code-block:: text

   eco: before: slow setup -11.2 ps, hold -22.7 ps; typical -14.9 ps hold; fast -16.9 ps hold
   eco: 35 clock leaves split (55.3 to 134.4 ps at TT in this session)
   eco: 272 nets over the slew limit repaired one at a time
   eco: after repair: slow setup -17.8 ps, hold 10.9 ps; typical hold 13.0 ps; fast hold 10.0 ps
   eco: moved 2090 new or resized cells from blocked ground, 51.1 um on average
   eco: 4898 cells added or resized, 15799 cells on and beside them, 20551 nets to route again

The repair had put repeaters along wires that cross the slices, and the legalizer moved them to the nearest rows.
The incremental global route then printed nothing in 90 minutes and was stopped. The round was taken out of the
flow again; a repair of the extracted slews has to keep its repeaters off the slices.
