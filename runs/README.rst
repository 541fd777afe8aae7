Runs
====

Each row is one run of the flow on the slice. The RTL column gives the first 12 hex digits of the SHA-256 of
``rtl/common/*.sv`` and ``rtl/slice/*.sv`` concatenated in name order, since the slice RTL was not yet committed.
Timing is at SS (0.63 V, 100 C) with ideal clocks, the 5% derates and the constraints' uncertainty, on the
placement's estimated parasitics. Paths through the memories rest on their typical-only view with a 10%
derate, so their slacks are estimates. That holds for the placement rows, and the paragraphs below the table give
the basis of the later rows. DRC counts the detailed router's violations.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-01
     - first version
     - synthesis
     -
     -
     -
     -
     -
     - 24,128 cells
     - synth-01.rst
   * - place-01
     - first version
     - detailed placement
     - -23.3 ps
     - -1,621.7 ps
     - +20.1 ps
     - 0.10
     - not routed
     - die 118.152 x 118.260 um
     - place-01.rst
   * - checks-01
     - first version
     - each check's own stage
     -
     -
     -
     -
     -
     -
     - checks-01.rst
   * - synth-02
     - eaeb26e2d75f
     - synthesis
     -
     -
     -
     -
     -
     - 23,908 cells, 3,259 um2
     - synth-01.rst
   * - place-02
     - eaeb26e2d75f
     - detailed placement
     - -22.7 ps
     - -296.8 ps
     - +18.0 ps
     - 0.10
     - not routed
     - die 118.044 x 118.260 um, 7,375 um2 placed (55%)
     - place-01.rst
   * - place-03
     - 7b5994690f70
     - detailed placement, chains stitched
     - -19.1 ps
     - -325.1 ps
     - +19.7 ps
     - 0.10
     - not routed
     - die 118.044 x 118.260 um, 7,386 um2 placed (55%)
     - place-03.rst
   * - views-01
     - 7eb3f5ded3e0
     - placement-stage views of place-04
     -
     -
     -
     -
     -
     - abstract 118.476 x 118.800 um
     - views-01.rst
   * - cts-01
     - 7b5994690f70
     - clock tree and repair, on place-02's netlist
     - +8.1 ps
     - 0.0 ps
     - +11.8 ps
     -
     - not routed
     - 30,970 cells
     - cts-01.rst
   * - route-01
     - 7b5994690f70
     - global route, detailed route stopped
     - -2.8 ps
     -
     - +4.6 ps
     - 0
     - stopped
     -
     - route-01.rst
   * - cts-02
     - 7b5994690f70
     - clock tree and repair on place-03
     - +9.6 ps
     - 0.0 ps
     - +19.6 ps
     -
     - not routed
     - 32,034 cells
     - cts-01.rst
   * - route-02
     - 7b5994690f70
     - global route, detailed route stopped
     - -33.6 ps
     - -361.2 ps
     - -5.2 ps
     - 0
     - stopped
     -
     - route-01.rst
   * - route-03
     - 7b5994690f70
     - global route
     - +9.7 ps
     - 0.0 ps
     - +9.9 ps
     - 0
     - not run
     -
     - route-01.rst
   * - cts-03
     - 7b5994690f70
     - clock tree and repair on place-03
     - +3.6 ps
     - 0.0 ps
     - +19.6 ps
     -
     - not routed
     - 32,381 cells
     - cts-01.rst
   * - route-04
     - 7b5994690f70
     - detailed route, 64 iterations
     - +10.1 ps
     - 0.0 ps
     - +10.0 ps
     - 0
     - 6
     - 7,920 um2 (59%)
     - route-01.rst
   * - place-04
     - 7eb3f5ded3e0
     - detailed placement
     - -20.0 ps
     - -396.4 ps
     - +18.4 ps
     - 0.10
     - not routed
     - die 118.476 x 118.800 um, 54.5% placed
     - place-04.rst
   * - cts-04
     - 7eb3f5ded3e0
     - clock tree and repair on place-04
     - -4.9 ps
     - -29.5 ps
     - +16.4 ps
     -
     - not routed
     - 32,021 cells, 7,857 um2
     - cts-01.rst
   * - route-06
     - 7eb3f5ded3e0
     - routed, hold repaired, filled, GDS
     - +15.1 ps
     - 0.0 ps
     - +12.9 ps (FF +4.9 ps)
     - 0
     - 0
     - 32,709 cells, 7,914 um2 (58%)
     - route-01.rst
   * - views-02
     - 7eb3f5ded3e0
     - views of route-06
     -
     -
     -
     -
     -
     - abstract 118.476 x 118.800 um
     - views-02.rst
   * - signoff-01
     - 7eb3f5ded3e0
     - sign-off run on route-06, timing and layout groups
     - +15.1 ps
     - 0.0 ps
     - +4.9 ps (FF)
     - 0
     - 0
     - clock port skew and slew missed
     - signoff-01.rst
   * - cts-05
     - 7eb3f5ded3e0
     - tree rebuilt, stray flops and delay chains fixed
     - +8.7 ps
     - 0.0 ps
     - +7.7 ps (FF)
     -
     - not routed
     -
     - route-07.rst
   * - signoff-02
     - 7eb3f5ded3e0
     - whole sign-off run on route-07, SIGNOFF PASS
     - +15.6 ps
     - 0.0 ps
     - +6.3 ps (FF)
     - 0
     - 0
     - 0.466% drop, 35.6 mW
     - signoff-02.rst
   * - signoff-03
     - 7eb3f5ded3e0
     - sign-off again with the bench's BIST fault tests, SIGNOFF PASS
     - +15.6 ps
     - 0.0 ps
     - +6.3 ps (FF)
     - 0
     - 0
     - mutants 28/30 and 19/20
     - signoff-03.rst
   * - signoff-04
     - 7eb3f5ded3e0
     - slice rebuilt on a new machine, sign-off again, SIGNOFF PASS
     - +15.6 ps
     - 0.0 ps
     - +6.3 ps (FF)
     - 0
     - 0
     - mutants as signoff-03
     - signoff-04.rst
   * - signoff-05
     - 7eb3f5ded3e0
     - slice outline sized for its routed content, rebuilt from synthesis, SIGNOFF PASS
     - +22.0 ps
     - 0.0 ps
     - +6.8 ps (FF)
     - 0
     - 0
     - die 123.606 x 123.660 um, 52.5% utilization
     - signoff-05.rst
   * - signoff-06
     - 7eb3f5ded3e0
     - the slice rebuilt from an empty build folder after the scripts were merged, SIGNOFF PASS
     - +22.0 ps
     - 0.0 ps
     - +6.8 ps (FF)
     - 0
     - 0
     - die 123.606 x 123.660 um, 52.5% utilization
     - signoff-06.rst
   * - signoff-07
     - 7eb3f5ded3e0
     - the slice's whole sign-off run again, in the top's build folder, SIGNOFF PASS
     - +22.0 ps
     - 0.0 ps
     - +6.8 ps (FF)
     - 0
     - 0
     - as signoff-06
     - signoff-07.rst
   * - signoff-08
     - 7eb3f5ded3e0
     - the slice from an empty build folder (commit 26497db), SIGNOFF PASS, release bars PASS
     - +22.0 ps
     - 0.0 ps
     - +6.8 ps (FF)
     - 0
     - 0
     - as signoff-06
     - signoff-08.rst
   * - signoff-09
     - 7eb3f5ded3e0
     - the slice from an empty build folder again (commit 732c9fd), SIGNOFF PASS, release bars PASS
     - +22.0 ps
     - 0.0 ps
     - +6.8 ps (FF)
     - 0
     - 0
     - as signoff-06
     - signoff-09.rst
   * - signoff-10
     - 640bdd8acdf4
     - the slice from an empty build folder with the new output path and the memories' power copy (commit
       e84aa3e), SIGNOFF FAIL on electrical alone (2 pins over 320 ps of slew)
     - +12.6 ps
     - 0.0 ps
     - +3.6 ps (FF)
     - 0
     - 0
     - 4,207 um2 of cells, 52.9% routed, 17.76 mW under the virus run
     - signoff-10.rst
   * - signoff-11
     - 640bdd8acdf4
     - the slice of signoff-10 routed again with a 20% slew margin at the global route's repair (commit fbac573),
       SIGNOFF PASS
     - +11.8 ps
     - 0.0 ps
     - +4.2 ps (FF)
     - 0
     - 0
     - 4,211 um2 of cells, 52.9% routed, 17.77 mW under the virus run
     - signoff-11.rst
   * - route-07
     - 7eb3f5ded3e0
     - routed, filled, GDS
     - +15.6 ps
     - 0.0 ps
     - +14.9 ps (FF +6.3 ps)
     - 0
     - 0
     - 31,171 cells, 7,801 um2 (57%)
     - route-07.rst
   * - bench-02
     - 7eb3f5ded3e0
     - mutant groups of both levels, bench with the short core reset pulses
     -
     -
     -
     -
     -
     - mutants 28/30 and 19/20, top 29/30 and 20/20, as before
     - bench-02.rst
   * - bench-03
     - 640bdd8acdf4
     - lone slot at every k on slices 1 and 4, before and after the output path's change
     -
     -
     -
     -
     -
     - 23,928 cells at synthesis (23,899 before)
     - bench-03.rst

Overflow is global placement's final density overflow in placement rows, and global routing's overflow in
route rows. Its routability estimate found 6 overflowing tiles of the grid (0.01%) in place-02, and 463 (1.08%)
from place-03 on, once it estimated on M2 to M6 alone.

From cts-01 on, rows after the clock tree give timing with the tree propagated: cts rows at SS alone on
placement estimates, route rows after global route at SS and FF together on its estimate, and route-06 at SS
and FF alone on extracted wires read from SPEF. Hold is at SS unless FF is named. route-05 stopped at
placement (place-04 describes it) and has no row. From place-03 on every run uses the same synthesized netlist.
Its RTL hashed to 7b5994690f70 until a package constant that the slice does not read changed, and to
7eb3f5ded3e0 after.

Top level
---------

Each row is one run of the flow on the top. The RTL column hashes ``rtl/common/*.sv`` and ``rtl/top/*.sv`` in
the same way. Figures that rest on the stand-in slice abstract are estimates. From top-synth-02 on, the top reads
the slice's placement-stage views of run views-01 (ideal clocks inside the slice, typical-only memories), so its
timing figures are estimates too. From top-place-10 on it reads the routed slice's views of run views-02, whose
clock tree paths the top's ideal clocks do not yet cancel. Timing is at SS with ideal clocks, the 5% derates and 30 ps of setup
uncertainty, on placement estimates of the wires, in the constraints' flow mode. Overflow is global placement's
final density overflow, and global routing's total overflow in route rows. Area counts the top's own cells, without the slices and taps.
From top-route-03 on, the timing columns are taken after the tree and its repair, with propagated clocks, on
placement estimates at SS (hold at SS and FF together), in the flow mode unless the row names the functional
mode. The top-route-04 rows ran on the slice's placement-stage views and give no timing. The top-route-09 row
is the flow's report of the final database on extracted wires (SS for setup, the worse of SS and FF for hold).
The top-signoff-02 row gives sign-off's functional-mode slack on extracted wires (setup at SS, hold at FF).
From top-cts-04 on, the timing columns are the flow mode's on the global routes; from top-route-13 on, after
the clock balance and the repair on those routes, with SS and FF loaded.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - top-synth-01
     - 8dda7e7fe362
     - synthesis, slice as a black box
     -
     -
     -
     -
     -
     - 39,169 cells, 5,424 um2
     - top-ir-01.rst
   * - top-ir-01
     - names only
     - floorplan, grid and pins, early IR drop
     -
     -
     -
     -
     -
     - die L 649.944 x 539.920 um, 138,005 um2
     - top-ir-01.rst
   * - top-synth-02
     - c198499580d4
     - synthesis, slice as a black box
     -
     -
     -
     -
     -
     - 39,222 cells, 5,433 um2
     - top-synth-02.rst
   * - top-fp-02
     - c198499580d4
     - scan swap, floorplan, grid and pins
     -
     -
     -
     -
     -
     - die L 680.184 x 564.840 um, 151,216 um2
     - top-fp-02.rst
   * - top-place-01
     - c198499580d4
     - detailed placement
     - -1,445.9 ps
     - -1,577,077.8 ps
     - +13.8 ps
     - 0.195
     - not routed
     - 49,374 cells
     - top-place-01.rst
   * - top-place-02
     - c198499580d4
     - detailed placement
     - -2,092.7 ps
     - not kept
     - not kept
     - 0.097
     - not routed
     -
     - top-place-01.rst
   * - top-place-03
     - c198499580d4
     - detailed placement
     - -602.3 ps
     - -2,113,391.5 ps
     - +13.7 ps
     - 0.097
     - not routed
     -
     - top-place-03.rst
   * - top-place-04
     - c198499580d4
     - detailed placement
     - -591.2 ps
     - -2,073,926.2 ps
     - +13.7 ps
     - 0.097
     - not routed
     -
     - top-place-03.rst
   * - top-place-05
     - c198499580d4
     - detailed placement
     - -405.2 ps
     - -86,087.5 ps
     - +13.0 ps
     - 0.099
     - not routed
     - 50,175 cells, 7,220 um2
     - top-place-03.rst
   * - top-synth-03
     - 98942a29ffc3
     - synthesis, slice as a black box
     -
     -
     -
     -
     -
     - 39,152 cells, 5,428 um2
     - top-synth-02.rst
   * - top-place-06
     - 98942a29ffc3
     - legalization failed (DPL-0036)
     -
     -
     -
     - 0.100
     - not routed
     -
     - top-place-06.rst
   * - top-place-07
     - 98942a29ffc3
     - detailed placement
     - -1,242.3 ps
     - -601,108.5 ps
     - +13.5 ps
     - 0.100
     - not routed
     - 51,281 cells
     - top-place-06.rst
   * - top-place-08
     - 98942a29ffc3
     - detailed placement
     - -350.6 ps
     - -206,810.4 ps
     - +13.2 ps
     - 0.100
     - not routed
     - 50,085 cells, 7,279 um2
     - top-place-06.rst
   * - top-place-09
     - b57ca04f2962
     - detailed placement
     - -351.4 ps
     - -101,680.4 ps
     - +13.4 ps
     - 0.100
     - not routed
     - 52,740 cells
     - top-place-09.rst
   * - top-place-10
     - b57ca04f2962
     - detailed placement, routed slice views
     - -450.1 ps
     - -221,030.2 ps
     - +13.7 ps
     - 0.099
     - not routed
     - 52,245 cells
     - top-place-10.rst
   * - top-place-11
     - 3f1b931fc159
     - detailed placement
     - -316.4 ps
     - -19,726.7 ps
     - +13.5 ps
     - 0.100
     - not routed
     - 51,369 cells
     - top-place-11.rst
   * - top-place-12
     - 3f1b931fc159
     - detailed placement, result port control moved to its pins
     - -1,893.1 ps
     - -4,801,056.6 ps
     - +13.5 ps
     - 0.100
     - not routed
     - 51,495 cells
     - top-place-12.rst
   * - top-route-01
     - 7eb3f5ded3e0
     - clock tree and repair, stopped in hold repair
     - -204.1 ps
     -
     - -104.6 ps
     -
     - not routed
     -
     - top-route-01.rst
   * - top-cts-02
     - 3f1b931fc159
     - clock tree balanced by gate and leaf, repair
     - -185.3 ps
     -
     - +5.6 ps
     -
     - not routed
     - 65,823 cells
     - top-cts-02.rst
   * - top-logic-01
     - 3f1b931fc159
     - function and logic groups on the tree's database
     -
     -
     -
     -
     -
     - gate simulation and equivalence pass
     - top-logic-01.rst
   * - top-route-02
     - 3f1b931fc159
     - global route, stopped with overflow
     - -368.0 ps
     -
     - -147.2 ps
     - 546,770
     - not routed
     -
     - top-route-02.rst
   * - top-signoff-01
     - 3f1b931fc159
     - whole sign-off run on the globally routed top
     - not timed
     -
     -
     - 546,770
     - 0 judged
     - 8,736 um2, 65,823 cells
     - top-signoff-01.rst
   * - top-route-03
     - 3f1b931fc159
     - global route, M7 kept open over the slices
     - -225.7 ps
     -
     -
     - 124,203
     - not routed
     -
     - top-route-03.rst
   * - top-cts-03
     - 3f1b931fc159
     - top-route-03's tree, timed in functional mode
     - -222.5 ps
     - -23,055.2 ps
     - +7.4 ps
     -
     - not routed
     -
     - top-cts-03.rst
   * - top-route-04a
     - 3f1b931fc159
     - global route, on placement-stage slice views
     -
     -
     -
     - 69,749
     - not routed
     -
     - top-route-04.rst
   * - top-route-04b
     - 3f1b931fc159
     - global route, channels blocked, placement-stage views
     -
     -
     -
     - 106,414
     - not routed
     -
     - top-route-04.rst
   * - top-route-05
     - 3f1b931fc159
     - global route, channels blocked
     - -42.2 ps
     - -457.4 ps
     - -177.5 ps
     - 5,651
     - not routed
     - 8,102 um2, 60,573 cells
     - top-route-05.rst
   * - top-route-06
     - 3f1b931fc159
     - global route, pads counted right, M7 derated 0.10
     - -49.9 ps
     - -4,285.2 ps
     - +7.4 ps
     - 1,348
     - not routed
     - 8,000 um2, 59,266 cells
     - top-route-06.rst
   * - top-route-07
     - 3f1b931fc159
     - detailed route, two iterations, stopped with violations
     -
     -
     -
     - 1,348
     - 7,581
     -
     - top-route-07.rst
   * - top-route-08
     - 3f1b931fc159
     - second detailed-routing pass on top-route-07's wires, stopped
     -
     -
     -
     - 1,348
     - 7,086, unchanged
     -
     - top-route-08.rst
   * - top-route-09
     - 3f1b931fc159
     - top-route-07's route through make to GDS and views, hold repair off
     - -333.2 ps
     - -769,877.9 ps
     - -146.1 ps
     - 1,348
     - 7,581
     - 59,266 cells
     - top-route-09.rst
   * - top-signoff-02
     - 3f1b931fc159
     - whole sign-off run on top-route-09's GDS: SIGNOFF FAIL
     - -233.2 ps
     - -110,900 ps
     - -146.1 ps
     - 1,348
     - 7,205 router, 660 judged DRC
     - 8,000 um2, 59,266 cells
     - top-signoff-02.rst
   * - checks-03
     - 3f1b931fc159
     - the project's own checks on both final databases and sign-off runs
     - -286.3 ps flat
     - -175,302.3 ps flat
     - -146.1 ps flat
     -
     -
     -
     - checks-03.rst
   * - top-route-10
     - 3f1b931fc159
     - full detailed route from the global routes, first five iterations, outside make
     -
     -
     -
     - 1,348
     - 1,728 after five iterations
     -
     - top-route-10.rst
   * - top-cts-04
     - 3f1b931fc159
     - clock balance on top-route-06's global routes, outside make
     - -362.2 ps
     - -928,619.1 ps
     - -64.6 ps
     - not read after the balance
     - not routed
     - 149 pad buffers added
     - top-cts-04.rst
   * - top-route-11
     - 3f1b931fc159
     - global routing, fill pins spread over s1 and M6 left to the slices
     - -389.6 ps
     - -935,984.6 ps
     - -90.7 ps
     - 383
     - not routed
     -
     - top-route-11.rst
   * - top-route-12
     - 3f1b931fc159
     - global routing as top-route-11 at a placement density of 0.45
     - -427.8 ps
     -
     - -235.2 ps
     - 2,837
     - not routed
     -
     - top-route-12.rst
   * - top-route-13
     - fc8fe8f838ae
     - the top on the 123.6 um slice from synthesis through global routing, clock balance and repair
     - -293.6 ps
     - -10,108.2 ps
     - -123.6 ps
     - 658
     - 39,431 after the first iteration, then stopped
     - 44,510 cells at synthesis
     - top-route-13.rst
   * - top-route-14
     - fc8fe8f838ae
     - top-route-13 from its pins, fill pins clear of the straps, leaves moved to their flops
     - -348.8 ps
     - -8,807.0 ps
     - -73.8 ps
     - 530
     - 1,196 after six iterations; 1,094 after ten in the second run (top-route-15), then stopped
     -
     - top-route-14.rst
   * - top-route-15
     - fc8fe8f838ae
     - global routing with registers held beside every slice; stopped by GRT-0228 after the repair
     - -261 ps
     -
     -
     - not read
     - not routed
     -
     - top-route-15.rst
   * - top-route-16
     - fc8fe8f838ae
     - rebuilt from an empty build folder, registers held beside the long leg's slices; detailed route stopped
       after sixteen iterations
     - -69.5 ps
     - -893.0 ps
     - -91.0 ps (SS), -73.7 ps (FF)
     - 609
     - 864 after iteration 15
     -
     - top-route-16.rst
   * - top-route-17
     - fc8fe8f838ae
     - a 2.16 um routing strip over the long leg's slices, M2 to M6 blocked a tile past each slice's far edge;
       detailed route stopped in its second iteration
     - -278.7 ps
     - -6,545.2 ps
     - -96.2 ps
     - 494
     - 45,714 after iteration 0
     -
     - top-route-17.rst
   * - top-route-18
     - fc8fe8f838ae
     - the strip and the designed clock trunk together, from the tree on top-route-17's placement
     - -50.5 ps
     - -1,199.1 ps
     - -73.2 ps
     - 2
     - 24 at the router's end
     -
     - top-route-18.rst
   * - top-cts-05
     - fc8fe8f838ae
     - global routing on the placement of 893b267, trunk and region lines, no pads
     - -61.3 ps
     - -269.2 ps
     - -60.7 ps
     - 461
     - not routed
     - 54,132 cells
     - top-cts-05.rst
   * - top-route-19
     - fc8fe8f838ae
     - routed clean and extracted: trunk at double spacing, hclk rooted at its port, request buffers and s7's
       stages held, clock balanced again on the extracted wires, hold stage; figures on the extracted wires,
       each corner alone (hold at SS, +1.5 ps at FF)
     - -105.2 ps
     - -3,183.9 ps
     - +15.0 ps
     - 4
     - 0
     - 56,646 cells
     - top-route-19.rst
   * - top-signoff-03
     - fc8fe8f838ae
     - whole sign-off run on top-route-19's GDS; functional-mode slack on extracted wires (setup at SS, hold at
       the worst corner)
     - -105.2 ps
     - -3,184 ps
     - passes
     - 4
     - 0 router; DRC see the record
     - 56,646 cells
     - top-signoff-03.rst
   * - top-ir-02
     - fc8fe8f838ae
     - early IR drop of twelve grid and bump variants on top-route-19's floorplan (estimates); the M8/M9 mesh
       goes to a 6 um pitch, VSS centred on its pads
     -
     -
     -
     -
     -
     - VSS 8.04 mV, VDD 6.51 mV (baseline 10.22, 7.45)
     - top-ir-02.rst
   * - top-route-20
     - 870483820d95
     - rebuilt from synthesis; extracted clock balance, then the hold stage stopped in its incremental route (no final database); WNS after the extracted balance
     - -134.1 ps
     -
     -
     - 45
     - 1 (detailed route)
     -
     - top-route-20.rst
   * - top-route-21
     - 870483820d95
     - the third placement to a final database with the first ECO stage; the flow's final report on extracted wires (SS; hold the worse of SS and FF)
     - -11.5 ps
     - -27.6 ps
     - -22.4 ps
     - 8
     - 0
     - 56,611 cells
     - top-route-21.rst
   * - top-signoff-04
     - 870483820d95
     - whole sign-off run on top-route-21's GDS (setup at SS, hold at the worst corner)
     - -11.5 ps
     -
     - -22.4 ps
     -
     - 0 router; 0 judged DRC markers
     - 56,611 cells
     - top-signoff-04.rst
   * - top-route-22
     - 870483820d95
     - rebuilt from synthesis on slice views with an input slew limit, to a final database with the first ECO stage; the flow's final report
     - -36.5 ps
     -
     - +3.7 ps
     - 1
     - 0
     - 61,949 cells
     - top-route-22.rst
   * - top-signoff-05
     - 870483820d95
     - whole sign-off run on top-route-22's GDS before the slice's own run in that build folder (its IR and levels groups not valid)
     - -36.5 ps
     -
     - passes
     -
     - 0 router; 0 judged DRC markers
     - 61,949 cells
     - top-signoff-05.rst
   * - top-route-23
     - 870483820d95
     - top-route-22 with the second ECO stage (6_5_limits); the flow's final report
     - -171.6 ps
     - -171.6 ps
     - +6.3 ps
     - 1
     - 0
     - 61,973 cells
     - top-route-23.rst
   * - top-signoff-06
     - 870483820d95
     - whole sign-off run on top-route-23's GDS (setup at SS, hold at the worst corner)
     - -171.6 ps
     -
     - +6.3 ps
     -
     - 0 router; 0 judged DRC markers
     - 61,973 cells
     - top-signoff-06.rst
   * - top-route-24
     - 870483820d95
     - gaps between the long leg's slices closed in the global route; detailed route reached (partial record)
     -
     -
     -
     - 1
     - 1 (detailed route)
     -
     - top-route-24.rst
   * - top-route-25
     - ee6fdaa5f966
     - each slice's spine flags in flops of their own; global route and its repair, detailed route stopped in its third iteration (partial record)
     - -40.7 ps
     - -1,411.3 ps
     - -49.5 ps
     - 3
     - 28,128 after the second iteration
     -
     - top-route-25.rst
   * - top-route-26
     - a92659061b9f
     - one reciprocal register for each normalizer channel; global route and its repair, detailed route started
     - +9.1 ps
     - 0.0 ps
     - -51.4 ps
     - 6
     - 5,979 after the second iteration
     -
     - top-route-26.rst
   * - top-route-27
     - 5dbc7cb42acf
     - the top on the slice of signoff-10 (commit e84aa3e): through the tree and its repair, stopped in the
       global route
     - +10.8 ps
     - 0.0 ps
     - -5.5 ps
     -
     -
     - 44,856 cells at synthesis, L of 684.126 x 588.600 um
     - top-route-27.rst
   * - top-route-28
     - 5dbc7cb42acf
     - top-route-27 continued on the slice of signoff-10: global route and its repair, detailed route stopped
       after seven iterations, converging slowly in the spine under s2
     - +10.4 ps
     - 0.0 ps
     - -48.4 ps
     - 3
     - 3,389 after the seventh iteration
     - L of 684.126 x 588.600 um, 32 um spine
     - top-route-28.rst
   * - top-route-29
     - 5dbc7cb42acf
     - the top with a 41 um spine on the slice of signoff-11 (commit 2ab983a): global route and its repair,
       detailed route (0 violations after 30 iterations), extracted clock balance, hold stage (setup -448.2 ps at SS
       on its routed wires), ECO stage (0 violations after 32 iterations; setup -65.7 ps at SS on its routed
       wires), limits stage and final database (the flow's report: setup -19.4 ps at SS, hold -9.4 ps at SS and
       -8.5 ps at FF, 42 pins over 320 ps at SS)
     - +9.9 ps
     - 0.0 ps
     - -55.1 ps
     - 4
     - 0 after the detailed route
     - L of 684.126 x 597.510 um (408,772 um2), 25 spine bins above 90% of their tracks (102 before)
     - top-route-29.rst
   * - top-signoff-07
     - 5dbc7cb42acf
     - whole sign-off run on top-route-29's final database (setup at SS, hold at the worst corner); SIGNOFF FAIL:
       gatesim (an assertion before the slice's reset), clocks, slack and electrical
     - -19.4 ps
     - -41.2 ps
     - -9.4 ps
     -
     - 0 router; drc and lvs pass
     - 63,489 cells
     - top-signoff-07.rst
