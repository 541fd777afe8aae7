signoff-07: the slice's whole sign-off run again, for the top's levels check
=============================================================================

top-signoff-04's levels check failed because the slice's report (signoff-06) lists three top RTL files among its
inputs (rtl/top/tfu_top_pkg.sv, tfu_bist_ctrl.sv, tfu_skid_buffer.sv), and they changed after it with the BIST
status register and the buffers' loading. The slice's own flow did not change, so its databases and views were
not rebuilt. The run, on four threads beside two routes:

.. code-block:: text

   make signoff-slice SIGNOFF_THREADS=4      (signoff run signoff/tfu_slice.toml -j 4 --record)
   SIGNOFF PASS tfu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure that it writes to runs/signoff.csv equals signoff-06's. The top's levels check reads this report.
