signoff-02: whole sign-off run on the routed slice
==================================================

``signoff run signoff/tfu_slice.toml -j 4 --record`` ran every group on route-07's database, GDS and views
(commit 2333b07, slice RTL 7eb3f5ded3e0), with the power-virus run as the workload. It took 18 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 335 s
   PASS  clocks       10 of 10 items passed, 711 s
   PASS  gatesim      24 of 24 items passed, 1057 s
   PASS  drc          3 of 3 items passed, 1064 s
   PASS  mutants      2 of 2 items passed, 1100 s
   SIGNOFF PASS tfu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The slice is signed off. The kit has no antenna rules, the configuration freezes and rebuilds nothing, lists no
goal or fault, and the slice holds no hardened block. This run wrote the first runs/signoff.csv, so the record
check had nothing to compare yet. Paths through the memories rest on their typical-only views with the 10%
derate, so the slacks are estimates, and the memories' power comes from the kit's abstract model.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-01 (route-06)
     - signoff-02 (route-07)
   * - Setup slack, SS
     - +15.1 ps
     - +15.6 ps
   * - Hold slack, FF
     - +4.9 ps
     - +6.3 ps
   * - Port skew, worst register, SS
     - 54.0 ps (limit 47.2)
     - 17.8 ps
   * - Clock pin slew, TT
     - 142.3 ps (limit 60)
     - 46.0 ps
   * - Mean clock arrival at port registers, SS
     - 285.5 ps
     - 282.2 ps
   * - Power
     - 34.9 mW, sustained run
     - 35.6 mW, virus run (28.4 mW in the memories)
   * - Static drop, VDD and VSS
     - 0.443% and 0.427%
     - 0.466% and 0.447% (limit 0.5%)
   * - Cells, placed and at synthesis
     - 32,709
     - 31,171, and 23,899 at synthesis
   * - DRC markers judged
     - not run
     - 0, and 18,106 in 13 rules that stock blocks break too

Gate simulation ran all twelve bench runs, the BIST run among them, on the synthesized and on the final netlist
from three random starts and from all ones, and every run passed. Coverage was 99.3% of lines and 99.1% of
branches (the uncovered pair is a BIST branch at ``rtl/slice/tfu_bist.sv`` lines 125 and 126).

Mutants
-------

The slice's own draw caught 26 of 30 and 18 of 20 in control logic, at the bars of 26 and 14. Six survived:

.. code-block:: text

   6   rtl/slice/tfu_bist.sv:106: bist.mismatch[0] stuck at 0
   12  rtl/slice/tfu_weight_store.sv:53: weight_store.write_word[61] stuck at 1
   21  rtl/slice/tfu_footprint_banks.sv:43: bist.test_write stuck at 1 in 'test_active ? test_write : fill_here'
   28  rtl/slice/tfu_multiply_lanes.sv:52: adder_tree.rst_n stuck at 1 in 'if (!rst_n) begin'
   95  rtl/slice/tfu_bist.sv:81: bist.compare_valid stuck at 0
   96  rtl/slice/tfu_bist.sv:45: 'element == 3'd0' stuck at 0, in the logic of bist.single

Four of them are in the BIST: no bench run sees a memory that fails, so a BIST that never reports a mismatch
passes every run. They call for better tests, not changes to the design.
