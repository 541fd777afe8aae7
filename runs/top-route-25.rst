top-route-25: the top with each slice's spine flags in flops of their own (partial)
====================================================================================

A clean clone of commit 4d638ff with an empty build folder: the slice of signoff-09, then the checkout moved to
commit 732c9fd before the top's synthesis. That commit gives the spine's weight-write and BIST-start flags a flop
for each slice (rtl/top/tfu_spine_fanout.sv). Four threads for the stages, eleven for the detailed route, beside
other runs (a CI run, the function checks of the next commit and top-route-26's stages).

Why
---

top-signoff-06 missed setup at one endpoint, s7's ``bist_start`` (-171.6 ps at SS), and flat timing at 15
endpoints of the same family (-165.2 ps). The synthesized netlist of the RTL before 732c9fd shows the cause: the
flag flops of slices 2, 3, 4, 6 and 7 hold the same value, and synthesis merged them into one flop,
``slice_control_flags[12]_reg`` for ``bist_start`` and ``slice_control_flags[10]_reg`` for ``wgt_valid``, each
driving five slices in both legs of the L. The placement rule that holds a register beside the slice that it
faces could not apply to it. With the keep attribute the netlist has 15 flag flops in the chains (7 before), and
a trace from every slice input pin back through buffers to its register finds no other register that serves more
than one slice beyond the designed leg registers (fill data and command words, one for each leg) and the hub's.

.. code-block:: text

   global_place: set 52 registers that face a single slice beside its pins     (42 in top-route-19 to -24)

Stages
------

.. code-block:: text

   synthesis              44,526 cells, 54 s
   placement              setup -19.4 ps at SS on placement estimates (goal -47 ps)
   tree                   target 744.6 ps, 0 of 8,077 registers more than 30 ps from the mean (estimate)
   tree repair            setup +7.9 ps, hold -4.0 ps (148 hold buffers)
   global route           overflow 3 (M3, M4 and M5, one unit each; top-route-24: 1), 1,607,393 um, 585 s
   balance on its routes  slices' registers at 836.7 ps, top registers 820.3 to 906.9 ps, 59 of 8,077 more
                          than 30 ps from the slices' mean
   repair on its routes   setup -252.3 ps before (TNS -40,640.9 ps), -40.7 ps after (TNS -1,411.3 ps);
                          985 buffers on 860 slew misses, 167 more, 1,952 cells resized
   detailed route         63,853 violations after its first iteration and 28,128 after its second
                          (top-route-24: 32,573 and 7,089), 89 minutes for the two on eleven threads; stopped in
                          its third, since the RTL of commit 46002bb replaces this netlist (top-route-26)

s7's flags on the repaired global routes (probe session at SS, the flow's constraints):

.. code-block:: text

   g_slice[7].u_slice/bist_start    +242.2 ps     (top-signoff-06: -171.6 ps on the final database)
   g_slice[7].u_slice/wgt_valid     +264.7 ps
   g_slice[4].u_slice/bist_start    +546.7 ps

The new worst family
--------------------

All 40 worst endpoints of the repaired global routes are in the normalizer's channels 1 to 3, launched from the
one reciprocal register that feeds all four channels' product rows:

.. code-block:: text

   u_normalize.g_channel[0].u_channel.reciprocal[4]_reg -> u_normalize.g_channel[2].u_channel.saved_8[31]_reg
   -40.7 ps at SS; 24-load fan-out buffer, 117.4 ps in one BUFx12f's wire across the normalizer; launch clock
   927.4 ps against the capture's 798.7 ps (48.7 ps of it shared)

Commit 46002bb gives each channel a copy of that register; top-route-26 builds it.
