top-route-18: the routing strip and the clock trunk together
============================================================

The flow of main at commit 164ffac: the routing strip of top-route-17 and the clock trunk of top-cts-05, which
had each run only apart. The run is ``make top-route-global`` and then ``make top-route top-final top-views`` in
a third checkout of that commit with its own build folder, whose floorplan, pins and placement are top-route-17's
(the trunk changes nothing before the tree), so the make started at the tree. Four threads for the stages and
eleven for the detailed route.

Tree and global routes
----------------------

.. code-block:: text

   clock_tree: 16 gate copies, one for each further region of a gate's registers
   clock_tree: trunk with 10 nodes and 5 repeaters
   clock_tree: round 6, target 708.8 ps, 1 sinks hung again
   repair_timing: 902 buffers for setup and 3,057 for hold (top-route-17: 891 and 11,785); setup -62.1 ps,
     hold +8.0 ps on the estimate

   Layer   Resource   Demand   Usage   Overflow
   M2      1059229    416774   39.35%   1
   M6       714261    228793   32.03%   1
   Total   8490863   2413717   28.43%   2      (top-route-17: 494; top-route-16: 609)

   clock_balance: balanced: slices' registers at 747.4 ps (pins 498.5 to 515.7), top registers 720.9 to 831.6 ps,
     272 of 8060 more than 30 ps from the slices' mean
   clock_balance: clock slew at SS up to 197.5 ps, 158 of 8068 register clock pins over 60 ps
   route_repair: setup -50.5 ps, TNS -1,199.1 ps, hold -73.2 ps (SS and FF loaded)

The two units left are one in the spine at x 137 um and one on s6's pin band. The placement is top-route-17's,
so the clump under s3 was not the placer's alone: in the spine between x 440 and 460 um the same 503 cells of the
normalizer stand in both runs, but the stock tree's hold repair had added 1,947 hold buffers there and the
trunk's adds 569, and the bin's cells fill 56% of it against 72%.

Detailed route
--------------

.. code-block:: text

   iteration  violations  minutes
   0          36,580      12.8
   1           6,741      11.3
   2           5,889       6.1
   3             824       2.6
   4             453       1.8
   5 to 13     370, 355, 331, 327, 321, 309, 306, 302, 301, under a minute each
   14 to 21    116, 109, 86, 88, 67, 67, 65, 65
   22 to 35    between 31 and 58; 34 after iteration 35, about 55 minutes from the start

After iteration 10, 209 of the 309 lay over s5's top edge, M6 shorts and V6 spacing against the slice's top
strap (y 280 to 291 um), where nets from the s0/s5 channel came down from M7 to s5's pins, which face up into
the s5/s6 channel; the router cleared them by iteration 22. After iteration 35 the 34 left are 33 ``Rect Only``
markers on M4 and M5, all on the clock trunk's nets (``clock_node_5`` to ``clock_node_8`` and ``clock_root``),
where their double-width rule meets a repeater's pin on a lower layer, and one M3 spacing marker. The trunk's
rule is to keep its double width to M6 and M7 (open). The router ended with 24 violations after its last
iteration (81.6 minutes in all), all ``Rect Only`` on the nets ``clock_root``, ``clock_node_6``, ``clock_node_7``
and ``clock_node_8``, six each, and no antenna violation.

Hold on the routed wires
------------------------

The hold stage extracted the routed wires and loaded SS and FF, in the flow mode:

.. code-block:: text

   before: setup -111.1 ps, hold -59.5 ps
   route_hold: round 1: 514 endpoints below the margin, 511 served with 562 cells, 4 left short by setup
   route_hold: round 2: 16 endpoints below the margin, 13 served with 13 cells, 3 left short by setup
   route_hold: round 3: 3 endpoints below the margin, 0 served with 0 cells, 3 left short by setup
   after the chains: hold -2.2 ps
   repair_timing -hold: 1,025 endpoints under the 10 ps margin, 1,399 hold buffers
   route_hold: 1974 buffers added, 10792 cells on and beside them, 15377 nets to route again

The chains took hold from -59.5 to -2.2 ps in three rounds, where repair_timing alone had mended one or two
endpoints a pass; repair_timing then brought the rest up to the margin. Setup on the extracted wires is -111.1 ps
at SS, worse than the -50.5 ps of the global routes; its paths are not yet read. The incremental route of the
15,377 nets was running when this record was written.

Setup and clocks read on the extracted wires
--------------------------------------------

The routed database and its SPEF, loaded with SS alone in the flow mode (``report_checks``, the path table of
``flow/scripts/report_paths.tcl``, and the arrival of every register clock pin by the balance stages' own
measure, the mean of early and late):

.. code-block:: text

   setup -111.1 ps, TNS -4,628.8 ps, 246 failing endpoints
     -111.1  g_slice[7].u_slice/out_done -> u_dispatch.g_freed[7].g_spine.u_relay.q_reg/D
     -100.2  u_core_reset.second_stage_reg -> u_result_fifo.taken_weighted_reg/D
      -92.0  req_valid -> clock_gate_clone_14/ENA
      -46.7  u_normalize.g_channel[*].u_channel.saved_8[*] -> product_9[*] (129 endpoints of this family)
   clocks: slices' registers at 760.9 ps (GR estimate 747.4), top registers 718.1 to 840.4 ps (GR 720.9 to
     831.6), 1,950 of 8,060 more than 30 ps from the slices' mean (GR 272)
   hclk: the port drives 44 fF, clkbuf_0_hclk 157 um from the pin, 435 ps of slew at its input

Each worst family has its own cause:

- s7's done flag. s7's pins face the top edge of the short leg (y 562 um), and its relay register stood at the hub
  (x 109, y 26 um). The slice's output drove 30 fF, 130 um over the slice to the first buffer in the s6/s7
  channel (190 ps of slew, 117 ps of wire), and the rest crossed the short leg in one cycle with buffers only in
  the channels, 134 um apart. The short leg's slices were left out of the spine stages' holding (top-route-16),
  which was decided under the stock tree.
- The core reset into the result buffer: 124 ps of the miss is skew. The reset synchronizer's region (the s0/s5
  channel) was clocked at 798 ps at SS and the far end of the long leg at 674 ps (early and late with the 5%
  derates).
- req_valid: its input buffer stood at the hub, 133 um from the pin on the notch's inner edge, so the port drove
  37 fF (152 ps) on its way to the clock gate copy in the s0/s5 channel.
- The normalizer's multiplier stages are logic depth (18 cells); the repair on the global routes left them.

On extracted wires the far end of the long leg (region 5, 1,868 registers) came 25 ps earlier than its estimate
and the slices 13 ps later, so that region alone put about 1,870 registers outside the band; the 220 registers of
region 3 came 40 ps late.

The trunk's double-width rule breaks the kit's width tables (M4 and M5 allow 24 or 120 nm, M6 and M7 32 or
160 nm) and the KLayout deck's M4.W.3 to M7.W.3 (no even multiple of the minimum width). The rule is to give
the trunk double spacing at the layers' own width.


Clock balance on the extracted wires, tried on this route
---------------------------------------------------------

The balance stage on extracted wires (``flow/top/route_balance.tcl``, added after this run) was run by hand on
this run's routed database and SPEF, with four threads for the route, and the result extracted and measured as
above:

.. code-block:: text

   route_balance: extracted: slices' registers at 760.9 ps (pins 489.4 to 558.2), top registers 718.1 to
     840.4 ps, 1950 of 8060 more than 30 ps from the slices' mean
   route_balance: target 759.3 ps, 10 sinks hung again
   route_balance: 3 cells added or resized, 30 cells on and beside them, 61 nets to route again
   first session:  norm_in_pixel\[80\]_reg/SE had no access point (DRT-1231), net26773 noted, status 3
   second session: 62 nets to route again, 0 violations left
   extracted again: top registers 726.6 to 817.4 ps, 76 of 8,060 more than 30 ps from the slices' mean
   setup -110.1 ps, TNS -4,141.1 ps, 214 failing endpoints (before: -111.1 ps, -4,628.8 ps, 246)

The three added cells lengthen region 5's line, whose 1,868 registers had come 42 ps early. The router's first
session stopped on a scan enable pin 230 um from any change, whose net kept its wires; a second route in the same
session started again from nothing (18,132 violations half way through its first iteration), so the stage
stops with status 3 and make runs it again with that net's wires removed as well. The second session's route took
about 25 minutes with four threads on a loaded machine. The router's report lists only what it saw in the
rerouted region, so the 24 ``Rect Only`` markers of the first route are not counted again there.

After the balance the worst paths are ``slice_control_flags -> g_slice[*].u_slice/bist_start`` (-110.1 ps, a
slice input's budget), ``req_valid`` into the gate copies (-94.0 ps) and the core reset into the result buffer
(-79.1 ps, from -100.2 ps).
