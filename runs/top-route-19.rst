top-route-19: the fixes read from top-route-18's extracted wires
=================================================================

The flow of main after commit 690b0e2 with the changes below, in the main checkout's build folder, whose slice
views are signoff-06's. Four threads for the stages and eleven for the detailed route. Each change answers one
family of top-route-18's extracted paths or one of its router markers:

- The clock trunk's non-default rule keeps double spacing at the layers' own width (was double width as well):
  the kit's width tables allow no wire of twice the minimum width, and the KLayout deck bars even multiples of
  it; top-route-18 ended with 24 ``Rect Only`` markers on the trunk's M5 and no other.
- hclk's port drives one BUFx12 beside its pin, and the tree builder starts from that buffer's net (the port drove
  44 fF to a root buffer 157 um away, 435 ps of slew).
- The request port's buffers are held beside its pins in the s0/s5 channel while the placer runs (req_valid's
  input buffer stood at the hub, 133 um from its pin: -92.0 ps into a clock gate copy's enable).
- s7's registers that face it alone are held halfway between its pins and the spine (its done flag: -111.1 ps).
- A new stage after the detailed route hangs the clock's sinks again on the extracted wires and routes the
  changed nets (``flow/top/route_balance.tcl``), and the hold stage repairs setup on the extracted wires before
  its delay chains. Both share ``flow/top/route_eco.tcl``: legalization of new and resized cells, the wires to
  remove, and the incremental route, which now takes the global stage's six rounds against overflow and keeps
  what is left (with the defaults, top-route-18's hold stage had not ended its incremental global route of
  15,377 nets after an hour).

Attempts on the way
-------------------

Three placements were tried before this one; none reached the detailed route's end.

- Every slice's registers held beside its pins. On the placement's estimate the relays' other side then failed:
  ``u_fill_dist.credit_return -> credits`` -233.0 ps, ``u_dispatch.g_freed[*].g_spine.u_relay -> outstanding``
  -183.2 ps, ``u_bist_ctrl.busy_relayed -> state`` -182.6 ps, each crossing the 560 um of the short leg from
  beside s7's pins to the hub in one cycle, with buffers only in the channels. The detailed route was stopped
  in its first iteration.
- The short leg's registers held halfway between their pins and the spine. s5's and s6's then stood in the
  s0/s5 channel's lowest rows, and the global router's incremental update during setup repair stopped the stage:
  ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (186, 274) usage=65535 limit=3300``, the
  edge at x 106.0 to 106.6, y 156.2 to 156.8 um, the row of tiles just past s0's top edge, whose M2 to M6 the
  stage blocks. The same pass stopped it with the trunk's spacing at two tracks, and with the stage's repair
  caught and continued the incremental route stopped on the same edge. Repair on the placement's estimate passed,
  but left -165.1 ps on the global routes, the core reset into the result buffer over long unbuffered hops.
- s7's registers alone held halfway, as in this run: the stage passed.

Placement, tree and global routes
---------------------------------

.. code-block:: text

   global_place: set the request port's 19 buffers beside its pins
   global_place: set 42 registers that face a single slice beside its pins
   placed (ideal clocks): setup -48.6 ps, TNS -398.9 ps (top-route-18: -56.6 ps at top-route-16's placement)
   clock_tree: round 5, target 708.9 ps, 0 sinks hung again
   tree stage's repair: setup -54.9 ps, hold +8.0 ps, 2,649 hold buffers (top-route-18: -62.1 ps, 3,057)
   global route: 4 units of overflow (top-route-18: 2)
   clock_balance: balanced: slices' registers at 750.2 ps (pins 495.8 to 513.7), top registers 731.6 to
     811.2 ps, 28 of 8060 more than 30 ps from the slices' mean (top-route-18: 272)
   clock_balance: clock slew at SS up to 141.1 ps, 122 of 8068 register clock pins over 60 ps
   route_repair: setup -32.1 ps, TNS -248.2 ps, hold -50.6 ps (SS and FF loaded; top-route-18: -50.5 ps,
     -1,199.1 ps, -73.2 ps)

The congestion picture of these global routes is ``top-route-19-congestion.png`` (``make top-route-global``):
each 5.7 um bin shows the busiest layer's guides as a share of its tracks, blue at none through green at half to
red at all of them. The spine's M2 reaches its tracks between x 470 and 520 um, under the normalizer; M7 over s0
and the short leg carries about half of its tracks; over s2 to s4 the top has no wire at all.

Detailed route
--------------

Eleven threads, with two other runs on the machine for most of it:

.. code-block:: text

   iteration  violations  minutes
   0          24,305      11.0
   1           4,387      10.5
   2           3,517       4.8
   3             445       3.0
   4             268       1.1
   5 to 13     219, 209, 198, 193, 193, 187, 186, 184, 184, under a minute each
   14 to 20    46, 21, 21, 23, 11, 10, 10
   21            0         1.4
   detail_route: 0 violations left; no antenna violations; 2,492 s for the stage (41.5 minutes)

The route is clean after 22 iterations, in about half of top-route-18's time (81.6 minutes to 24 violations).
The global route it started from had 4 units of overflow, not 0.

Clock balance on the extracted wires
------------------------------------

.. code-block:: text

   route_balance: extracted: slices' registers at 727.4 ps (pins 465.6 to 499.3), top registers 659.6 to
     774.0 ps, 2261 of 8060 more than 30 ps from the slices' mean
   route_balance: target 707.6 ps, 25 sinks hung again
   route_balance: 0 cells added or resized, 0 cells on and beside them, 31 nets to route again
   route_balance: 0 violations left; 1,351 s for the stage, one session
   extracted again (SS alone, the stages' measure): slices' registers at 712.6 ps, top registers 680.0 to
     774.2 ps, 118 of 8,060 more than 30 ps from the slices' mean

Setup on the extracted wires after the balance, SS alone, by family:

.. code-block:: text

   setup -120.7 ps, TNS -3,563.6 ps, 234 failing endpoints
     -120.7  u_bist_ctrl.busy_relayed[*] -> u_bist_ctrl.held_fail[*]      (all slices' busy flags ANDed at the
                                                                           hub and sent back over the L)
     -106.3  req_valid -> clock_gate_clone_13/ENA                         (33.5 fF of wire to the gate copy,
                                                                           295 ps of slew, 97 ps of setup)
      -47.2  fill_valid -> u_fill_dist.u_buffer.g_entry[*].u_gate.gate/ENA
      -41.4  u_normalize reciprocal / aligned_7 -> saved_8; -38.6 saved_8 -> product_9 (logic depth 9 to 21)
      -19.9  u_core_reset.second_stage_reg -> slice_control_flags, the result buffer (-100.2 in top-route-18)
       -4.2  slice_control_flags -> g_slice[*].u_slice/bist_start (-110.1 in top-route-18 after its balance)

The balance took the core reset's skew out, and s7's ports now meet. What is left are paths that cross the L in
one cycle by design: the BIST controller's AND of every slice's busy flag, whose result goes back to each
slice's held_fail register, and the enables of clock gate copies in far regions, which must arrive a gate's
setup before its early clock. Neither placement nor buffering gives them the time; each needs a register stage
or an exception with its proof. The normalizer's multiplier stages are logic depth.

Setup and hold on the extracted wires
-------------------------------------

The hold stage, on the balanced route extracted again, SS and FF loaded:

.. code-block:: text

   before: setup -120.7 ps, hold -51.6 ps
   setup repair: 20 passes, 12 buffers, -69.3 ps, then stopped:
     [ERROR RSZ-0074] Failed to build tree from global routes for pin '_39668_/Y' and net '_11580_' ...
       found route to 1 pins, expected 2
   route_hold: round 1: 1645 endpoints below the margin, 1639 served with 1929 cells, 7 left short by setup
   route_hold: round 2: 14 endpoints below the margin, 7 served with 7 cells, 7 left short by setup
   route_hold: round 3: 7 endpoints below the margin, 0 served with 0 cells, 7 left short by setup
   after the chains: hold +0.6 ps, so repair_timing -hold did not run
   route_hold: 1943 cells added or resized, 8732 cells on and beside them, 11122 nets to route again
   route_hold: 0 violations left; 1,957 s for the stage, one session

With the margin read in ps (commit cb2b136) the chains served every endpoint below the 10 ps margin in one
round, where top-route-18's took only those below zero and left 1,027 to repair_timing. Setup repair on the
routed database stops where the incremental global route cannot join a net that a rebuffering changed; the same
net stopped it on top-route-18's route. The passes before it took setup from -120.7 to -69.3 ps.

Final database
--------------

Fill, the final reports on the extracted wires (each corner in a session of its own, the flow mode) and the GDS:

.. code-block:: text

   final (SS):  setup -105.2 ps, TNS -3,183.9 ps, 225 endpoints; hold +15.0 ps
   final (FF):  setup +35.4 ps; hold +1.5 ps
   vt_share: 56,646 cells, LVT 17,294, RVT 33,330, SLVT 6,022 (10.6%), 8 others (memories): PASS
   design area 130,393 um2

The layout picture is ``top-route-19.png``. The top's whole sign-off run on this database was started by
``make signoff-top`` with eight threads.
