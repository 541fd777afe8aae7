checks-03: the project's own checks on both levels' final databases and sign-off runs
=====================================================================================

The project's own checks on the slice of signoff-04 and the top of top-route-09 (the route cut to two of its 64
iterations) with its sign-off run top-signoff-02, with the scripts as of commit 73039c4. The lines below are the
checks' own output.

.. list-table::
   :header-rows: 1

   * - Check
     - Inputs
     - Result
   * - Scan shift, slice (``make check-scan-shift LEVEL=slice``)
     - build/slice/final.odb
     - 7 passed: six chains shift as the flow lists them, no scan flop off a chain
   * - Scan shift, top (``make check-scan-shift LEVEL=top``)
     - build/top/final.odb, the slice's final.odb in each placement
     - 59 passed: 58 chains through the top and the eight slices, 8,277 top flops chained
   * - Four-state reset simulation (``make check-reset-x``)
     - the RTL
     - 9 passed
   * - Floorplan, utilization and gaps (``make check-floorplan-final``)
     - both final databases
     - 20 passed, 1 failed: the slice's utilization, 57.5% against 53% +- 2 points
   * - SLVT share (``make vt-share-final``)
     - both final databases
     - 12.9% slice, 8.9% top (5,272 of 59,266 cells), against 35%
   * - Flat timing (``make flat-timing``)
     - both sign-off runs' netlists and SPEF, all eight placements as netlists
     - fails: setup -286.3 ps at SS (functional), hold -137.9 ps at SS and -146.1 ps at FF; inside each slice
       hold is +22.6 ps at SS and +6.3 ps at FF, as the slice alone
   * - Clock skew (``make clock-skew``)
     - both sign-off runs, the slice's views
     - 20 passed, 7 failed: top registers up to 153.6 ps after a slice's registers at SS; clock slew 225.5 ps
   * - Flat static IR drop at 1.25 times the virus power (``make flat-ir``)
     - both sign-off runs, 374.99 mW
     - VDD 3.06% (21.40 mV) fails against 3%; VSS 2.46% (17.19 mV) passes
   * - IR maps and activity map (``make ir-maps activity-map``)
     - both sign-off runs and the flat analysis
     - pictures below

Two checks needed changes before they could read final databases, each in its own commit:

- The floorplan check counted fillers as cells (95.3% utilization for the slice) and failed every routed
  database on its layer check. Fillers are now left out of utilization and the hold bands, and a routed signal
  net fails only with a wire or via above the level's top layer; new test cases (a wire on M7 fails, one on M6
  passes, fillers leave the utilization unchanged) pass with the rest, 22 in all (commit 30fa0a6).
- The scan shift check wrote every filler into its netlists (775,150 at the top) and Icarus ran past its 900 s
  time-out twice, which the check reported as a failure (``FAIL scan shift: the check cannot run: the
  simulation ran past its time-out of 900 s``). Physical-only cells are now left out, and the top may take
  3,600 s; its test file passes (5 passed) (commit 73039c4).

Flat timing
-----------

.. code-block:: text

   FAIL setup func SS: WNS -286.3 ps, TNS -175302.3 ps, 2448 failing endpoints
   FAIL hold func SS: WNS -137.9 ps, TNS -107641.5 ps, 2211 failing endpoints
   FAIL crossing setup func SS: worst -286.3 ps, slice_control_flags[11]_reg/QN to g_slice[3].u_slice/window_control.wbase[13]_reg/D
   FAIL crossing hold func SS: worst -81.9 ps, g_slice[0].u_slice/output_register.out_wsum[1]_reg/QN to u_result_order.g_merge[2].word[1]_reg/D
   PASS slice hold func SS: worst 22.6 ps in g_slice[3].u_slice ... the block alone 22.1 ps, so flat differs by +0.5 ps
   PASS setup func FF: WNS 50.7 ps, TNS 0.0 ps, 0 failing endpoints
   FAIL hold func FF: WNS -146.1 ps, TNS -187741.7 ps, 3930 failing endpoints
   FAIL crossing hold func FF: worst -118.8 ps, g_slice[1].u_slice/out_done_reg/QN to u_result_order.g_done[1].u_relay.stage[0]_reg/D
   PASS setup shift SS: WNS 607.0 ps, TNS 0.0 ps, 0 failing endpoints
   FAIL hold shift SS: WNS -137.9 ps, TNS -107638.5 ps, 2210 failing endpoints

Flat setup at SS is 53 ps worse than sign-off's top alone (-233.2 ps), on a path that sign-off times into the
slice's Liberty view: a top register drives slice 3's window base across the long leg. The worst hold path, the
fill port into the input buffer, is the one that top-route-09 reads: the top's register tree lands late on
extracted wires.

Clock skew
----------

.. code-block:: text

   FAIL level difference SS: +153.6 ps from the mean of g_slice[1].u_slice's registers (812.9 ps) to
        slice_pop[1]_reg/CLK, at most 30 either way; 2775 of 6042 top registers over
   FAIL crossing skew SS: -161.1 ps from slice_pop[1]_reg/CLK to g_slice[1].u_slice/output_full_reg/CLK
        (g_slice[1].u_slice port out_pop), at most 77.2 either way; 1783 of 12261 pairs over
   FAIL slew flat TT: 225.5 ps at u_normalize.zero_9_reg/CLK (at most 60); 1667 of 36982 clock pins over
   PASS slew slice clock pins TT: 24.6 ps at g_slice[7].u_slice/clk (at most 60); 0 of 8 clock pins over

The same lateness at TT (+147.1 ps) and FF (+143.6 ps): the top's tree was balanced on placement estimates of
M5 wires, and on the extracted leaves of M2 and M3 its registers land up to 154 ps after the slices'
(top-route-09).

Flat IR drop
------------

.. code-block:: text

   flat_ir: loaded 308706 cells with 374.99 mW
   flat_ir: VDD worst drop 21.40 mV, 3.06% of 0.70 V, at delaybuf_23_clk (0.5, 291.1) um, over 1083856 cell pins
   flat_ir: VDD split: top grid to the slices' M6 straps 15.07 mV (2.15%), inside a slice beyond its worst M6
            point 2.44 mV (0.35%), top cells 21.40 mV (3.06%)
   FAIL flat ir VDD: 3.06% (21.40 mV) against 3% (21.0 mV) at 1.25 times the workload's power
   flat_ir: VSS worst drop 17.19 mV, 2.46% of 0.70 V, at g_slice[6].u_slice/footprint_banks.g_set[1].g_bank[2].ram.ram (109.0, 352.2) um
   PASS flat ir VSS: 2.46% (17.19 mV) against 3% (21.0 mV) at 1.25 times the workload's power

The VDD worst is a buffer of the clock's pad chains (delaybuf_23_clk), which the tree stage placed on the short
leg's left edge at y 291 um, 0.5 um from the die's edge and about 30 um from the first column of bumps; the
top's own sign-off run finds its VDD worst beside it (clkbuf_leaf_12_clk_regs at (0.486, 286.2), top-signoff-02).
Most of the drop is the top's grid: 15.07 mV of the 21.40 reach the slices' M6 straps. At the left edge the
first VDD straps on M5 to M7 stand at x 7.15 to 7.65 um (``build/top/2_pdn.odb``, read by a script that is no
part of the flow), so the cells from x 0 to 7 um draw their current along the M1 and M2 rails alone. Inside the
slices the drop stays under 17.2 mV. The memories' power is the kit's abstract model's, so these figures
are estimates.

.. image:: checks-03-flat_VDD.png
   :width: 480

.. image:: checks-03-flat_VSS.png
   :width: 480

.. image:: checks-03-power_flat.png
   :width: 480

Each rail alone at each level (the top's run alone, the slice's run alone): runs/checks-03-top_VDD.png,
checks-03-top_VSS.png, checks-03-slice_VDD.png and checks-03-slice_VSS.png.
