top-signoff-01: whole sign-off run on the globally routed top
=============================================================

The top does not route in detail yet (top-route-02), so its whole sign-off run was made on the database after
global routing, to put every check on the table. The database of top-route-02, with the tree's 68 branch nets
renamed apart from their buffers, went through the flow's own fill stage (``flow/scripts/final.tcl``) and the
top's stream (``flow/top/stream.py``, with the GDS of route-07's slice) into ``build/top_dirty``, and then:

.. code-block:: text

   signoff run signoff/steppe_tfu.toml -D top_database=build/top_dirty/final.odb \
     -D top_gds=build/top_dirty/final.gds -j 8

The ``top_database`` and ``top_gds`` variables of the configuration name these files, and the final ones are the
defaults. The run took 40 minutes, at commit 42c65cd.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 340 s
   PASS  mutants      2 of 2 items passed, 477 s
   FAIL  drc          3 of 4 items passed, 2071 s
   FAIL  levels       1 of 2 items passed, 0 s
   SIGNOFF FAIL steppe_tfu (not signed off): 12 passed; failed: placement, macros, grid, antenna, drc, levels;
   open: routing, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
   record; not applicable: frozen, rebuilt, faults

Every failed group failed on one item alone: a row of signoff/pending under which nothing failed. Placement,
the slices as macros, the power grid, DRC and the levels passed, and antenna has nothing to judge. Those rows are
now gone from signoff/pending.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Function and logic
     - bench, gate simulation with the BIST fault run, equivalence, RTL proof, structure, crossings, coverage
       and mutants (28 of 30, 20 of 20) pass, as in top-logic-01
   * - Placement
     - 65,823 cells placed legally, 8,736 um2 of cells and 112,600 um2 of slices, 31.6% of the die's
       384,929 um2 box, every cell within 12.4 um of a tap
   * - Macros
     - the eight slices inside the die, on grid, apart, supplied, and their LEF, Liberty and model alike
   * - Grid
     - VDD and VSS each in one piece and fed, every supply pin on its net
   * - DRC
     - 0 judged markers on the GDS without signal wires, and 268,092 in rules that stock blocks break too
   * - Levels
     - the slice's run of signoff-03 says PASS on this GDS and RTL; 220,728 cells over both levels
   * - Routing, LVS
     - 67,552 of 67,639 signal nets open, since the database holds global routes only
   * - Timing, power, IR drop
     - cannot run: extraction finds no routed net

What was not run
----------------

No timing, power or IR figure of the top comes from this run, and so the flat timing, flat IR and clock skew
checks, which read the top's run, have no real inputs yet. The DRC passes on a layout without the top's signal
wires, so it says nothing about them.
