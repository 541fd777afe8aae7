top-place-11: slice reset flops kept apart, weight capture freed from BIST, ABC at 600 ps
=========================================================================================

Run top-place-10 found three structural causes behind its worst paths. This run fixes them, on the same copy of
the slice's routed views (views-02), so its figures are estimates too. ``make top-place`` ran from synthesis.

- **Slice resets.** A ``keep`` attribute on the flop itself, set on the ``always_ff`` of each slice's reset flop in
  ``rtl/top/steppe_tfu.sv``, stops synthesis from merging the eight. The attribute on the variable only kept the
  wire.
- **Weight capture.** ``rtl/top/tfu_weight_cdc.sv`` captures the word as soon as a new request is seen, whether
  or not BIST holds the broadcast. Only ``wgt_valid`` and the acknowledge wait for the BIST state, so the 72
  capture enables come from the crossing's own two flops. No slice reads the word without ``wgt_valid``.
- **ABC's target.** ``TOP_SYNTH_DELAY_PS`` in ``flow/top.mk`` is 600 ps in place of the slice's 700 ps. The
  normalizer's carry chain arrived at 774 ps on top-place-10's synthesized netlist and at 1,099 ps once placed.
  At 600 ps the gate count stayed the same, and ABC sized the critical paths up and swapped them to SLVT.

.. code-block:: text

   synth: 44556 cells, 8294 flops, 19 clock gates, 0 memories, planned 16000
   vt_share: build/top_rtl2/synth/1_synth.v: 44548 cells, LVT 8968, RVT 29481, SLVT 6099 (13.7%), 8 others (memories)
   detail_place: worst setup slack -316.4 ps against the goal of -47 ps, missed
   vt_share: build/top_rtl2/4_place.odb: 51369 cells, LVT 16818, RVT 30745, SLVT 3806 (7.4%), 8 others (memories)

The eight reset flops now sit beside their slices, at x 117, 253, 370, 517 and 636 um along the spine and at
(117, 287) um for s5 to s7, and no path to a slice's ``rst_n`` fails. The weight capture and ``scan_en`` families
left the list. The normalizer's carry-chain stage improved by 106 ps.

.. code-block:: text

     slack depth cells wire_um cell_ps wire_ps  startpoint -> endpoint
    -316.4     9    13     455     567     163  res_ready -> u_result_fifo.count[*]_reg/D
    -260.3     3     9     375     516     157  res_ready -> u_result_fifo.res_data[*]_reg/D
    -138.4     3    17     666     676     282  u_core_reset.second_stage_reg/QN -> u_status_cdc.event_pending_reg/D
    -121.4     3     9     450     377     161  res_ready -> u_result_fifo.taken_weighted_reg/D
    -117.3    20    22     321     806      62  u_normalize.g_channel[*].u_channel.saved_8[*]_reg/QN -> ...product_9[*]_reg/D
     -91.8     1     7     789     463     310  g_slice[*].u_slice/bist_fail -> u_bist_ctrl.fail_relayed[*]_reg/D
     -63.0    15    22     411     785      97  u_normalize.g_channel[*].u_channel.subnormal_shift[*]_reg/QN -> ...aligned_4[*]_reg/D
     -55.0     0     5     483     246     174  res_valid_reg/QN -> res_valid
     -22.1    17    18     116     758      23  u_normalize.g_channel[*].u_channel.exponent_9[*]_reg/QN -> norm_out_data[*]_reg/D

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-10
     - top-place-11
   * - Worst setup slack
     - -450.1 ps
     - -316.4 ps
   * - Total negative slack
     - -221,030.2 ps
     - -19,726.7 ps
   * - Failing endpoints
     - 1,130
     - 217
   * - Worst hold slack (ideal clocks)
     - +13.7 ps
     - +13.5 ps
   * - Worst normalizer path
     - -223.2 ps
     - -117.3 ps
   * - SLVT share
     - 3.6%
     - 7.4%

Diagnosis
---------

**Result port.** The worst paths now start at ``res_ready``, which arrives 472 ps into the cycle at the right
edge of the long leg. The result buffer's entries stay at the far end (x 559 to 677 um), but its count and read
index spread from x 272 to 649 um, and ``res_valid_reg`` and the three ``taken`` registers sit at x 255 um, 424 um
from the pins. The placer drew them toward the credit counter of result ordering, whose pop logic lies near
x 185 um between the slices' pins. The count path crosses 455 um of wire.

**Zero-sum event.** ``event_pending`` of the zero-sum crossing sits in the s5/s6 channel with the register file's
crossings, and its set term comes from the normalizer's last stage at the far end of the long leg, so the
single-cycle path runs 666 um.

**Normalizer.** The carry-chain stage keeps 20 levels of logic and 806 ps of cells, with its flops still spread
along the spine from x 359 to 548 um, because the result buffer's entries fill the normalizer region.

A fence for the normalizer over its region was tried first, and that run was stopped in global placement:
the global placer took the area of every fixed cell outside the fence as fixed inside it and set the fence's
target density to -0.01 (GPL-0302), with a grid of eight bins.

``electrical.txt`` lists 44 slew violations. The worst, up to 2,483 ps, lie on ``test_mode``, which the flow's
constraints hold at 0. Most of the others are single long wires with 240 ps of slack or more, but three lie on
failing paths, among them the zero-sum path above (-138.4 ps). They are wires left long where repair buffers
were moved off blocked ground after the last ``repair_design``.

Not run: clock tree, routing, extraction, the fast corner, the floorplan check and signoff's early checks.
