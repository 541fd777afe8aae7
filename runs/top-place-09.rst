top-place-09: placement of the top with the ten-stage normalizer
================================================================

Run top-place-06 found the normalizer's single-stage multipliers, the fill window lookup at the hub, ``res_ready``
across the long leg and the request count after ``req_valid`` short at SS. The RTL now splits every normalizer
multiplier over two stages (carry-save rows registered before the carry chain, ``NORM_LATENCY`` 10), computes the
head window's next beat count before the route decision, returns the result credit from a registered transfer
and counts accepted requests from a registered handshake (commit b1b6d14). The extra flops called for a ninth
``clk`` chain at the top (commit 8ee5b50). The slice's views are those of its banks-apart placement (place-04),
and the slices now repeat every 129.6 um (``flow/top/floorplan.tcl``), so the channels
on the long leg are 11.124 um. ``make top-place`` ran from synthesis. Figures rest on the slice's
placement-stage views and are estimates.

.. code-block:: text

   synth: 44393 cells, 8287 flops, 19 clock gates, 0 memories, planned 16000
   detail_place: worst setup slack -351.4 ps against the goal of -47 ps, missed
   vt_share: build/top/4_place.odb: 52740 cells, LVT 18351, RVT 32531, SLVT 1858 (3.5%), 8 others (memories)

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-08
     - top-place-09
   * - Worst setup slack
     - -350.6 ps
     - -351.4 ps
   * - Total negative slack
     - -206,810.4 ps
     - -101,680.4 ps
   * - Failing endpoints
     - 2,456
     - 2,310
   * - Worst normalizer path
     - -350.6 ps
     - -215.5 ps
   * - Worst hold slack (ideal clocks)
     - +13.2 ps
     - +13.4 ps
   * - SLVT share
     - 13.5%
     - 3.5%

The normalizer's worst path improved by 135 ps and the total negative slack halved, but the worst slack did not
move. It is now the slices' reset:

.. code-block:: text

   -351.4  g_slice[0].slice_rst_n_reg -> g_slice[7].u_slice (rst_n)
   -215.5  u_normalize.g_channel[0].u_channel.saved_8[116]_reg -> ...product_9[50]_reg
   -184.0  u_fill_dist.u_buffer.read_index_reg -> u_fill_dist.g_slot[6].last_beat_reg

The RTL has one reset flop beside each slice, but synthesis merges the eight into ``g_slice[0].slice_rst_n_reg``,
which then drives all eight slices across the L. A ``keep`` attribute on the register's variable did not stop
the merge (tried in a scratch synthesis, not committed). The next step is to keep the eight flops apart in
synthesis, and to find what still holds the normalizer's carry-chain stage, whose flops the placer spreads along
the spine because the result buffer fills the normalizer region.

Not run: clock tree, routing and extraction of the top.
