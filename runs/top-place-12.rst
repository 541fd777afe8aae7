top-place-12: result port control moved to its pins, reset tree dragged along
=============================================================================

Run top-place-11 left the result port's control at up to 424 um from its pins. This run, on the same RTL and
views, added a step to ``flow/top/global_place.tcl`` after global placement: it took ``res_valid_reg`` and the
result buffer's count, read index and ``taken`` registers with their fan-in back to the nearest flop, following
nets of at most 64 pins, and moved the 175 cells beside the ``res_ready`` pin for detailed placement to
legalize.

.. code-block:: text

   global_place: moved 175 cells of the result port's control beside its pins
   detail_place: worst setup slack -1893.1 ps against the goal of -47 ps, missed

     slack depth cells wire_um cell_ps wire_ps  startpoint -> endpoint
   -1893.1     3    43    2368    1812     880  u_core_reset.second_stage_reg/QN -> u_status_cdc.event_pending_reg/D
    -996.2     0    18    1849     990     605  scan_en -> g_slice[*].u_slice/scan_en
    -963.5     1    29    1732    1192     543  u_core_reset.second_stage_reg/QN -> g_slice[*].slice_rst_n_reg/D

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-11
     - top-place-12
   * - Worst setup slack
     - -316.4 ps
     - -1,893.1 ps
   * - Total negative slack
     - -19,726.7 ps
     - -4,801,056.6 ps
   * - Failing endpoints
     - 217
     - 10,349
   * - Worst hold slack (ideal clocks)
     - +13.5 ps
     - +13.5 ps

The timing-driven global placer had already buffered the reset and scan enable nets, and each of its buffers
drives fewer than 64 pins. The fan-in walk therefore climbed the two buffer trees from the registers' reset
and scan enable inputs and moved their buffers to the right edge, so every reset and ``scan_en`` path crossed the
long leg twice. The step was taken out again. A second attempt must first mark the buffer trees that grow from
the reset synchronizer and the ``scan_en`` and ``test_mode`` ports, and leave them out of the walk.

Not run: clock tree, routing, extraction, the fast corner, the floorplan check and signoff's early checks.
