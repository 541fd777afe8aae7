top-cts-04: the top's clock balanced again on its global routes
================================================================

The tree stage counts its pad buffers on clock wires estimated as M5, and on extracted wires the top's
registers landed up to 154 ps after the slices' registers (checks-03). A new stage, ``flow/top/clock_balance.tcl``
(``6_1_balance``, between global and detailed routing), measures the tree again on the global routes' own layers,
with the slow corner alone as the tree stage does, and pads the early gates, leaves and slices up to one target
in rounds, with an incremental global route after each round.

It was first run on top-route-06's global routes (``build/top/6_1_grt.odb`` of commit 94c0ed6, read by the new
stage's own command with its output moved out of build/top). Before it, on the same routes, the registers that
stock CTS left 729 to 851 ps apart on placement estimates spread over 793 to 1,004 ps, and the slices' clock pins
over 490 to 641 ps:

.. code-block:: text

   clock: slice latency 220.9 to 262.7 ps, taken as 241.8 ps
   clock_balance: round 1: slices' registers at 823.2 ps (pins 489.5 to 640.6), top registers 792.8 to 1003.7 ps,
     5467 of 8042 more than 30 ps from the slices' mean
   clock_balance: round 1, target 942.6 ps, 102 pad buffers
   clock_balance: round 2: ... 3053 of 8042 more than 30 ps from the slices' mean
   clock_balance: round 3: ... 825 of 8042 more than 30 ps from the slices' mean
   clock_balance: balanced with 149 pad buffers: slices' registers at 923.4 ps (pins 671.5 to 690.1), top
     registers 883.0 to 1034.4 ps, 715 of 8042 more than 30 ps from the slices' mean
   clock_balance: clock slew at SS up to 328.9 ps, 2706 of 8050 register clock pins over 60 ps

.. list-table::
   :header-rows: 1

   * - Figure, SS, global routes
     - Before
     - After
   * - Top registers more than 30 ps from the slices' mean
     - 5,467 of 8,042
     - 715 of 8,042
   * - Slice clock pins
     - 489.5 to 640.6 ps
     - 671.5 to 690.1 ps
   * - Hold, flow mode
     - -146.4 ps
     - -64.6 ps
   * - Setup, flow mode
     - -297.2 ps
     - -362.2 ps

The target is the arrival that nine in ten of the top's registers reach, since pads only delay. A single pad
ahead of one register added 42 ps on these routes, against the 24 ps that the tree stage counts, so each round
counts 40 ps a pad and stops short. What is left beyond 30 ps is the latest tenth of the registers, up to
1,034 ps, which padding cannot move.

Setup in the flow mode got worse, and its worst paths are scan_en's, which the flow leaves free. In the
functional mode on the balanced routes the worst setup path is -270.3 ps, from the core reset synchronizer's
output across the long leg to the result buffer's handshake registers (u_core_reset.second_stage_reg to
u_result_fifo.taken_weighted_reg, launched at 985 ps and captured at 859 ps), and the worst hold path -44.5 ps
(a scan input of slice_fill_data[3564]_reg), then the fill input buffer's entries at -36 ps.

The clock slew was read for the first time here: every leaf of 30 flops within 50 um (the tree stage's cluster
settings) drove its pins at over 60 ps, up to 329 ps at SS. The specification's limit is 60 ps at typical, and
the slice's leaves of 20 flops within 25 um pass it, so the top's leaves now use the slice's settings.
None of this was routed in detail; the figures are global-route estimates.
