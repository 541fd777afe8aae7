top-route-13: the top on the 123.6 um slice, to detailed routing
================================================================

The top rebuilt from synthesis under make in build/top, on the routed views of signoff-05, with everything
since top-route-09: the fill pins spread over s1 and M2 to M6 over the slices left to them (top-route-11), the
replicated subnormal shift register, test_mode's input buffer, the flow mode's ten-period budget for scan_en,
leaves of 20 flops within 25 um, M7 edge straps, and the new stages after global routing: the clock balance
(top-cts-04) and timing repair on the global routes. The commands were ``make top-route-global`` and then
``make top-route top-final top-views TOP_ROUTE_HOLD_REPAIR=0``, at commit 72062f7's flow. A first global route
at commit 49a86fe, before the notch lost its routing resources, gave the same figures (below).

Floorplan
---------

.. code-block:: text

   floorplan: slice abstract 123.606 x 123.660 um
   floorplan: die polygon 0.0 0.0 684.018 0.0 684.018 155.79 123.606 155.79 123.606 586.44 0.0 586.44
   floorplan: channel s0/s1 5.994 um          (s1/s2, s2/s3 and s3/s4 the same)
   floorplan: channel s0/s5 11.880 um         (s5/s6 and s6/s7 the same)
   pdn: VDD edge strap centred at 0.976 um, inside x 0.000 um
   pdn: VDD edge strap centred at 122.576 um, inside x 123.606 um
   pdn: VDD edge strap centred at 682.000 um, inside x 684.018 um
   pins: 521 on the top edge at 155.790 um, M7, from 130.192 to 252.624 um on 521 of 1916 free tracks
   global_place: buffered 1 inputs that buffer_ports left out: test_mode

The L's bounding box is 401,131 um2 against the goal of at most 430,000 um2. The long leg's slices stay 129.6 um
apart, twelve steps of the M7 straps, so its channels narrow from 11.1 to 6.0 um.

Clock tree and its balance
--------------------------

The tree stage's repair put in 7,354 hold buffers for 3,862 failing endpoints, on placement estimates. On the
global routes the balance stage moved the top's registers to the slices' registers:

.. code-block:: text

   clock_balance: round 1: slices' registers at 852.9 ps (pins 545.9 to 672.9), top registers 813.9 to 1149.8 ps,
     4609 of 8060 more than 30 ps from the slices' mean
   clock_balance: balanced with 148 pad buffers: slices' registers at 928.6 ps (pins 673.3 to 696.8), top
     registers 891.5 to 1153.2 ps, 718 of 8060 more than 30 ps from the slices' mean
   clock_balance: clock slew at SS up to 252.1 ps, 1738 of 8068 register clock pins over 60 ps

Leaves of 20 flops cut the pins over 60 ps from 2,706 to 1,738, but not to none. The worst leaves sit far from
their flops: clkbuf_leaf_13 of the fill spine's short-leg stage stands at (1.8, 296.7) um, at the die's left
edge, and its 20 flops at x 84.8 to 96.0 um, so it drives 85 um of wire. The tree builder placed it there (it
is there in the tree stage's own database), and the buffers above it stand at x 0.1 um. The next tree moves each
leaf to the middle of its flops.

Global routing
--------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1035197        428701           41.41%             5 /  0 / 61
   M3             1262131        381563           30.23%             1 /  9 / 42
   M4             1022888        419681           41.03%             6 /  0 / 92
   M5              945484        184633           19.53%             0 /  3 / 16
   M6              698874        235894           33.75%             4 /  0 / 432
   M7             3382210        827845           24.48%             0 /  4 / 15
   Total          8346784       2478317           29.69%            16 / 16 / 658

   overflow  region                       kind                       nets
        328  over s1                      horizontal                   61
         89  over s0                      horizontal                   31
         60  spine                        horizontal                  992
         53  notch                        horizontal                   27
         ...
        635  total

All of the 328 over s1 are fill nets (76 of them) at the two ends of the pin row. Their guides left the pins
along the routing row that straddles the notch edge and dropped on M3 and M5 in the channels beside s1. The
notch was then given no routing resources (commit 72062f7), and the global route repeated with the same
figures to the last unit, since the router already gave the notch no capacity and routed there only as
overflow. The cause was in the pins: the M7 straps stop 1.5 um short of the notch edge, and the pin placement,
which checked only the shapes near the edge, set pins straight above the straps' ends (fill_data[0] at
x 132.304 um, centred on the VSS strap at 132.304 um). Those bits had no track to drop on, and their neighbours
crowded after them. The pins now keep clear of the straps over the whole die (top-route-14).

Timing on the global routes
---------------------------

After the balance and the repair on the global routes, with SS and FF loaded: setup -293.6 ps, hold -123.6 ps,
setup TNS -10,108 ps. The worst setup path ends at u_bist_ctrl.fail_relayed[4]_reg, from slice 4's BIST
result. Hold was not repaired on the routes (each pass of repair_timing -hold there took about 30 s for one or
two of 4,226 endpoints on top-route-11's routes), and TOP_ROUTE_HOLD_REPAIR=0 leaves it unrepaired after
detailed routing too.

Detailed routing
----------------

The detailed route started on fourteen threads and left 39,431 violations after its first iteration (30,852 in
top-route-07 on the old slice). It was stopped 40% into its second iteration (28,070 so far) in favour of
top-route-14, whose clock and pins are better and whose flow is the one that main now holds.
