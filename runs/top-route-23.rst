top-route-23: a second ECO stage on top-route-22's routed top
==============================================================

top-signoff-05 left three kinds of miss on top-route-22, each small in count: setup at 6 endpoints (-36.5 ps),
clocks (hclk's port skew 138.4 ps against 125 ps; clock slew at TT over 60 ps at 8 register pins) and signal slew
(87 pins over 320 ps at SS). Read on the extracted wires of its final database (probe sessions at SS, TT and FF),
each has a cause of its own:

.. code-block:: text

   setup    req_data[6] -> u_dispatch.u_buffer.entry[23]: hold_chain HB4xp67 197 ps on the path, hold slack
            126.6 ps at FF; slice_control_flags[12] -> s7's bist_start, -35.7 ps, 550 um in one cycle
   hclk     hclk_root (BUFx12) at (67.0, 429.0) um, 157 um from its pin at (61.1, 586.1): the port's BUFx2
            drove 42 fF, 411 ps of slew at SS; the tree stage set the buffer at the pin and the tree
            builder moved it to the root of its H-tree
            u_regfile.ahb_hrdata[8] hung on the level-one net clknet_1_1_0 (one leaf stage early):
            329 ps against the port registers' 453 to 463 ps at SS
            u_regfile.wdata_lo[1] hung on clknet_1_0_0, whose 21 sinks lie 133 um apart: 220 ps at TT
   clk      7 register pins 60 to 87 ps at TT on two leaves of clock_registers_3 and _4 (106 um wide)
   slew     37 nets driven by a BUFx2 or BUFx3 repeater over about 130 um; 20 fill bits (479 to 510)
            routed down the 6 um gap between s1 and s2 on M3 (130 um, 30 fF, 4.6 kohm; a bit over s1
            on M7 has 15 fF and 1.8 kohm); a few long nets on M3 in the gap between s0 and s1 and
            along the die's left edge, inside s0's margin

The new stage, 6_5_limits (flow/top/eco_limits.tcl, commit 690d69b), works on 6_4_eco's extracted wires at SS,
TT and FF and routes only what it changes. Run by make in top-route-22's build folder (only that stage ran again):

.. code-block:: text

   before: SS setup -35.7 ps, hold 8.3 ps; TT 86.4 / 9.4; FF 131.2 / 6.5
           58 signal nets over 320 ps at SS, 10 register clock pins over 55 ps at TT
   2 delay cells on setup misses made BUFx2_ASAP7_75t_R, 0 kept for hold
   hclk_root moved to its port, 163.1 um
   2 registers hung on a leaf (ahb_hrdata[8] 6.6 um, wdata_lo[1] 9.9 um)
   3 clock nets split (clknet_leaf_5_clock_registers_3, clknet_1_0__leaf_clock_registers_4,
     clknet_leaf_2 of stage_clock[6])
   37 drivers upsized (BUFx2 to BUFx3 .. BUFx24)
   after the changes: 28 signal nets over 320 ps, 0 clock pins over 55 ps; SS setup -28.4 ps, FF hold -2.6 ps
   after sizing and hold repair: SS setup +10.1 ps, hold +10.6 / +10.7 / +10.0 ps (estimate)
   85 cells added or resized, 1,058 nets routed again
   detailed route: 6,565, 298, 145, 35, 18, 18, 0 violations; one DRT-1231 (net _01348_) and one rerun;
   2,011 s in all

The estimate after repair leaves out the changed nets' wires: a net whose connections change loses its SPEF
parasitics in the session.

Final database (flow's own report, build/top/reports/final_slow_*.txt)
-----------------------------------------------------------------------

.. code-block:: text

   SS: setup -171.6 ps at 1 endpoint (slice_control_flags[12] -> g_slice[7].u_slice/bist_start), hold +6.3 ps
   slew at SS: 31 pins over 320 ps, 20 slice input pins over their 100 ps

The one setup miss is the path that stood at -35.7 ps. Sizing on the estimate resized cells along it, and the
stage's route moved two of its repeater nets from M7 onto M3 in the gap between s0 and s1: place36431 to
place36430 went from 15 fF to 31 fF with 102 ps of wire delay and 313 ps of slew, and the path lost 136 ps.

Found: the incremental global route does not keep nets off the gaps
-------------------------------------------------------------------

The stage first closed M2 to M6 in the four gaps between the long leg's slices with region adjustments before
its incremental global route. The fill bits kept their M3 routes in the gap, and nets that it did route again
went down the gaps on M3 and M5 all the same (wire42635's net on M3 at x = 123 um, between s0 and s1). Probe
sessions on the final database that swapped the cells on three such nets and routed them incrementally, with no
setting, with M2 and M3 adjusted to 0.9, with a signal layer range of M4 to M7 and with the gap regions, all
wrote the same guides for them as the database held; so the probes do not show whether any setting reaches the
incremental route, and the router's own notes say that it keeps a changed net's guides where they still cover
its pins. The closing is therefore taken out of the stage and put into the global route's resources
(flow/top/route_resources.tcl, commit de3ddf4), where the region adjustments over the slices already act;
top-route-24 builds on it. Nets that the post-route stages route again still take what the incremental route
gives them.

Sign-off
--------

Its sign-off run is top-signoff-06.
