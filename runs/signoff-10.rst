signoff-10: the slice with its new output path and the memories' power copy
============================================================================

The slice from an empty build folder at commit e84aa3e, with the lone-slot output path of commit d6e1c0b (run
bench-03) and the memories' run-time Liberty of commit e497e27, on the pinned thread counts:

.. code-block:: text

   make slice-views; make signoff-slice SIGNOFF_THREADS=4
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst place4662/A 0.3562 ns (at most 0.32), place4661/A 0.345 ns (at most 0.32)
   SIGNOFF FAIL tfu_slice (not signed off): 27 passed; failed: electrical

Every other group passed: setup +12.6 ps at SS, hold +3.6 ps at FF, 23,903 cells at synthesis, 219,420 um of
wire, a die of 15,365 um2 (at most 15,600), IR drop 0.375% VDD and 0.357% VSS. The slice's
mutant draw leaves the three known survivors (11, 28 and 95). The synthesized slice has four more clock gates
than before, one a pixel slot and one for the held weight sum.

Cause of the slew miss. Both pins are the inputs of the two hold-band buffers that feed ``wd_in[3]`` of bank 0 of
set 0. Their net runs about 160 um from an AO21x2 at (51.4, 107.5) um down to the banks at y = 12.4 um. Repair ran
on the global route's estimate, where the net stayed under the 320 ps limit; on the extracted wires it is 356 ps
and 345 ps. The flow's own extraction reads the same two pins.

A fix was tried and taken back. The hold stage on the routed slice (flow/scripts/route_hold.tcl) was made to count
slew misses on the extracted wires as it counts hold misses, and to run repair_design with a 10% slew margin when
there are any (commit 217678d). On this routed slice it inserted two buffers on the net, legalized them, and
removed the wires of the 21 nets on and beside them. The incremental detailed route then found 306 violations in
its first iteration and 253 in its third, about 15 minutes an iteration, and stopped there:

.. code-block:: text

   [ERROR DRT-1231] Pin accumulator.g_pixel\[3\].stored\[74\]_reg/SI does not have access point
   Error: route_hold.tcl, 117 DRT-1231

That is the failure for which the stage already keeps a routed slice without hold misses as it is (run route-07):
a cell added beside routed flops covers a neighbour's access point. The stage was returned to commit e84aa3e's,
so that make builds the slice to its end again, and the miss stays open in signoff/pending. The repair has to move
ahead of the detailed route, for example a tighter slew target for the bank data nets at the global route's repair,
or the buffers placed in the hold band before the route.

Power under the virus run, at TT between 4,365 and 4,848 ns, with the memories' run-time Liberty:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-09, the kit's memory views
     - signoff-10
   * - Slice power
     - 35.53 mW
     - 17.76 mW
   * - Memories
     - 28.4 mW (signoff-02, the same workload)
     - 10.66 mW: 8 banks 6.45 mW from their accesses and 1.20 mW idle, weight memory 2.81 mW and 0.20 mW
   * - Other cells
     - about 7 mW
     - 7.10 mW (clock 2.16, sequential 2.50, combinational 2.44)
   * - IR drop, VDD and VSS
     - 0.450%, 0.355% (signoff-05)
     - 0.375%, 0.357%

The memories' 10.66 mW matches the specification's estimate of 10.7 mW for the virus workload (section Power).
