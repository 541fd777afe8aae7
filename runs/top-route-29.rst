top-route-29: the top with a 41 um spine on the slice of signoff-11
====================================================================

The top flow of commit 2ab983a on the slice views of signoff-11, from synthesis, by make top-route-global in a
build folder of its own (four threads) beside top-route-28's detailed route, then make top-route in the project's
build folder for the detailed route (eleven threads) and the stages after it. The one flow change is the spine:
41 um instead of 32 (TOP_SPINE), after top-route-28's detailed route stalled there.

The detailed route ran twice on the same repaired database, settings and thread count. The first run was
stopped by the end of a session; its violations after each iteration, read from its log 2 hours 20 minutes after
it started, are the first row below. The second, in the next session, ended clean after 30 iterations in 7,847 s
(2 hours 11 minutes), with no antenna violation. The two runs differ from the first iteration on, so the router
does not repeat exactly on eleven threads:

.. code-block:: text

   top-route-29   35,552, 10,412, 7,676, 2,013, 1,027, 755, 532, 395, 273, 69, 52, 51, 51, 14, 12, 12, 3, 6,
                  2, 1 (iterations 20 to 29), 0 after the 30th
   (stopped run)  28,820, 9,967, 7,362, 1,902, 1,002, 744, 524, 395, 273, 69, 52, 51, 51, 14, 12, 12, 3, 2, 2,
                  then 1 from the 20th iteration on
   top-route-28   41,607, 17,902, 14,807, 6,474, 4,862, 4,027, 3,389, 3,110, 2,697, 2,236 (stopped)
   top-route-24   32,573, 7,089, 4,776, 981, 566, 394, 259, 192, 128, 74, 42, ... then 1 from the 43rd iteration

.. code-block:: text

   synthesis             44,856 cells, 8,435 flops, 19 clock gates (as top-route-27)
   floorplan             die polygon 0 0  684.126 0  684.126 167.4  123.714 167.4  123.714 597.51  0 597.51;
                         slices of the long leg at y = 41.040 um; channels 5.886 um (long leg), 11.880 um
   pins                  fill pins on M7 at y = 167.400 um, x = 130.192 to 252.688 um, 521 of 1,638 free tracks
   bumps                 30 VDD and 30 VSS pads, as before (make top-sources)
   placement             setup +31.2 ps on the ideal-clock estimate, TNS 0 (top-route-27: -18.8 ps)
   tree and its repair   925 buffers on 583 nets, 10 hold buffers; setup +6.8 ps, hold -43.2 ps at SS
   global route          920 s, overflow 4 (M3 3, M5 1), 1,515,481 um (top-route-28: 1,293 s, 3, 1,595,397 um)
   setup on its routes   -218.4 ps, TNS -44,495.6 ps; after the clock balance -282.8 ps, TNS -23,300.5 ps
   clock balance         two rounds; 892 of 8,183 registers more than 30 ps from the slices' mean after them
   repair on its routes  495 buffers on 463 slew misses, 38 on setup, 295 cells resized;
                         setup +9.9 ps, TNS 0; hold -55.1 ps (left to the routed stages)

Stage times in seconds: synthesis 71, power grid 294, global placement 628, detailed placement 109, tree 227,
its repair 353, global route 920, balance 177, repair 813. The power grid stage ran twice at once by mistake, a
second make started on the same folder for the bump feed points; both wrote the same database (the pin stage's
stamp, a hash of it, did not change).

The spine's global routes, on the repaired database, against top-route-28 (the share of each 5.7 um bin's
tracks in use on its busiest layer; runs/top-route-29-congestion.png):

.. code-block:: text

   spine bins from x (um)      57   114   171   228   285   342   399   456   513   570
   top-route-28, busiest     0.90  1.14  1.08  0.95  1.22  1.20  1.00  1.07  1.02  0.76
   top-route-29, busiest     0.84  0.94  1.04  0.86  0.99  0.88  1.01  0.95  0.85  0.71
   top-route-28, mean        0.48  0.77  0.60  0.53  0.66  0.76  0.74  0.77  0.68  0.47
   top-route-29, mean        0.40  0.56  0.49  0.41  0.44  0.45  0.50  0.59  0.53  0.42
   bins above 0.90: 102 in top-route-28, 25 in top-route-29

Hold on the repaired global routes (-55.1 ps, top-route-28: -48.4 ps) is left to the hold stage on the routed
wires, as in the earlier runs.

Stages on the routed wires
--------------------------

The stages after the detailed route (make top-route, eleven threads for each route):

.. code-block:: text

   extraction            62 s
   extracted balance     slices' registers at 791.4 ps (their pins 507.3 to 596.6 ps), top registers 692.1 to
                         825.4 ps, 4,133 of 8,183 more than 30 ps from the slices' mean; target 745.2 ps,
                         31 sinks hung again, 1 cell added or resized, 62 nets routed again
                         two pins without an access point (DRT-1231: a scan enable pin of a normalizer
                         register, then of slice_fill_data[1198]_reg), each noted and the stage run again;
                         the third session routed 64 nets to 0 violations (458 s, 631 s and 1,875 s)
   extraction            74 s
   hold stage            extracted wires at SS and FF: setup -61.9 ps, hold -43.3 ps at the start; 228 buffers
                         on 257 slew misses; setup +9.1 ps after sizing (93 cells resized); 2,069 endpoints
                         below the hold margin, 2,022 served with 2,174 chain cells in the first round, 29
                         more in the second, 51 left short by setup; setup -17.2 ps and hold -12.4 ps after
                         the chains, whose new nets count as ideal wires; 61 hold buffers by repair_timing on
                         the 51 (hold +10.0 ps on that estimate); 99 new cells moved off blocked ground, 50.1
                         um on average; 2,566 cells added or resized, 18,462 nets routed again
   its route             37,697, 5,009, 2,705, 1,198, 662, 444, 271, 154, 113, 53, 39, 39, 23, 15, 11, 11,
                         6, 6, 4, 4, 4, then 2 from the 22nd to the 30th iteration, 0 after the 31st; the
                         stage took 9,095 s
   extraction            122 s
   ECO stage, before     SS setup -448.2 ps, hold -15.8 ps; TT -166.3 / -10.8 ps; FF -29.6 / -12.9 ps on the
                         hold stage's extracted wires
   ECO stage, repair     249 cells resized (102 up, 146 to a faster threshold), 191 hold buffers; on the
                         estimate SS setup +7.3 ps, hold +15.3 ps; TT +94.8 / +10.7 ps; FF +140.5 / +10.0 ps;
                         359 cells added or resized, 6,065 nets routed again
   its route             first session: 24,248, 4,181, 2,736, 1,309, 837, 688 violations, then a pin
                         without an access point (DRT-1231, net39410) ended it after 6,076 s; the flow noted
                         the net and ran the stage again, whose repair gave the same figures and 6,066 nets
                         to route: 24,266, 4,207, 2,692, 1,208, 879, 580, 472, 334, 122, 31, 23, 23, 9, 9,
                         6, 6, 6, 5, 5, 5, 5, then 3 from the 22nd to the 30th iteration, 7, and 0 after the
                         32nd; 8,735 s
   extraction            69 s
   limits stage, before  SS setup -65.7 ps, hold -15.4 ps; TT +86.0 / -7.8 ps; FF +166.9 / -8.5 ps on the ECO
                         stage's extracted wires; 49 signal nets over 320 ps at SS, 21 register clock pins
                         over 55 ps at TT
   limits stage, repair  12 delay cells on setup misses made BUFx2; hclk_root moved to its port (158.1 um);
                         1 register hung on a leaf; 9 clock nets split; 30 drivers upsized; 23 signal nets
                         still over 320 ps (19 fill ports' nets, which no sizing reaches, net286 and three
                         repeater nets, each driven by a BUFx24); after the changes SS setup -26.1 ps, hold -39.2 ps at every corner (the hclk root's
                         move); after sizing and hold repair, on the estimate: SS setup +10.8 ps, hold +15.1
                         ps; TT +135.0 / +10.6 ps; FF +176.2 / +10.0 ps; 13 register clock pins over 55 ps
                         at TT; 23 cells moved off blocked ground, 69.5 um on average; 466 cells added or
                         resized, 5,327 nets routed again
   its route             23,018, 3,376, 2,230, 695, 373, 182, 86, 57, 54, 54, 53, 53, 15, 15, 12, 12, 5, 13,
                         7, 7, 7, 2 from the 22nd to the 30th iteration, and 0 after the 31st (about 95
                         minutes)

The hold stage's route starts from as many violations as the detailed route's first iteration (35,552), where
top-route-24's hold stage, with 13,094 nets routed again, started from 2,633. Where the new cells and the
violations lay has not been read. The route converged on the same path as the detailed route, at 26 minutes for
its first iteration and a few minutes for each later one.

On the hold stage's routed wires setup at SS is -448.2 ps, where the stage's own estimate, with the chains' new
nets as ideal wires, gave -17.2 ps. A probe session on its extracted wires (SS) found 68 endpoints below zero, TNS
-3,740 ps. The three worst are fill buffer entries behind two input buffers of fill bits, fill_data[302]'s among
them: each buffer's output net, which now drives two hold chain cells 8 to 10 um away, was routed again by the
stage over 374 um (6.8 um before), so the BUFx2 drives 73 fF with 608 ps of slew and the chain's HB4xp67 takes 544
ps. Against the balance stage's database, 12 nets that both databases hold came out more than three times and 50 um
longer, all of two or three pins (net292 and net286 from about 7 to 374 um, seven others from 50 to 70 um to about
290 um); the route as a whole grew from 1,391,252 to 1,409,368 um, 23,527 um of it on the 2,492 new nets. The next
misses, -111.6 ps and less, are fill bits from the spine's registers to s4's pins through the global route's
repeaters, and the request buffer's entries. The ECO stage's sizing mends them on its estimate, where the changed
nets lose their extracted wires; its route of 6,065 nets starts from 24,248 violations, where the whole detailed
route's first iteration left 35,552. Its results follow.

On the ECO stage's routed wires
-------------------------------

The ECO stage's route ended clean. A probe session on its extracted wires at SS (6_4_eco.odb with the limits
stage's own extraction) found setup -69.4 ps at 6 endpoints, TNS -251.8 ps, and hold -18.2 ps; the limits stage
read -65.7 ps with all three corners loaded. All six are fill buffer entries behind fill_slot[0] to [2]: the
port's net reaches a repeater (wire43295, BUFx2) in the spine, whose output net has 109.5 ps of wire delay and
343 ps of slew at the input buffer, and two hold chain cells (237 ps) follow it.

Against the hold stage's database, no net came out more than three times and 50 um longer; the route as a whole
went from 1,409,368 to 1,406,245 um. The stage resized the driver and both loads of each of the two long nets of
the hold stage: net292 came out at 10.7 um (374.1 before), and net286 at 375.9 um (374.0 before), whose input
buffer the limits stage then made a BUFx24 (463.7 to 360.0 ps, still over). Read in the hold stage's database,
each of the two ran up M7 from the spine (y = 40 um) over s1 to its top edge (y = 165 um), along M6
and down M7 again 49 um to the right, for pins 10 to 12 um apart in the spine; why the incremental global route
found no shorter path there was not read.

The 19 fill ports' nets that the limits stage cannot mend by sizing run from their pins on the notch edge (y =
167.2 um) down to repeaters and input buffers in the spine (y = 38 um), about 130 um in one net driven by the
constraints' BUFx2. Most run on M3 down the gap between s1 and s2 (fill_data[456], [460] and [492], 125 to 128
um of M3 at x = 253 to 259 um, 436 to 440 ps). These are nets that the post-route stages changed, by a repeater
or a hold buffer at their load, and routed again; the global route's gap closing does not bind the incremental
route (top-route-23). A second probe session read the slew at every load of the fill and request ports on the same
wires: 19 of the 512 fill_data loads are over 320 ps and 25 over 280 ps, the median 153.0 ps; fill_slot,
fill_valid, req_data and req_valid stay under 28 ps. Some over the limit run straight down M7 like the rest:
fill_data[509] (130 um of M7, 324.7 ps) carries 35.0 fF in the SPEF, 15.1 fF of it coupling to one neighbour over
its whole length, where fill_data[269] (129 um of M7, 152.2 ps) carries 16.7 fF.

Final database
--------------

The flow's final report (build/top/reports/final_*; SS and FF, each in a session of its own with its extracted
wires), and the SLVT share of make top-final:

.. code-block:: text

   SS   setup -19.4 ps, TNS -41.2 ps, 5 endpoints; hold -9.4 ps, 1 endpoint
        42 pins over 320 ps, 39 slice input pins over their 100 ps
   FF   setup +177.9 ps; hold -8.5 ps, TNS -11.7 ps, 5 endpoints
        20 pins over 320 ps, 4 slice input pins over 100 ps
   cells 63,489 (LVT 22,548, RVT 36,478, SLVT 4,463 = 7.0%, and the eight slices)

The worst setup miss is fill_slot[1] to the fill buffer's entry[513] again; the next three start at the fill
buffer's read_index register (-10.4 ps to slice_fill_data[281]). The slew misses over 320 ps are of three kinds,
read in the report and on the final database:

.. code-block:: text

   hclk tree      clknet_1_0_0_hclk_root_net, one level-one net of the tree builder's hclk tree, 346.9 um and
                  18 loads (leaf buffers and the split buffers of the limits stage): 459.8 ps at SS and 445.4 ps
                  at FF at its far leaf buffers; no stage repairs a clock buffer's input, as the limits stage
                  reads clock slew at register pins only. The root's own net, 339.9 um from the port to
                  clkbuf_0 once the limits stage had moved the root there, reads 335.9 ps at SS.
   fill ports     the fill ports' nets and the repeaters behind them in the spine (wire43323, 442.9 ps)
   long nets      repeaters and input buffers of other long nets (place26782, 400.7 ps)

The slice input pins over 100 ps are fill_data bits of s1, s3 and s4 (worst s3's fill_data[180], 280.2 ps).
Every one of these, and the setup and hold misses, goes to sign-off as it is; no stage after the limits stage
repairs them.

Layout
------

runs/top-route-29.png is the detailed route's database (6_2_route.odb), before the stages above, streamed and
drawn by the flow's own scripts outside the build (flow/scripts/stream.py with the slice's GDS, then
flow/scripts/picture.py at 800 pixels), as the final stage draws the final database.

runs/top-route-29-final.png is the final database's GDS as the final stage drew it
(build/top/reports/routed.png).
