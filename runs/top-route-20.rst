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

So holding the synchronizers took the placement's worst path out, but on both placements of this RTL the
global routes read about 200 to 270 ps worse than the tree stage's estimate (+4.7 to -189.8 ps here, +10.1 to
-259.8 ps there), where top-route-19's repair on its global routes ended at -32.1 ps from the tree's -54.9 ps. The
cause of that gap is not yet found, and the change is not in the flow.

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
