top-signoff-05: the sign-off run on top-route-22, and the slice's run on its new views
=====================================================================================

The whole sign-off run on the final database of top-route-22 (flow of commit 9fc012e, the slice views with an input
slew limit), in its scratch checkout, eight threads beside other runs:

.. code-block:: text

   make signoff-top SIGNOFF_THREADS=8
   PASS  lock, size, structure, bench (16 of 16), equiv, crossings, design, coverage, placement, gatesim, rtl,
         mutants, power, grid, lvs, macros, parasitics, corners, constrained, exceptions, sdc, routing, drc, goals
   OPEN  electrical   7 of 13 items passed
   OPEN  slack        41 of 42 items passed
   OPEN  clocks       13 of 16 items passed
   FAIL  ir           2 of 3 items passed      (only: nothing fails under the pending row: remove it)
   FAIL  levels       0 of 1 items passed      (no run of the slice's own had judged its GDS in that build folder)
   SIGNOFF FAIL steppe_tfu (not signed off): 24 passed; failed: ir, levels; open: slack, clocks, electrical

The slice had no sign-off run of its own in that build folder when the top's run began. The power group therefore
counted each slice at what its Liberty states, nothing, and noted it ("the power of tfu_slice is only what Liberty
and power.macro_mw state"): the top's power read 13.02 mW against 297.05 mW in top-signoff-04. **This run's IR
drop is not a measurement of the design** and is not used; top-signoff-04's (VDD 1.40%, VSS 1.70%) stands.

The readings that stand:

- **macros** passes: the command accepts the slice views with their input slew limit and max_transition.
- **slack**: setup -36.5 ps at SS (6 of 21,536 endpoints, req_data into the dispatch buffer, whose registers are
  clocked 101.5 ps before the inputs' reference); hold passes at every corner in both modes (+3.7 ps at FF).
- **clocks**: clk's port skew passes; hclk's port skew is 138.4 ps at SS against 125 ps (u_regfile.ahb_hrdata[8],
  1 of 78 port registers); clock slew at TT 220.2 ps against 60 ps at u_regfile.wdata_lo[1]_reg, 8 of 8,321 pins.
- **electrical**: slew over 320 ps at 87 pins at SS (worst 457 ps at a hold chain cell's input), 38 at TT,
  22 at FF (278, 39 and 17 in top-signoff-04).
- **routing**, **drc** (815 windows, 46 minutes) and **lvs** pass.

The slice's own run on the new views, in the same build folder, after it (make signoff-slice SIGNOFF_THREADS=4):

.. code-block:: text

   SIGNOFF PASS tfu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

So the top's levels and IR groups need the top's run again after the slice's, as make signoff orders them.
