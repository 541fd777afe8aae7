top-route-20: the fixes read from top-signoff-03
=================================================

The flow of main at commit 3a98fb1 (top RTL 870483820d95), in the main checkout's build folder, whose slice
views are signoff-06's. Four threads for the stages and eleven for the detailed route. Each change answers one
item of the sign-off run top-signoff-03:

- RTL: the BIST controller registers the AND of the relayed busy flags, and the fail flags with it (setup
  -105.2 ps, the AND sent across the L in one cycle); the two-entry request and fill buffers load their free
  entry while ready is high, so that ``req_valid`` and ``fill_valid`` no longer reach the entries' clock gate
  copies (-102.4 and -50.9 ps). The bench passes 16 of 16 runs, coverage and mutants pass with the one listed
  survivor.
- Constraints: the fabric reset's bound and hold exception start at its synchronizer's register, so that they
  match the path (the command's exceptions group, run alone on top-route-19's layout, passes); the flow mode
  gives ``test_mode`` an input delay and ten periods, so that repair sees its net (2.74 ns of slew at sign-off).
- Grid: the M8/M9 mesh at a 6 um pitch with VSS centred on its pads (VSS drop 2.15% against 1.9%; run
  top-ir-02 gives the reason).
- Placement: each AHB output register held beside its pin (hclk port skew 126.1 ps against 125 ps, from
  ``ahb_hrdata[8]``'s register 150 um away on an upper tree buffer); the BIST status stage held on the spine
  below the short leg's right edge.
- Clock tree: leaves whose flops span more than 50 um are cut into pieces on buffers of their level (clock slew
  115.7 ps at TT against 60 ps, from a fill entry leaf over 105 um).
- Hold stage: ``repair_design`` on the extracted wires, then setup repair by sizing alone before the buffering
  pass, and no pin swaps (only new and resized cells have their nets routed again).

Attempts on the way
-------------------

The first placement of this RTL, without the BIST status stage held, put the stage's fail bits beside the held
fail word in the s5/s6 channel, 780 um from s4's relay: after the tree's repair setup was -118.9 ps on that one
path (``u_bist_ctrl.fail_relayed[4] -> fail_seen[4]``), and the run was stopped during its global route. The
stage is held on the spine from this run on. A slice without a relay feeds its stage register from its own
pins, and the placement holds that register beside them.

A second placement was tried beside the detailed route, in a scratch checkout, with the core domain's four
reset synchronizer registers held at the same point of the spine as the BIST status stage (they had stood at
the short leg's left edge, 918 um from the result buffer, -174.2 ps on this run's extracted wires):

.. code-block:: text

   placed (ideal clocks): setup +22.5 ps (this run: -96.1 ps)
   tree stage's repair: setup +10.1 ps, hold -11.3 ps
   global route: 3 units of overflow
   route_repair: from -259.8 ps (TNS -32.5 ns, 1,063 endpoints; the result buffer's count and the normalizer's
     stages the worst), then stopped in its incremental route:
     [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (836, 48) usage=65535 limit=3300
     (an edge of the spine at about x 476 um, y 27 um)

On both of these placements the global routes read about 200 to 270 ps worse than the tree stage's estimate
(+4.7 to -189.8 ps here, +10.1 to -259.8 ps there). The clock's insertion delay is about 780 ps at SS, so the 5%
derates cost paths between far regions up to about 70 ps; that has not been measured apart from the rest.

A third placement, in the same scratch checkout, holds the reset synchronizers as well and leaves the AHB output
registers to the placer (the flow of main after this record, ``flow/top/global_place.tcl``):

.. code-block:: text

   placed (ideal clocks): setup +11.0 ps
   tree stage's repair: setup +4.2 ps, hold -19.2 ps; no copy of hclk's root buffer (see hclk's tree below)
   global route: 8 units of overflow
   clock_balance: 64 of 8,069 registers more than 30 ps from the slices' mean; 44 clock pins over 60 ps of
     slew at SS, 139.5 ps the worst
   route_repair: from -258.0 ps (TNS -28.1 ns) to +7.3 ps, TNS 0; hold -51.6 ps

Its repair on the global routes meets setup, where this run's left -68.2 ps. Its detailed route was started at
the end of the session, in the scratch checkout's build folder.

Placement, tree and global routes
---------------------------------

.. code-block:: text

   global_place: set the AHB port's 34 output registers beside their pins
   global_place: set the BIST status stage's 7 registers on the spine at x 117.6 um
   placed (ideal clocks): setup -96.1 ps, the core reset into the result buffer (top-route-19: -48.6 ps)
   clock_tree: 4 leaves wider than 50 um split, 8 buffers added; 2 of 8,069 registers more than 30 ps from
     the slices' mean at the tree's target of 743.8 ps
   tree stage's repair: setup +4.7 ps, hold -29.8 ps, 73 hold buffers (top-route-19: -54.9 ps, +8.0 ps)
   global route: 45 units of overflow, 42 of them horizontal along the spine between x 122 and 505 um
     (top-route-19: 4)
   clock_balance: slices' registers at 819.8 ps, 34 of 8,069 top registers more than 30 ps from their mean;
     48 register clock pins over 60 ps of slew at SS (top-route-19: 28 and 122)
   route_repair: from -189.8 ps (TNS -12.5 ns, 612 endpoints) to -68.2 ps (TNS -0.94 ns, 22 endpoints), the
     result buffer's count the worst; hold -48.9 ps; the incremental route after repair wrote no
     congestion report (top-route-19: -32.1 ps)

The congestion picture of these global routes is ``top-route-20-congestion.png``.

hclk's tree
-----------

The tree builder copied hclk's root buffer (``clone_1_hclk_root``, 155 um from the port at (64.0, 429.0) um) and
hung 181 of the register file's flops on the copy's net, ``clonenet_1_hclk_root_net``, which it then left
without a tree, since that net is not in the list it is given; the root buffer's own net kept 72 sinks and got
its tree. On the global routes the copy drove 164 fF, 866 ps of slew at ``bist_busy_reg`` (SS). The builder
copies the driver of a root net whose sinks stand in clusters far apart. top-route-19, without the AHB output
registers held at their pins, had no copy; this run and the scratch placement above, both with them held, have
one. A second call of the builder for the copy's net in the same session stopped with ``[ERROR CTS-0065]
Normalized values in the LUT should be in the range [1, 1023]`` (tried on the scratch placement).

Detailed route
--------------

Eleven threads, from the repaired global routes:

.. code-block:: text

   iteration  violations
   0          36,102
   1           6,105
   2           5,547
   3 to 13    692, 351, 282, 256, 251, 260, 240, 231, 234, 235, 228
   14 to 38   38, 32, 32, 37, 26, 26, 25, 24, 24, 21, 21, 28, 17, 17, 7, 7, 7, 6, 6, 7, 4, 4, 2, 2, 2
   39 to 63   1 in each
   detail_route: 1 violations left; 3,987 s for the stage (66.5 minutes, all 64 iterations)

   violation type: Short
     srcs: net:VDD net:net20630
     bbox = (32.1810, 283.0720) - (32.6190, 283.1040) on Layer M6

``net20630`` is fill bit 32 of s5, from a buffer in the s0/s5 channel over s5 on M7 to its register in the
s5/s6 channel; the short lies 8 um inside s5's top edge, against one of the slice's VDD pins. The route took 25
more minutes and three times the iterations of top-route-19's (22 iterations, 41.5 minutes), from a global route
that had overflowed by 45 before its repair.

Clock balance on the extracted wires
------------------------------------

.. code-block:: text

   before: setup -174.2 ps at SS (core reset into the result buffer), hold -55.3 ps
   route_balance: extracted: slices' registers at 794.2 ps (pins 525.0 to 571.5), top registers 727.9 to
     842.3 ps, 3142 of 8069 more than 30 ps from the slices' mean
   route_balance: target 766.9 ps, 32 sinks hung again
   route_balance: 1 cells added or resized, 13 cells on and beside them, 57 nets to route again
   route_balance: 1 violations left (the same short); 1,506 s for the stage

Setup on the extracted wires before the balance, SS alone, by family (163 failing endpoints):

.. code-block:: text

   -174.2  u_core_reset.second_stage_reg -> u_result_fifo (write_index, read_index, count, taken), res_valid
   -168.7  u_core_reset.second_stage_reg -> slice_control_flags
    -78.9  u_core_reset.second_stage_reg -> u_bist_ctrl relays, result_weighted, slice_fill_valid
    -51.0  u_normalize reciprocal -> saved_8 (63 endpoints); -22.3 aligned_7 -> saved_8
    -20.3  res_ready -> u_result_fifo.res_data
    -15.2  slice_fill_data -> g_slice[*].u_slice/fill_data

The three families of top-signoff-03 that the RTL changes address are gone. The core reset's synchronizer
stands at the short leg's left edge (7.2, 294.8 um), and its output reaches the result buffer at the long leg's
far end, 918 um away, through a chain of BUFx12f repeaters within one cycle: 850 ps of the path is that chain,
and the capture clock there comes 168 ps before the launch.

Hold stage
----------

.. code-block:: text

   before: setup -134.1 ps, hold -70.8 ps (SS and FF loaded, the balanced route extracted again)
   repair_design: 224 buffers in 463 nets, 202 cells resized
   setup repair by sizing: 749 cells resized (634 by Vt), -130.2 ps
   setup repair with buffers: 2 cells resized, -130.2 ps, no RSZ-0074
   route_hold: round 1: 1736 endpoints below the margin, 1725 served with 1904 cells, 8 left short by setup
   route_hold: round 2: 44 endpoints below the margin, 33 served with 33 cells, 8 left short by setup
   route_hold: round 3: 11 endpoints below the margin, 0 served with 0 cells, 8 left short by setup
   after the chains: hold -27.4 ps; repair_timing -hold: 10 buffers
   route_hold: 1 nets named in the earlier routes' violations routed again: net20630
   route_hold: 3047 cells added or resized, 16426 cells on and beside them, 21507 nets to route again
   incremental detailed route: 43,719 and 3,127 violations after its first two iterations, then
     [ERROR DRT-1231] Pin u_bist_ctrl.fail_seen\[3\]_reg/SI does not have access point
   2,595 s, exit status 3

The stage noted the net (``_04672_``) to be routed again, but the recipe ended instead of running it again: the
shell runs with -e, and the status was read after the command (fixed in the Makefile since). The stage was run
again by hand with the note kept.

The stage run again by hand got through DRT-1231's point: its incremental route stood at 43,719, 3,121 and 1,645
violations after its first three iterations, and then from 327 down to 111 to 117 over the next twelve. It was
stopped there, since its final database, views and a sign-off run could no longer end within the session, and
its cores went to the third placement's detailed route. Its extracted setup after repair (-130.2 ps) and hold after the chains (-27.4 ps) are the figures
above. The third scratch placement's flow (reset synchronizers held, AHB outputs left to the placer) is main's
from commit 607e435; its placement, tree and global routes are in the scratch build folder, with stamps of the
same flow.

The third placement's detailed route
------------------------------------

The flow of main at commit 607e435, in the scratch checkout's build folder, eleven threads:

.. code-block:: text

   iterations 0 to 3:   31,787, 5,354, 4,461, 531
   iterations 4 to 13:  294, 240, 231, 218, 208, 207, 202, 196, 193, 193
   iterations 14 to 34: 45, 29, 26, 28, 14, 14, 14, 5, 5, 5, 5, 7, 6, 6, 4, 4, 4, 3, 3, 3, 3
   iterations 35 to 63: 2 in each
   detail_route: 2 violations left; 3,088 s for the stage (51.5 minutes)

   violation type: Metal Spacing, net24324 against the die's edge obstruction, on M4
     bbox = (123.5390, 166.1760) - (123.6060, 166.2000) and (123.5390, 294.2880) - (123.6060, 294.3120)

Both markers lie on the short leg's right edge, the notch's side, x = 123.606 um. On the extracted wires before
the balance, SS alone, setup is -63.3 ps (240 failing endpoints; top-route-20's own route: -174.2 ps, 163) and hold
-72.7 ps:

.. code-block:: text

   -63.3  u_core_reset.second_stage_reg -> slice_control_flags, the result buffer, slice_fill_valid (-42.3)
   -35.1  control_flags -> u_control_spine gate enable
   -24.8  res_ready -> u_result_fifo.res_data (32 endpoints)
   -21.8  norm_out_valid_reg -> u_result_fifo.entry (144 endpoints)
   -21.7  u_normalize reciprocal -> saved_8 (23); -14.1 aligned_7 -> saved_8; -7.3 saved_8 -> product_9
   -17.3  slice_control_flags -> g_slice[*].u_slice/bist_start

The extracted balance stage's first session stopped at DRT-1231 on ``net27217``, and the recipe ran it again
with that net noted (the loop fixed in the Makefile above); the second session was running at this record's
commit. The hold stage that follows it routes the flagged net again.

The second balance session ended with the same 2 markers. The hold stage then, on the balance extracted again
(SS and FF loaded): setup -36.6 ps and hold -69.8 ps before; repair_design and sizing to -6.0 ps; the buffering
pass to +11.8 ps with no RSZ-0074; the delay chains served 1,743 and 7 endpoints (14 left short by setup), to
setup -4.7 ps and hold -13.7 ps; 15,717 nets to route again, whose incremental route was running at this
record's commit. These are the stage's own figures before its routes; the final database is not yet made.
