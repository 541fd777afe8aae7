top-route-14: fill pins clear of the straps, and each clock leaf beside its flops
================================================================================

top-route-13 again from its pins, with two fixes read from that run:

* The fill pins keep clear of the M7 straps over the whole die. The straps stop 1.5 um short of the notch edge,
  and the pin placement had checked only the shapes near the edge, so pins stood straight above the straps'
  ends. Of 1,916 tracks free at the edge, 1,637 are free all the way down.
* The tree stage moves each leaf buffer to the middle of its flops before legalization. The tree builder had
  left 143 leaves more than 10 um from their flops, some at the die's left edge 85 um away.

The run is ``make top-route-global`` from a second checkout at commit 824573a (branch merged into main as
018ab80), with its own build folder whose slice views and the top's synthesis, floorplan and grid are
top-route-13's, so it started at the pins.

.. code-block:: text

   pins: 521 on the top edge at 155.790 um, M7, from 130.192 to 252.624 um on 521 of 1637 free tracks, at least
     0.192 um apart
   clock_tree: 143 leaf buffers moved to the middle of their flops
   clock_balance: round 1: slices' registers at 845.7 ps (pins 509.2 to 643.3), top registers 796.0 to 1030.6 ps,
     4740 of 8060 more than 30 ps from the slices' mean
   clock_balance: balanced with 133 pad buffers: slices' registers at 909.2 ps (pins 660.2 to 677.8), top
     registers 866.7 to 1035.7 ps, 430 of 8060 more than 30 ps from the slices' mean
   clock_balance: clock slew at SS up to 164.7 ps, 223 of 8068 register clock pins over 60 ps

.. list-table::
   :header-rows: 1

   * - Figure, global routes
     - top-route-13
     - top-route-14
   * - Overflow
     - 658
     - 530 (M6 341, M4 98)
   * - Overflow over s1, spine, notch
     - 328, 63, 85
     - 280, 9, 67
   * - Top registers more than 30 ps from the slices' mean, balanced
     - 718 of 8,060
     - 430 of 8,060
   * - Register clock pins over 60 ps of slew at SS
     - 1,738, up to 252.1 ps
     - 223, up to 164.7 ps
   * - Hold buffers of the tree stage's repair
     - 7,354
     - 9,139

The clock gained the most. The overflow over s1 did not go: 280 units on 43 nets, all fill bits within 15 um
of the two ends of the pin row (x 125 to 140 and 240 to 254 um). Their guides now leave the pin row in the
routing row that straddles the notch edge, or leave M7 partway down (fill_data[14] at y 108 um), and reach
the channels beside s1, where M3 and M5 are free. Near the channels the router takes a unit of overflow on a
horizontal edge over s1 to reach them. Part of that row is the slice's top margin, which its abstract leaves
free and the top's global routing blocks with the rest of the slice. Why M7 below the pins near the ends
loses against the channels is not yet known.

Timing on the global routes, after the balance and the repair on them, SS and FF loaded: setup -348.8 ps
(u_bist_ctrl.fail_relayed[4]_reg, as in top-route-13), TNS -8,807 ps, hold -73.8 ps (-123.6 ps in
top-route-13). The detailed route followed with ``make top-route top-final top-views TOP_ROUTE_HOLD_REPAIR=0``
on fourteen threads, beside a CI run for its first hour. Its counts by iteration, as far as this record goes:

.. code-block:: text

   iteration  violations
   0          38,665
   1           7,640
   2           6,730
   3           1,728
   4           1,266
   5           1,196

   after iteration 5:
   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      6      0      7      0      1      0    228      0
   EOL                  0      0      2      0      2      0     26      0      1      0      0
   Metal Spacing        5      0     14      0     43      0     53      0    178      0     13
   Short               21      3    120      0      3      0     21      0    420      1     10
   eolKeepOut           3      0      6      0      4      0      1      0      3      0      0

The first two iterations took 38 minutes each, the next 17 and 14, and the sixth 7. M6 and V6 still hold about 830 of the
1,196, as in top-route-10 before M6 over the slices lost its global-routing capacity, so that change did not
reach them; where they lie is written only at the router's end, which this record does not reach. The run was
still going when this record was written.

In sign-off's functional mode at SS alone on the same routes (a timing session of its own, not part of the
flow), the worst setup path is a single outlier: slice 4's ``bist_fail`` reaches the relay register
``u_bist_ctrl.fail_relayed[4]_reg`` through ten buffers across the L (-349.2 ps). The relay register, the only
stage for that slice, was placed beside its loads at the BIST controller rather than beside slice 4. Behind it
come -65.3 ps at a dispatch clock gate's enable, -35.6 ps in the normalizer's product and -33.7 ps at the
result buffer's output data. Hold at SS is -43.5 ps.
