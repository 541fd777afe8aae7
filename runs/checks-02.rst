checks-02: the project's own checks on the routed slice and the top's tree
===========================================================================

The project's own checks cover what the sign-off command does not: scan shift through every chain, the
four-state reset simulation, the floorplan and scan targets, the SLVT share, flat timing across all eight
placements, clock skew across the levels, and the flat static IR drop. This record gives what each one gave
at commit 66d6a88 and on which database.

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Result
   * - Scan shift, slice (``make check-scan-shift LEVEL=slice``)
     - route-07's final netlist
     - 7 passed: six chains of 596 flops shift as the flow lists them, no scan flop off a chain
   * - Scan shift, top (``scripts/scan_shift.py``)
     - the top's tree database (top-cts-02), with the slice's final netlist in each placement
     - 59 passed: 58 chains through the top and the slices, longest 892 stages, 8,277 top flops chained
   * - Four-state reset simulation (``make check-reset-x``)
     - RTL with the bench's fault package
     - 9 passed
   * - Floorplan and scan targets (``make check-floorplan``)
     - the top's tree database
     - 9 passed; the 58 chains now followed through the slices
   * - SLVT share
     - route-07, top-cts-02
     - 12.9% and 8.3%, against 35%
   * - Flat timing, clock skew, flat IR drop
     - none
     - not run: the top has no routed database and no sign-off run to read

The floorplan check now follows a chain that leaves a slice from the slice's scan input of the same number. A
copy of the top's database with ``g_slice[3].u_slice/scan_in[2]`` disconnected fails it:

.. code-block:: text

   FAIL steppe_tfu scan chains: 58 chains, longest 893 flops (limit 1000), 8277 of 8277 scan flops chained;
   scan_out[20] stops at an unconnected pin after 0 flops

The scan shift simulation needed two changes for the routed databases. It reads the memories' ports from their
Liberty, since Yosys cannot parse the memory models' fault hooks, and it passes over the clock tree's dummy
loads, whose outputs drive nothing. The top's run used a copy of the tree's database whose 68 branch nets were
renamed apart from their buffers (top-logic-01), since the netlist reader stops on a net and a cell of one name.

Flat timing, clock skew and flat IR drop have their own tests, which pass on small good cases and fail on each
damaged one (``tests/test_flat_timing.py``, ``tests/test_clock_skew.py``, ``tests/test_flat_ir.py``). Runs on
development inputs (the slice's sign-off run, the top's placed or tree database without parasitics, and an
estimate of the top's power) gave a flat drop of 2.46% on each rail at 1.25 times the virus power, and showed
the top's registers that talk to a slice 137 to 243 ps before that slice's registers on an earlier tree. Those
are estimates, and neither is a result of the check.
