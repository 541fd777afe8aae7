signoff-01: first sign-off run on the routed slice
==================================================

``signoff run signoff/tfu_slice.toml --only timing,layout`` ran on route-06's ``build/slice/final.odb`` (commit
42388ec). The function, logic, decks and project groups were left out of this run, so it says nothing of gate
simulation, equivalence, DRC or LVS. Every timing arc through a memory rests on its typical-only view with the
10% derate, so the slacks are estimates.

.. code-block:: text

   clocks port_skew/func/SS/clk fail 0.054019 ns (at most 0.04715), bist.mismatch[7]_reg/CLK at 0.3395,
          mean 0.2855; 9 of 3577 port registers over
   clocks slew/func/TT fail 142.25 ps (at most 60), bist.mismatch[1]_reg/CLK; 1 of 3577 pins over

Every other check that ran passed, antenna aside, which has nothing to judge since the kit has no antenna
rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, functional mode
     - +15.1 ps
     - +111.4 ps
     - +156.2 ps
   * - Hold slack, functional mode
     - +12.9 ps
     - +13.1 ps
     - +4.9 ps
   * - Mean clock arrival at port registers
     - 285.5 ps
     - 206.1 ps
     - 161.4 ps
   * - Port skew, worst register
     - 54.0 ps
     - 50.8 ps
     - 48.9 ps

Power was 34.9 mW, 28.5 mW of it in the memories, and the static drop 0.443% on VDD and 0.427% on VSS against
the slice's share of 0.5%. This run's power came from the sustained run (``test=sustained``), because the
configuration did not yet name a workload. The configuration now names the power-virus run (``test=virus``)
and its busy window, so later figures come from the virus.

Diagnosis
---------

Both misses are on the BIST's mismatch flops, the only port registers on the ungated part of the tree. The tree
builder hung ``bist.mismatch[1]_reg`` straight on a first-level branch buffer, whose wire to it ran as far as
the branch's, and it balanced the ungated registers against the clock gates' branches with a chain of five
delay buffers that overshot by about 50 ps once routed.

Fix
---

``flow/scripts/clock_tree.tcl`` now gives every branch buffer that drives flops a leaf buffer of its own among
them, and shortens each delay chain by as many buffers as its registers arrive after the mean of all registers
on placement estimates. On the new tree (commit c3fe712) the worst clock pin slew at TT is 38 ps on placement
estimates (53 ps on the old tree), one of the five delay buffers and one on a gate's branch were removed, and
the ungated registers arrive 7.5 ps after the gated ones (26 ps on the old tree).
