Steppe-TFU integration
======================

Steppe-TFU is placed once in each shader core, as an L that wraps around the core's texture L1. The top level,
``steppe_tfu``, holds eight copies of one hardened slice, ``tfu_slice``, and you place the top as one hard block.
This guide gives you its outline and pins, its clocks, resets, power and test, what the L1 and software must do,
and how to use the views that you receive. The ports and registers themselves are specified in Steppe-TFU
interface. A measured figure names the run in runs/ that made it, and a figure that rests on the memories'
typical-only timing view or their abstract power model is an estimate.

The design is not signed off. Read section Known limits before you take a figure or a view as final.

Outline
-------

The long leg runs along the bottom of the L and the short leg up its left side. The notch at the upper right
holds the texture L1. The outline of the current floorplan (run top-route-29) is the polygon (0, 0),
(684.126, 0), (684.126, 167.400), (123.714, 167.400), (123.714, 597.510) and (0, 597.510) um. The long leg is
167.400 um high, the short leg 123.714 um wide, and the notch 560.412 x 430.110 um. The bounding box is
408,772 um2, against the specification's goal of at most 430,000 um2.

.. list-table::
   :header-rows: 1

   * - Region
     - Content
   * - Long leg
     - Slices s0 to s4, placed MX with their pins facing down into the 41 um spine along the bottom edge. The
       hub, where ``clk`` enters, lies in the spine below s0. The 42 um normalizer region is at the right end.
       A 2.16 um strip without rows runs over the slices along the notch's horizontal edge, for the fill pins'
       wires only.
   * - Short leg
     - Slices s5 (R0), s6 (MX) and s7 (R0) above s0, and the 24 um register file strip at the top.
   * - Channels
     - 5.886 um between the long leg's slices and 11.880 um between the short leg's, against the limit of
       12 um (run top-route-29).
   * - Slice
     - 123.714 x 124.200 um (run signoff-11).

The slices route their signals on M1 to M6 and the top on M1 to M7, over a slice only on M7. M8 and M9 over the
whole L carry the power mesh and the straps under the bumps. Route nothing of the shader core over the L.

Pins
----

Every pin is a 0.3 um deep shape on the die edge, at least 0.1 um clear of the supply shapes on its layer. The
pins of one group alternate between the two layers named and are centred on their span, 0.144 um apart where no
supply shape is in the way, except the fill pins and the request pins, which stand 0.096 um apart. The script that places them is flow/top/pins.py.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layers
   * - ``req_valid``, ``req_ready``, ``req_data[63:0]``
     - 66
     - Notch's vertical edge (x = 123.714 um), at the end of the s0/s5 channel
     - M4, M6
   * - ``fill_valid``, ``fill_ready``, ``fill_slot[2:0]``, ``fill_grant_valid``, ``fill_grant_slot[2:0]``,
       ``fill_data[511:0]``
     - 521
     - Notch's horizontal edge (y = 167.400 um) above s1, spread over the free M7 tracks that run clear of the
       straps, from x = 130.192 to 252.688 um and at least 0.192 um apart (run top-route-29)
     - M7
   * - ``res_valid``, ``res_ready``, ``res_data[63:0]``
     - 66
     - Right edge of the long leg (x = 684.126 um)
     - M4, M6
   * - ``ahb_*``, ``hclk``, ``hresetn``
     - 115
     - Top edge of the short leg (y = 597.510 um)
     - M5, M3
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - 16
     - Bottom edge below s0, at the hub
     - M5, M3
   * - ``scan_in[29:6]``, ``scan_out[29:6]``
     - 48
     - Bottom edge, each slice's six chains below that slice (s1 to s4)
     - M5, M3
   * - ``scan_in[56:48]``, ``scan_out[56:48]``
     - 18
     - Bottom edge. Scan stitching moves each pair to the column of its chain's flops, so their positions
       follow placement.
     - M5, M3
   * - ``scan_in[41:30]``, ``scan_out[41:30]``
     - 24
     - Left edge, at the end of the s5/s6 channel
     - M4, M6
   * - ``scan_in[47:42]``, ``scan_out[47:42]``, ``scan_in[57]``, ``scan_out[57]``
     - 14
     - Left edge, beside the register file strip
     - M4, M6

Port timing
-----------

Each budget below is the share of the period that lies outside the block, given in the block's constraints as the
maximum input or output delay. The minimum delays are 0. Every input is taken to be driven by a BUFx2.

.. list-table::
   :header-rows: 1

   * - Interface
     - Inputs
     - Outputs
     - Clock
     - Budget outside
     - Output load
   * - Requests
     - ``req_valid``, ``req_data``
     - ``req_ready``
     - ``clk``
     - 472 ps
     - 4 fF
   * - Fill
     - ``fill_valid``, ``fill_slot``, ``fill_data``
     - ``fill_ready``, ``fill_grant_valid``, ``fill_grant_slot``
     - ``clk``
     - 377 ps
     - 4 fF
   * - Results
     - ``res_ready``
     - ``res_valid``, ``res_data``
     - ``clk``
     - 472 ps
     - 8 fF
   * - AHB-Lite
     - ``ahb_*`` inputs, ``hresetn``
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - ``hclk``
     - 1,125 ps
     - 4 fF
   * - Scan, functional mode
     - ``scan_in``
     - ``scan_out``
     - ``clk``, chain 57 on ``hclk``
     - 377 ps
     - 4 fF
   * - Every port, shift mode
     - all
     - all
     - both at 10 ns
     - 4,000 ps
     - 4 fF

The delays count from the mean clock arrival at the block's registers, not from its clock pins. The timing
views measure from the ``clk`` and ``hclk`` pins and so include the block's insertion delay in every port arc.
To keep your share, your clock must reach the pin early by that delay (see Clocks). ``rst_n`` is asynchronous,
and its path to the reset synchronizers is bounded to 943 ps. ``scan_en`` and ``test_mode`` are static in
functional use.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Drives
   * - ``clk``
     - 0.943 ns (1.06 GHz at SS, 0.63 V, 100 C)
     - 10 ns
     - The slices and every top unit except the register file. Enters at the hub.
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - 10 ns
     - The register file and the ``hclk`` ends of the crossings. Enters at the top of the short leg.

The block synchronizes every signal that crosses between the two clocks and bounds each crossing to 943 ps, so
you need no phase relation between them. The constraints take 30 ps of setup and 8 ps of hold uncertainty and
5% on-chip variation.

The slice builds its own clock tree. The top's clock is a trunk designed for the L, with a line of buffers in each
region on which the slices, the gates and the local register trees hang by arrival. It is balanced again after
global routing to bring the top's registers within 30 ps of the slices' registers (run top-cts-05). The table
gives every insertion delay that a run has recorded, at SS. No figure exists yet on the
extracted wires of the current floorplan, because the top is not yet routed to the end there. The figures on global
routes are estimates of the wires, and those of the 118.5 um slice come from the floorplan before it.

.. list-table::
   :header-rows: 1

   * - Path
     - Figure
     - Floorplan and wires
     - Run
   * - Top, ``clk`` pin to the slices' clock pins
     - 475.1 to 493.0 ps
     - current, global routes after the balance
     - top-cts-05
   * - Top, ``clk`` pin to the slices' registers (each slice's clock pin plus the latency in its view)
     - 724.9 ps, mean
     - current, global routes after the balance
     - top-cts-05
   * - Top, ``clk`` pin to the top's registers
     - 694.5 to 793.5 ps, 53 of 8,060 more than 30 ps from the slices' mean
     - current, global routes after the balance
     - top-cts-05
   * - Slice, ``clk`` pin to its registers
     - not recorded; port register skew 17.4 ps, clock slew 38.2 ps at TT
     - 123.6 um slice, extracted
     - signoff-05
   * - Slice, clock tree path in its slow view
     - 220.9 to 262.7 ps
     - 118.5 um slice, extracted
     - top-cts-04
   * - Slice, mean arrival at its port registers
     - 282.2 ps
     - 118.5 um slice, extracted
     - signoff-02
   * - Top, ``clk`` pin to a slice's clock pin and to the top register that pops it
     - 535.5 ps and 1,024.0 ps
     - 118.5 um slice, extracted
     - top-route-09
   * - Top, mean arrival at its port registers
     - 895 ps, the farthest register at 1,005 ps
     - 118.5 um slice, extracted
     - top-signoff-02
   * - ``hclk`` tree
     - not measured
     -
     -

The timing views give each level's insertion delay as the clock pin's minimum and maximum clock tree path. Use
the views of the same build as the layout that you place.

Resets
------

Each reset is synchronized into both clock domains, and both ends of every crossing are reset while either reset
is active. The functional flops take the synchronized reset as a synchronous reset, because no ASAP7 scan flop
has an asynchronous one, so keep both clocks running while either reset is low. Each slice takes the core reset
from a flop beside it and enters and leaves reset one cycle after the top.

.. list-table::
   :header-rows: 1

   * - Reset
     - Assert
     - Release
     - Ready again
   * - ``rst_n``, core
     - At any time, asynchronously
     - At any time. Two-flop synchronizers on ``clk`` and ``hclk`` release it.
     - ``req_ready`` and ``fill_ready`` rise within four cycles of ``clk``. A request presented in the first
       cycle after the release is taken when ``req_ready`` rises.
   * - ``hresetn``, fabric
     - At any time
     - Synchronously to ``hclk``, as AHB-Lite requires, within the AHB-Lite input budget
     - A transfer may start in the first cycle of ``hclk``. Its data phase takes at most three wait states.

At power-on, start both clocks, hold both resets low, and release them in either order. The testbench holds both
for 20 cycles of ``clk``. A four-state simulation checks that no control output is unknown after reset
(``make check-reset-x``, run checks-03). Tie ``test_mode`` and ``scan_en`` to 0 in functional use, since
``test_mode`` holds both resets inactive.

Either reset may be applied alone, in the middle of traffic. Section Resets of Steppe-TFU interface gives the
outcome of each. In short:

* A core reset drops every accepted request, open window and result, and voids every grant sent before it. The
  L1 must drop the beats of those grants, and the requester must send those requests again. The kernels stay,
  unless the reset stopped a BIST or a weight write. ``STATUS.CORE_RST`` reads 1 meanwhile, and weight writes and
  BIST starts get ERROR.
* A fabric reset returns every register to its reset value, so ``KHOLD`` is 1 and dispatch holds new weighted
  requests until software clears it. Requests, fills and results otherwise go on.

What the L1 must do
-------------------

The block sends a grant on ``fill_grant_valid`` and ``fill_grant_slot`` each time it opens a window for an
accepted request, in request order. A request taken in cycle 0 gives its grant in cycle 2 at the earliest. The
grant is a registered one-cycle pulse with no ready signal, and ``fill_grant_slot`` holds the last granted slot
between grants (0 after reset). The L1 must:

* take every grant,
* present the beats of a window only after its grant,
* present the beats of one slot in grant order.

A window of kernel size k is n x n beats, n = ceil((k+1)/4), and beat j is the 4x4 texel block at window offset
(4 (j mod n), 4 (j div n)), gathered by the L1 relative to the window origin. Section Fill port of Steppe-TFU
interface gives the texel layout of a beat.

Beats of different slots may be interleaved in any order. A single slot takes at most two beats in every five to
seven cycles, as its slice returns its fill credits, so the port reaches one beat a cycle only while the beats of
four or more slots are interleaved, or three of slots 0, 1 and 5. The sustained 16x16 workload needs 200 beats
in 256 cycles and meets the specification's 256 cycles for eight quads (run signoff-02, bench run
``sustained``). A beat sent without a grant waits on the port and blocks the beats behind it, which stops the
block.

Software at boot
----------------

``CTRL.KHOLD`` is 1 after reset, so weighted requests wait at dispatch until software has written the kernels.
Box requests are served from the start.

1. Run BIST, if you use it, before the shader core sends its first request (see Memory BIST below).
2. Poll ``STATUS.KHOLD_ACK`` until it reads 1.
3. Write ``WADDR``, then ``WDATA_LO`` and ``WDATA_HI`` for each word of each kernel.
4. Clear ``CTRL.KHOLD``.

To change a kernel later, set ``CTRL.KHOLD``, wait for ``KHOLD_ACK`` and repeat steps 3 and 4. Each weight word
reaches all eight slices.

Memory BIST
-----------

Write 0x3 to ``CTRL``, which starts the test and sets the kernel hold, and poll ``STATUS.BIST_DONE``.
``STATUS.BIST_FAIL`` and ``BIST_RESULT`` then name the failing slices. Dispatch stops issuing requests and waits
only for the requests that it has already issued to a slice. Requests that still wait at dispatch stay there until
the test ends, so the shader core need not be quiet. The test then runs on all 72 memories in about 2,600 cycles
of ``clk``. It leaves zeros in all memories, so write the kernels again (steps 2 to 4 above) before you clear the
hold. Meanwhile the hold keeps weighted requests away from the cleared weights. BIST passes on each level's final
netlist, with two failing memories and clean (runs signoff-03 and top-signoff-02).

Scan and test mode
------------------

The block has full scan in 58 chains. For shift, set ``scan_en`` and ``test_mode`` to 1 and run both clocks at
10 ns. ``scan_en`` also opens every clock gate, and ``test_mode`` holds both resets inactive. Each chain stays
within one clock, so no chain needs a lock-up latch.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Clock
   * - 0 to 47
     - Slice s holds chains 6s to 6s+5, of 596 or 597 flops each (run place-03). Each passes from the top's
       ``scan_in`` pin to the slice's pin through port buffers alone.
     - ``clk``
   * - 48 to 56
     - The top's ``clk`` flops, about 900 a chain
     - ``clk``
   * - 57
     - The register file and the ``hclk`` ends of the crossings, about 250 flops
     - ``hclk``

The scan flop (SDFH) has only an inverted output, so every flop inverts the data shifted through it. The flow
writes the order of each level's chains, from ``scan_in`` on, to build/slice/reports/scan_chains.csv and
build/top/reports/scan_chains.csv. The first stages of the synchronizers and the reset synchronizer flops are on
no chain, 17 flops in all. A shift simulation passed through all 58 chains, with 8,277 of the top's flops
chained, on the final databases of the 118.5 um slice's floorplan (run checks-03). It has not run on the current
floorplan. The constraints time the functional and shift modes only, and no capture mode or test pattern set is
part of the hand-off.

Power
-----

The block has one supply domain, with the rails VDD and VSS. Its M8 and M9 mesh is fed only from bumps over the
whole L:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Pads
     - 16 um square, on a 48 um array whose first pad is centred at (32, 24) um from the L's lower left corner.
       Only pads that lie wholly inside the L are used.
   * - Rails
     - VDD and VSS alternate in both directions, VDD where the column and row numbers add up to an even number,
       so each rail has one bump per 4,608 um2.
   * - Mesh
     - M8 horizontal and M9 vertical, 1.6 um straps of each net at a 6 um pitch, VSS centred on its pads and VDD
       3 um from them. A VSS pad covers three straps of its net in each direction and feeds them at the nine
       points where they cross, a VDD pad two and four (run top-ir-02 gives the reason).
   * - Top grid
     - M1 and M2 rails, and 0.544 um M7 straps of each net at a 10.8 um pitch, joining the slices' M6 supply
       pins. Where rows end more than 3 um from a strap of a net, an extra strap of that net stands beside the
       edge.
   * - Slice grid
     - M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, twice as dense over the multiply lanes. Supply pins
       on M6.

The feed points are written by flow/top/sources.py to signoff/steppe_tfu.sources.toml, which the IR analysis
reads. The committed copy was written by ``make top-sources`` on the current L of 684.126 x 597.510 um
(run top-route-29), with 30 pads a rail.

The limit is a 3% static drop at 1.25 times the power-virus power, which is 2.4% at the virus power. The drops of
the two levels add, so the block shares the 2.4% as 0.5% in the slice, from its M6 pins down, and 1.9% in the
top, from the bumps to the slices' pins and the top's cells. Any drop ahead of the bumps lies outside this
budget. Percentages are of the 0.70 V typical supply, and the memories' power comes from their abstract model,
so every figure below is an estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured, VDD and VSS
     - Run
   * - Slice, at the virus power, 17.77 mW
     - 0.5%
     - 0.375%, 0.357%
     - signoff-11
   * - Top, at the virus power, 297.3 mW
     - 1.9%
     - 1.39%, 1.70%
     - top-signoff-06
   * - Flat, all eight placements, at 1.25 times the virus power
     - 3%
     - 2.21%, 1.91%
     - checks-05

The slice's figure reads the memories' run-time Liberty, which charges each access its energy on enabled cycles
alone (make memory-power). The top's and the flat figures come from runs that read the kit's memory views, which
charge every memory 2.85 mW in every cycle (35.53 mW a slice against 17.77 mW), so they overstate the drop; they
are measured again once the top is laid out on the present RTL.

Slice port budgets
------------------

You place the top as a whole, but the slice's views are part of the hand-off, for a flat analysis or a check of
the slices inside the top. Every slice port is registered inside the slice, and every slice output comes from a
flop, so a path across the slice's edge runs from a spine flop to a slice flop or back. All slice ports are on
``clk``, on the slice's top edge (764 pins on M3 and M5, 0.144 um apart, ``clk`` at the centre).

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Functional mode (min, max)
     - Shift mode (min, max)
   * - ``cmd_valid``, ``cmd_ksize[4:0]``, ``cmd_mode``, ``cmd_wbase[7:0]``, ``fill_valid``,
       ``fill_data[511:0]``, ``wgt_valid``, ``wgt_addr[7:0]``, ``wgt_data[63:0]``, ``bist_start``, ``out_pop``,
       ``rst_n``, ``scan_en``, ``scan_in[5:0]``
     - in
     - 0, 472 ps
     - 0, 4,000 ps
   * - ``fill_credit``, ``bist_busy``, ``bist_fail``, ``out_done``, ``out_pixel[119:0]``, ``out_wsum[21:0]``,
       ``scan_out[5:0]``
     - out
     - 0, 472 ps
     - 0, 4,000 ps

The delays count from the mean clock arrival at the slice's registers, and each output drives 4 fF. The
specification's section Slice port budgets derives the split: an ordinary path needs about 140 ps of its 472 ps
outside, including 30 ps of clock arrival difference between the levels that the top's tree must hold, and about
230 ps of its 471 ps inside. ``rst_n`` and ``scan_en`` reach up to 3,600 flops inside a slice and need about 330 ps
there. The top drives ``rst_n`` from a flop beside each slice. The slice's views leave out the input drivers, since
the top brings its own.

The slice holds its port registers within 17.4 ps of their mean clock arrival at SS, against the limit of
47.2 ps (run signoff-05). Across the boundary, flat timing and the skew between the levels were measured only
on the 118.5 um slice's floorplan, where both failed: setup -286.3 ps at SS into slice 3's window base, hold
-118.8 ps at FF from a slice's ``out_done``, and top registers up to 153.6 ps after a slice's registers (run
checks-03).

Views
-----

``make slice-views`` writes the slice's views into build/slice/views from its routed database, and ``make
top-views`` writes the top's into build/top/views after ``make top-final``. Each timing view is written in a
session with that corner alone, from the functional constraints without their input drivers. ``make handoff``
(the last step of ``make signoff``) gathers both levels' views into build/handoff/tfu_slice and
build/handoff/steppe_tfu, adds each level's constraints in both sign-off modes, ``NAME_func.sdc`` and
``NAME_shift.sdc``, written from its routed database, and lists every file with its size, SHA-256 and the commit
in build/handoff/files.txt. It fails if a level lacks any of the views below.

.. list-table::
   :header-rows: 1

   * - View
     - Slice (build/slice/views)
     - Top (build/top/views)
   * - Abstract (LEF)
     - ``tfu_slice.lef``: outline, 764 signal pins, VDD and VSS on M6 straps, M1 to M6 covered by obstructions
       with each pin cleared by the spacing that the router needs
     - ``steppe_tfu.lef``: the pins, and every layer that the top uses covered by obstructions over the L alone,
       with each pin cleared; the notch is free on every layer
   * - Liberty
     - ``tfu_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``steppe_tfu_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - Netlist
     - ``tfu_slice.v``, scan stitched, without fillers and taps
     - ``steppe_tfu.v``, scan stitched, without fillers and taps
   * - Parasitics
     - ``tfu_slice.spef``
     - ``steppe_tfu.spef``
   * - Constraints
     - ``tfu_slice.sdc``, functional mode; in the hand-off folder ``tfu_slice_func.sdc`` and
       ``tfu_slice_shift.sdc``
     - ``steppe_tfu.sdc``, functional mode; in the hand-off folder ``steppe_tfu_func.sdc`` and
       ``steppe_tfu_shift.sdc``
   * - Layout
     - ``tfu_slice.gds``
     - ``steppe_tfu.gds``, with the slice's GDS merged into its eight copies

The Liberty corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). Sign-off times setup and
hold at SS and at FF. Each view holds the block's insertion delay as the clock pin's clock tree path, and its port
arcs include it. The memories have only a typical timing view, derated by 10% either way at every corner, so
every arc through a memory is an estimate. The parasitics come from one extraction with the kit's rules, which
serve every corner.

The hand-off constraints refer each port delay to the clock pin of a register at the mean arrival, resolved on
the routed database, so they need nothing beyond the netlist. The source constraints,
flow/constraints/steppe_tfu.sdc and flow/constraints/tfu_slice.sdc, give either mode by ``SIGNOFF_MODE``
(``func`` or ``shift``) and find that reference register with the ``at_mean_arrival`` procedure of the sign-off
command's sdc.tcl, which must be readable where you run them. The shift mode leaves the functional endpoints
unconstrained (8,292 at the top), as scan shift only moves the chains. With ``SIGNOFF_MODE`` unset, the top's file gives the flow's own mode, which leaves
``scan_en`` free and is not meant for integration.

To place the block, read ``steppe_tfu.lef`` and ``steppe_tfu_*.lib``, or for a flat analysis read
``steppe_tfu.v`` with ``tfu_slice.v`` and each level's SPEF (the slice's under each instance
``g_slice[N].u_slice``). A LEF macro has a rectangular size, so the top's abstract gives the L's bounding box,
and its obstructions cover the L alone: the notch (560.4 x 428.5 um above the long leg) has no obstruction on any
layer. No run has yet read the abstract back at the next level. The memories have an abstract and no layout, so their cells are empty in both GDS files.

Known limits
------------

The slice is signed off (SIGNOFF PASS, runs signoff-05 to signoff-08; signoff-08 from an empty build folder). The
top is not. Its latest whole sign-off run, top-signoff-06 on top-route-23, ended in SIGNOFF FAIL with 26 groups
passing, routing, DRC, LVS, IR and the clocks among them, and setup and signal slew open. signoff/pending lists
every open check with its figure. In detail:

.. list-table::
   :header-rows: 1

   * - Item
     - State
     - Run
   * - Top routing
     - Clean: the command's routing, DRC and LVS groups pass on the final database.
     - top-signoff-06
   * - Top timing
     - Setup -171.6 ps at SS at one endpoint, the control path from the spine to s7's ``bist_start`` (550 um in
       one cycle), whose repeaters run on M3 in the gap between s0 and s1; +24.8 ps at TT, +142.2 ps at FF. Hold
       met at every corner in both modes. Flat timing finds the same path (-165.2 ps at SS). Its flop was one
       that synthesis had merged for five slices; the RTL now keeps one for each slice (+242.2 ps on the global
       routes of top-route-25), and one reciprocal register for each normalizer channel. Not yet signed off.
     - top-signoff-06, checks-05, top-route-25
   * - Top clocks
     - Pass: clk's port skew 36.6 ps against 47.2 ps, hclk's 92.3 ps against 125 ps, clock slew 59.4 ps at TT
       against 60 ps. Balanced at SS; at TT 23 and at FF 96 top registers lie more than 30 ps before s3's and
       s4's registers.
     - top-signoff-06, checks-05
   * - Electrical
     - Slew over 320 ps at 51 pins at SS, 14 at TT, 8 at FF: 20 fill bits (479 to 510) routed down the gap
       between s1 and s2 on M3, which reach their input buffers with up to 423 ps from the BUFx2 that the
       constraints assume outside; the rest repeaters of long nets on M3. Capacitance passes. The global route
       now keeps the gaps closed (top-route-24, not yet signed off).
     - top-signoff-06, top-route-24
   * - IR drop
     - The top's share passes: VDD 1.39%, VSS 1.70% against 1.9%. Flat at 1.25 times the virus power: VDD 2.21%,
       VSS 1.91% against 3%. Estimates.
     - top-signoff-06, checks-05
   * - Views of the top
     - Written by ``make top-views`` and gathered by ``make handoff`` from the final database of the run named
       in the README; no run has yet read the top's abstract back at the next level.
     - top-route-23
   * - Memories
     - Typical-only timing views and an abstract power model, so paths and power through them are estimates.
       No layout in the GDS.
     -
   * - Test
     - No capture mode or test patterns. Shift simulated through every chain on the final databases of
       checks-03.
     - checks-03
   * - Verification
     - One of the top's mutants survives the bench: an inverted clock on a slice's weight capture gate, which a
       zero-delay simulation cannot see at the ports.
     - top-signoff-06
