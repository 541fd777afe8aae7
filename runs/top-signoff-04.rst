top-signoff-04: the top's whole sign-off run on top-route-21
============================================================

The whole sign-off run on the final database of top-route-21 (the third placement, flow of commit 9577804 with
one ECO round), with the slice of signoff-06, on eight threads beside a detailed route of eleven:

.. code-block:: text

   make signoff-top SIGNOFF_THREADS=8      (signoff run signoff/steppe_tfu.toml -j 8 --record)

Groups as they reported:

.. code-block:: text

   PASS  lock, size, structure, bench (16 of 16), equiv, crossings, design, coverage, placement, gatesim, rtl,
         mutants, power, lvs, grid, parasitics, corners, macros, constrained, exceptions, sdc, routing, drc, goals
   OPEN  electrical   7 of 13 items passed, 667 s
   OPEN  slack        35 of 42 items passed, 668 s
   OPEN  clocks       13 of 16 items passed, 1286 s
   FAIL  ir           2 of 3 items passed, 1340 s    (only: nothing fails under the pending row: remove it)
   FAIL  levels       0 of 1 items passed            (the slice's report predates three top RTL files)
   N/A   frozen, rebuilt, antenna, faults, record (19 figures written to runs/signoff.csv, not compared)
   SIGNOFF FAIL steppe_tfu (not signed off): 24 passed; failed: ir, levels; open: slack, clocks, electrical

It took 44 minutes, DRC the longest (815 of the die's 4,071 windows; 567,844 markers in the 18 rules that stock
blocks break too, not judged).

The readings:

- **ir** passes on both rails: VDD 1.3956% (9.77 mV, over s6 at (61.8, 375.3) um) and VSS 1.6957% (11.9 mV,
  over s7 at (61.8, 489.9) um) against 1.9%, each slice at its own run's 35.53 mW, memories on the abstract model
  (estimates). top-signoff-03 read VSS 2.15%; the 6 um M8/M9 mesh (top-ir-02, early estimate 1.69%) is now
  measured by the command. The pending row is removed.
- **exceptions**, **routing**, **drc** and **lvs** pass.
- **slack**: setup -11.5 ps at SS (4 of 21,535 endpoints, fill_data[98] into the fill buffer), hold -22.4 ps at
  SS, -14.1 ps at TT and -16.1 ps at FF (5 or 6 endpoints, fill_data[1] into the fill buffer), both modes.
  top-signoff-03 read setup -105.2 ps over 225 endpoints.
- **clocks**: hclk's port skew passes (75.6 ps against 125 ps; 126.1 ps in top-signoff-03). clk's port skew at SS
  is 59.9 ps against 47.2 ps, 6 of 1,176 port registers over, all fill buffer entries on one gated leaf at
  807.8 ps against the mean of 747.9 ps (TT passes, 46.0 ps). Clock slew at TT is 179.3 ps against 60 ps at
  u_weight_cdc.held_data[19]_reg, 21 of 8,321 pins over, on six leaves of 7 to 16 registers (an hclk leaf at
  level one, two split leaves, two gated leaves and one register leaf).
- **electrical**: slew over 320 ps at 278 pins at SS (worst place22839/Y, 461.4 ps), 39 at TT, 17 at FF, in both
  modes. See top-route-21: the hold stage's repair_design saw no extracted wires.
- **levels**: the slice's sign-off report (signoff-06) lists three top RTL files among its inputs, and they
  changed since (the BIST status register and the buffers' loading). The slice's own flow did not change; its
  sign-off run is repeated.

Power at the virus load: 297.05 mW for the top with its eight slices (the power group's figure).
