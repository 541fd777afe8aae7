top-signoff-06: the sign-off run on top-route-23
================================================

The whole sign-off run on the final database of top-route-23 (top-route-22 with the second ECO stage, commit
690d69b), in top-route-22's build folder, after the slice's own run there (so levels and the slices' power count),
four threads beside the detailed route of top-route-24:

.. code-block:: text

   make signoff-top SIGNOFF_THREADS=4     (94 minutes; DRC 5,627 s of it)
   PASS  lock, size, structure, bench (16 of 16), design, equiv, crossings, coverage, grid, placement, macros,
         rtl, gatesim, lvs, power, parasitics, corners, constrained, exceptions, sdc, ir, routing, mutants,
         drc, levels, goals
   OPEN  electrical   7 of 13 items passed
   OPEN  slack        41 of 42 items passed
   FAIL  clocks       16 of 17 items passed    (only: nothing fails under the pending row: remove it)
   SIGNOFF FAIL steppe_tfu (not signed off): 26 passed; failed: clocks; open: slack, electrical

Against top-signoff-05 (top-route-22 before the stage):

.. code-block:: text

                                      top-signoff-05           top-signoff-06
   setup at SS                        -36.5 ps, 6 endpoints    -171.6 ps, 1 endpoint
   setup at TT / FF                   (not read here)          +24.8 ps / +142.2 ps
   hold SS / TT / FF                  met at every corner      +6.3 / +7.1 / +7.3 ps
   hclk port skew (SS)                138.4 ps (limit 125)     92.3 ps
   clk port skew (SS)                 37.2 ps                  36.6 ps (limit 47.2)
   clock slew at TT                   220.2 ps, 8 pins         59.4 ps, 0 pins (limit 60)
   signal slew over 320 ps, SS/TT/FF  87 / 38 / 22 pins        51 / 14 / 8 pins
   capacitance                        passes                   passes (worst 14.1 fF of 23.04)
   IR drop VDD / VSS                  not measured             1.39% / 1.70% (limit 1.9%; estimates)
   power (virus, TT)                  not measured             297.2 mW
   routing, DRC, LVS                  pass                     pass (0 router violations, 0 judged DRC markers)

- **slack**: the one miss is slice_control_flags[12] to s7's bist_start, 550 um from the spine to the short
  leg's top in one cycle; it stood at -35.7 ps before the stage, and the stage's route took two of its repeater
  nets onto M3 in the gap between s0 and s1 (top-route-23). The six request-input misses are gone.
- **clocks**: every item passes; the run fails the group only because signoff/pending still held its row in that
  checkout. The row is removed.
- **electrical**: worst input492/A 422.9 ps at SS (fill_data[482]); 20 of the 51 pins are fill bits 479 to 510
  and their input buffers on the gap between s1 and s2 (M3).
- **ir**: VDD 9.76 mV over s6 and VSS 11.9 mV over s7, each slice at its own run's 35.53 mW.

Figures written to runs/signoff.csv by this run's --record.
