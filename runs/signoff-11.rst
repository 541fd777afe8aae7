signoff-11: the slice with the slew margin at its global route
================================================================

The slice flow of commit fbac573 on the RTL of signoff-10 (slice RTL hash 640bdd8acdf4), from the placed and
clock-tree database of signoff-10 (stages up to the tree unchanged, their stamps equal), in a build folder of its
own, on the pinned thread counts:

.. code-block:: text

   make slice-final slice-views; make signoff-slice SIGNOFF_THREADS=4
   SIGNOFF PASS tfu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one change is the slew margin of the repair at the global route (flow/scripts/global_route.tcl,
SLEW_MARGIN_PCT = 20 in flow/config/tfu_slice.mk). signoff-10 failed electrical on two pins of the net
``wd_in[3]`` of bank 0 of set 0, 160 um from its AO21x2 driver: 314 ps on the global route's estimate and 356 ps
once routed, against 320 ps. A probe on signoff-10's global-route database counted the pins above each target on
that estimate: 5 above 288 ps, 11 above 272 ps and 14 above 256 ps. repair_design now works to 256 ps, before the
timing repair and again in the second round.

.. code-block:: text

                                signoff-10                        signoff-11
   global route repair          5 slew nets, 10 buffers           14 slew nets, 29 buffers; 1 more net, 1 buffer
                                                                  in the second round
   global route estimate        setup +7.1 ps, hold +10.0 ps      setup +7.1 ps, hold +9.8 ps
   detailed route               5,267, 949, 570, 7, 1, 1, 0       5,433, 891, 654, 15, 2, 2, 0
                                violations, 5,331 s               violations, 5,669 s
   hold stage                   hold met, nothing repaired        hold met (+4.2 ps), nothing repaired
   electrical (sign-off)        FAIL: place4662/A 356 ps,         PASS: no pin over its slew or capacitance
                                place4661/A 345 ps                limit in either mode
   setup at SS                  +12.6 ps                          +11.8 ps
   hold at FF                   +3.6 ps                           +4.2 ps
   cell area                    4,207.0 um2                       4,210.7 um2
   wire                         219,417 um                        219,449 um
   power under the virus run    17.76 mW                          17.77 mW (memories 10.66 mW)
   IR drop, VDD and VSS         0.375%, 0.357%                    0.375%, 0.357%

The die (123.714 x 124.200 um, 15,365 um2) and the pins are unchanged; the routed share is 52.9%, and 31,456
cells stand in the final database (11.2% SLVT). The slice's mutant draw leaves the three known survivors (11, 28
and 95). The first sign-off run of this database failed electrical only because its pending row no longer held
anything; the row was removed and the run repeated, with the result above.

MD5 of the results: final.odb 7d7fa66157e1554e204583ba2966cb24, final.gds d2806bdc26b830ca2ef404d0577a2fa7,
views/tfu_slice.lef d07bc9fca45bd1810aee5d4ed8ebbd53, views/tfu_slice_slow.lib 654b2aad18fe93173e04c267a9ea2617.

Against signoff-10's views, the abstract differs only in the lower edge of its full-area obstructions (0.175 um,
0.133 um before), and the timing views in the arcs of the inputs and outputs whose paths the new buffers and
routes changed. Measured over every table entry of the slow view: setup constraints from 32.7 ps lower to 6.6 ps
higher (bist_start), hold constraints from 5.3 ps lower to 32.0 ps higher (fill_data[16]), clock to output from
20.8 ps lower to 12.0 ps higher (out_pixel[107]); in the fast view hold constraints rise by 14.5 ps at most.

The layout picture is runs/signoff-11.png.
