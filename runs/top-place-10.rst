top-place-10: placement of the top on the routed slice's views
==============================================================

This run repeats top-place-09 on the same RTL (b57ca04f2962) with the slice's views of its routed database
(views-02) in place of the placement-stage views of views-01. ``make top-place`` ran from synthesis into a build
folder of its own, with a copy of the views taken before the slice flow rewrote them. The memories inside the
slice still have only a typical view, so every figure here is an estimate.

.. code-block:: text

   synth: 44393 cells, 8287 flops, 19 clock gates, 0 memories, planned 16000
   detail_place: worst setup slack -450.1 ps against the goal of -47 ps, missed
   vt_share: build/top_rtl2/4_place.odb: 52245 cells, LVT 17998, RVT 32390, SLVT 1857 (3.6%), 8 others (memories)

The routed views carry the slice's clock tree: a clock tree path of 191.5 to 315.7 ps at SS, and clock-to-output
arcs that include it (414 ps to ``out_done``). With ideal clocks the top's timer takes the slice's registers to be
clocked with the top's own, as a balanced tree will clock them, so a slice input must now arrive 191.5 ps before
the edge at the slice's ``clk`` pin, on top of the arc's own setup time:

.. code-block:: text

   913.0 ^ g_slice[7].u_slice/clk (tfu_slice)
  -191.5  721.5   macro clock tree delay
  -105.5  616.0   library setup time

Worst path of each family from ``path_wires.txt``:

.. code-block:: text

     slack depth cells wire_um cell_ps wire_ps  startpoint -> endpoint
    -450.1     0    13    1083     598     374  g_slice[*].slice_rst_n_reg/QN -> g_slice[*].u_slice/rst_n
    -450.0     6    18     896     885     357  u_bist_ctrl.state[*]_reg/QN -> slice_control[*]_reg/D
    -433.0     0    14     777     889     399  scan_en -> u_result_order.g_merge[*].word[*]_reg/SE
    -426.1     0    12     987     614     410  scan_en -> g_slice[*].u_slice/scan_en
    -223.2    19    25     410     928     108  u_normalize.g_channel[*].u_channel.saved_8[*]_reg/QN -> ...product_9[*]_reg/D
    -110.2     3     9     521     366     156  res_ready -> u_result_fifo.taken_weighted_reg/D
     -96.1     1     9     690     493     307  g_slice[*].u_slice/bist_fail -> u_bist_ctrl.fail_relayed[*]_reg/D
     -92.7    12    16     117     821      34  u_normalize.g_channel[*].u_channel.reciprocal[*]_reg/QN -> ...saved_8[*]_reg/D
     -38.6    16    18      94     810      19  u_normalize.g_channel[*].u_channel.exponent_9[*]_reg/QN -> norm_out_data[*]_reg/D

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-09 (views-01)
     - top-place-10 (views-02)
   * - Worst setup slack
     - -351.4 ps
     - -450.1 ps
   * - Total negative slack
     - -101,680.4 ps
     - -221,030.2 ps
   * - Failing endpoints
     - 2,310
     - 1,130
   * - Worst hold slack (ideal clocks)
     - +13.4 ps
     - +13.7 ps
   * - SLVT share
     - 3.5%
     - 3.6%

Diagnosis
---------

**Slice resets.** Synthesis still merges the eight reset flops into ``g_slice[0].slice_rst_n_reg``, which was
placed at (652, 31) um, at the far end of the long leg, and reaches s7's pin through 1,083 um of repair buffers.
The path is 99 ps worse than in top-place-09, mostly because the slice's 191.5 ps of clock tree now counts
against every slice input.

**Weight capture.** The 72 capture registers of the weight crossing, which are also the hub registers of the
control spine, were placed at y 285 um in the s5/s6 channel, beside the ``hclk`` holding registers that feed them.
Their load enable came from the BIST state at the hub, (120, 23) um, through 896 um of wire with slews up to
510 ps.

**Scan enable.** ``repair_design`` built the tree of ``scan_en`` for slew and fanout alone: a 532 ps slew on a
long wire, then five buffers of 19 to 56 loads in series, 889 ps of cells to the merge registers in the s5/s6
channel.

**Normalizer.** The carry-chain stage has 19 levels and 928 ps of cells, of which about 130 ps are repair
buffers, and it detours from the spine at x 450 um up the s3/s4 channel to y 105 um and back. The synthesized
netlist, without wires, has the same path at 774 ps, against ABC's 698 ps for the design: ABC leaves out the scan
flop, the wires and the repair buffers, which add about 320 ps here.

**Slice outputs and the result port.** ``bist_fail`` of s7 reaches its relay register at (385, 150) um, and
``res_ready`` reaches ``taken_weighted`` at x 205 um, 470 um from its pin, because the placer spread the four
registers between the port and dispatch evenly along the spine.

Not run: clock tree, routing, extraction, the fast corner, the floorplan check and signoff's early checks.
