top-signoff-02: the top's whole sign-off run on its routed GDS
==============================================================

The whole sign-off run on the top of top-route-09 (the route cut to two of its 64 iterations, hold repair on the
routed wires off), at commit 2c3fc9a, on fourteen cores, with the slice of signoff-04:

.. code-block:: text

   signoff run signoff/steppe_tfu.toml -j 14 --record

It took 94 minutes, DRC the longest (776 windows of 10 um, 5,622 s from the start). Every group ran:

.. code-block:: text

   PASS  lock, size, design, bench, structure, equiv, coverage, placement, crossings, gatesim, rtl, mutants,
         grid, power, levels, goals
   FAIL  macros       6 of 7 items passed, 1483 s
   OPEN  lvs          6 of 7 items passed, 1613 s
   OPEN  electrical   1 of 13 items passed, 1866 s
   FAIL  parasitics   3 of 4 items passed, 1870 s
   OPEN  slack        34 of 42 items passed, 1874 s
   FAIL  corners      11 of 12 items passed, 1876 s
   FAIL  exceptions   3 of 4 items passed, 3926 s
   OPEN  clocks       11 of 16 items passed, 3927 s
   FAIL  constrained  19 of 20 items passed, 3927 s
   FAIL  sdc          23 of 24 items passed, 3929 s
   OPEN  ir           0 of 2 items passed, 4033 s
   OPEN  routing      4 of 39 items passed, 5285 s
   FAIL  drc          3 of 18 items passed, 5622 s
   FAIL  record       0 of 1 items passed, 0 s
   N/A   frozen, rebuilt, antenna, faults
   SIGNOFF FAIL steppe_tfu (not signed off): 16 passed; failed: macros, drc, corners, parasitics, sdc,
   constrained, exceptions, record; open: routing, ir, lvs, slack, clocks, electrical

The top is not signed off. Each miss, with its reading:

- **corners, parasitics, sdc, constrained, exceptions, record**: each failed only on its pending row, under which
  nothing failed any more (``nothing fails under the pending row ...: remove the row``). Those rows had said
  that the checks could not run without routed wires; they now run and pass on their own items, and the rows
  are gone. The run wrote the top's 19 figures to runs/signoff.csv.
- **macros**: ``lef/tfu_slice: 1 differences from the LEF that the layout was made with: the obstructions on M6``.
  The configuration named the slice's hand-off abstract, while the top is laid out with the routers' copy, in
  which the M6 obstruction becomes the top's own routing obstruction over each slice (flow/top/route_lef.py).
  The configuration now names that copy (commit be4dfb1); ``signoff run signoff/steppe_tfu.toml --only macros
  -j 2 --out build/signoff/top_macros`` then gave ``PASS  macros  7 of 7 items passed``.
- **routing**: 7,205 router violations, the route's own 7,581 less its rechecks (top-route-07), led by 1,900 M3
  shorts and 912 M2 end-of-line keep-outs in the spine and 602 M6 shorts over s1; the wire trace finds 2,270
  shorts. The route was cut to two of its 64 iterations; the full route has not been run.
- **lvs**: ``284 shorts: VDD to VSS to _00079_ to _00241_, fill_data[254] to fill_data[255] ...``, the shorts of
  the same cut route.
- **drc**: 660 judged markers in 15 rules (M4 to M7 spacing and bends, V3 to V6 spacing) on the 776 windows
  that the run drew; by place, 396 in the spine (103 of them at x 120 to 140 um, the column with the most
  router violations in top-route-08) and 212 where the fill bus drops from its pins at the top edge of s1.
  476,525 markers lie in rules that stock blocks break too and are not judged.
- **ir**: ``drop/VDD: 2.2671 % (at most 1.9), 15.9 mV at clkbuf_leaf_12_clk_regs (0.486, 286.2)`` and
  ``drop/VSS: 2.1164 % (at most 1.9), 14.8 mV at g_slice[5].u_slice (59.238, 211.821)``, at 299.99 mW
  (284.70 mW of it the eight slices at the 35.59 mW of their own run). The VDD worst lies at the die's left
  edge, in the short leg, where the bump array's first column stands at x 30 to 38 um; the grid there was not yet
  read further.
- **slack**, functional mode: ``setup/func/SS: -0.2332 ns ...``, from
  ``u_normalize.g_channel[0].u_channel.subnormal_shift[1]_reg/QN`` to
  ``u_normalize.g_channel[1].u_channel.aligned_4[27]_reg/D``, ``1714 of 21467 endpoints miss``. The start is
  the reciprocal's subnormal_shift register (rtl/top/tfu_reciprocal.sv), one register in the RTL, which the
  netlist names after the net of channel 0's port; it feeds the alignment shifter of all four channels. Hold: ``-0.11017 ns`` at SS and ``-0.14608 ns`` at FF, ``norm_out_data[26]_reg/QN to
  u_result_fifo.entry[1412]_reg/D``, 3,714 endpoints at FF; the result FIFO's registers are clocked late (below).
  Setup at FF is met (+24.0 ps), and shift mode meets setup at every corner (+607.0 ps at SS).
- **clocks**: ``port_skew/func/SS/clk: 0.1096 ns (at most 0.04715), u_result_fifo.entry[1410]_reg/CLK at 1.005,
  mean 0.895; 329 of 1176 port registers over`` and ``slew/func/TT: 225.54 ps (at most 60),
  u_normalize.zero_9_reg/CLK; 1667 of 8294 pins over``. The register tree lands late on extracted wires, as
  top-route-09 reads it from the fill port's side.
- **electrical**: ``slew/func/SS: 617 pins over; worst _74825_/B 1.98 ns (at most 0.32)``. That pin is on
  test_mode, which reaches its four loads over 570 um of wire straight from the port: the port has no input
  buffer, since the flow's port buffering leaves out an input under case analysis. Capacitance is over at 6
  pins, worst ``place22521/Y 96.62 fF (at most 92.16)``, a placement buffer that drives 391 um.

Passing groups of note: power (4 of 4, on the routed wires), grid, placement, crossings, gatesim (the bench on
the synthesised and final netlists, the BIST run among them), levels (the slice's run signoff-04 passes on this
GDS and RTL), coverage (99.7% of lines, 99.7% of branches) and mutants (93.3% of 30, 100% of 20 in control
logic). The mutants group's two survivors:

.. code-block:: text

   survivor 4 (all): rtl/top/tfu_normalize_channel.sv:179: bit 22 of '(saved_8[0] & saved_8[1]) | (saved_8[0] &
   saved_8[2])' stuck at 0, in the logic of u_normalize.g_channel[2].u_channel.save_carry
   survivor 25 (all): rtl/common/tfu_clock_gate.sv:9: g_slice[0].u_slice.footprint_banks.g_set[0].g_bank[0].ram.clk
   inverted at pin CLK of g_slice[6].u_slice.weight_store.capture_gate.gate

For survivor 4 the bench gained a case (case 16, commit fa454ae) whose sixteen results lie just above a rounding
midpoint, so that the lost carry rounds each one down; with that mutation in a scratch copy of the RTL the norm
run failed with 8 errors (``got R 4eb2 G 56c2 B 52c9 A 52ca, expected R 4eb2 G 56c2 B 52ca A 52ca``), and on
the RTL every run passed (``signoff --only bench``: 16 of 16). This run's mutants figure predates that case. The
mutants group of CI on commit 73039c4 (the same draw) then listed survivor 25 alone. Survivor 25, an inverted
clock on a weight capture gate, is the survivor that bench-01 lists: in zero-delay simulation it is not seen at
the ports, and it stays a listed miss.

signoff/pending now holds one row for each open group with these figures.
