top-signoff-03: the top's whole sign-off run on the clean route of top-route-19
===============================================================================

The whole sign-off run on the top of top-route-19 (flow of commit cb2b136; the route, the extracted clock balance
and the hold stage all end with no router violation), with the slice of signoff-06, on eight threads beside no
other run:

.. code-block:: text

   make signoff-top SIGNOFF_THREADS=8      (signoff run signoff/steppe_tfu.toml -j 8 --record)

The constraints file was edited in the checkout while the run went on (commit a93a72d, the flow mode only, and
d496c45, two comments moved), so the exceptions group read line numbers from both versions; the sign-off modes'
constraints did not change. Groups as they reported:

.. code-block:: text

   PASS  lock, size, structure, bench, equiv, crossings, design, coverage, placement, gatesim, rtl, grid,
         mutants, macros, parasitics, corners, power, constrained, sdc
   FAIL  lvs          7 of 8 items passed, 530 s     (only: nothing fails under the pending row: remove it)
   OPEN  electrical   7 of 13 items passed, 543 s
   OPEN  slack        40 of 42 items passed, 544 s
   OPEN  clocks       13 of 16 items passed, 1002 s
   FAIL  exceptions   1 of 3 items passed, 1002 s
   OPEN  ir           1 of 2 items passed, 1240 s
   FAIL  routing      6 of 7 items passed, 1546 s    (only: nothing fails under the pending row: remove it)
   FAIL  drc          3 of 4 items passed, 2480 s    (only: nothing fails under the pending row: remove it)
   PASS  levels, goals
   N/A   rebuilt, frozen, antenna, faults, record (19 figures written to runs/signoff.csv, not compared)
   SIGNOFF FAIL steppe_tfu (not signed off): 21 passed; failed: routing, drc, lvs, exceptions; open: ir, slack,
   clocks, electrical

It took 41 minutes, DRC the longest (815 of the die's 4,071 windows of 10 um).

The readings:

- **lvs**, **routing** and **drc** pass on their own items: the GDS's metal and vias trace to every pin with no
  short or open (top-signoff-02: 284 shorts), the route passes the command's routing items, and the deck judges
  no marker on its 815 windows (top-signoff-02: 660 in 15 rules); 541,061 markers lie in the 19 rules that
  stock blocks break too, which the command does not judge. Their pending rows are removed. The trunk's
  double-spacing rule at the layers' own width leaves no width marker.
- **slack**: hold passes at every corner in both modes. Setup misses at SS by 105.2 ps (225 of 21,517
  endpoints, 3.18 ns in all), worst ``u_bist_ctrl.busy_relayed[3]`` to ``held_fail[7]``, and at TT by 16.1 ps
  at one endpoint, ``req_valid`` into ``clock_gate_clone_13``'s enable. The families are top-route-19's.
- **electrical**: 434 pins over the 320 ps slew limit at SS (median 356 ps), none over capacitance. The worst,
  2.74 ns, is at the two far loads of test_mode's net: its input buffer stands by the port at the bottom edge and
  the loads at the top of the short leg, 560 um away, and the flow's constraints held test_mode by case analysis,
  so that repair never saw the net. The flow now leaves test_mode free and untimed (commit a93a72d, not yet run).
  The rest are repeaters on long routed wires.
- **clocks**: clk's port skew passes. hclk's misses by 1.1 ps at one of its 78 port registers
  (``u_regfile.ahb_hrdata[8]``, 312.1 ps against a mean of 438.3 ps, at most 125 ps apart). Clock slew reaches
  115.7 ps at TT against 60 ps at 43 of 8,312 register clock pins.
- **exceptions**: two bounds had their reason above the line that collects their registers rather than above the
  bound (now moved, not yet run again); the fabric reset's bound and hold exception into ``u_fabric_reset_clk``
  match no path in either mode (open).
- **ir**: VDD passes; VSS drops 2.15% against the top's 1.9%, worst 15.1 mV over s7 at (61.8, 489.9) um, with
  each slice at its own run's 35.53 mW (estimates on the memories' abstract power).
