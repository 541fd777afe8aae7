signoff-05: the slice at the specification's utilization
========================================================

The routed slice of signoff-02 to signoff-04 filled 57.5% of its core against the specification's 53%. Its
floorplan had sized the core for 53% of the cells that it counted, and the tree, repair, hold buffers and taps
then added 18% to them (3,575 to 4,210 um2). The floorplan now sizes the core for 1.18 times its cells plus the
memories at 53% (CELL_GROWTH in ``flow/config/tfu_slice.mk``), and the floorplan check counts that growth on
databases from before the tree, so that CI still judges the placed slice against the target.

.. code-block:: text

   floorplan: cell area 3519.9 um2, memory area 3591.5 um2, 764 pins
   floorplan: 757 port buffers to come, 55.2 um2
   floorplan: routed cells expected at 4218.7 um2 (1.180 times)
   floorplan: die 123.606 x 123.660 um, core 121.446 x 121.500 um
   floorplan: utilization 48.6% of the core now, 52.9% expected once routed

The run is ``make slice-final``, ``make slice-views`` and ``make signoff-slice`` from synthesis, on four threads,
at commit 2975481's slice flow. The memory arrangement and the pin edge are unchanged. Detailed routing took
80 minutes and reached no violation in its seventh iteration (7,106, 1,139, 724, 19, 2, 2, 0). Hold was met on
the routed wires, and nothing was repaired.

.. code-block:: text

   PASS tfu_slice utilization: 52.5% of 14756 um2 (cells, taps and memories; 223893 fillers left out), target 53% +- 2 points
   SIGNOFF PASS tfu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   drop/VDD: 0.44971 % (at most 0.5), 3.15 mV at footprint_banks.g_set[0].g_bank[3].ram.ram_clock_buffer
   port_skew/func/SS/clk: 0.017378 ns (at most 0.04715)
   slew/func/TT: 38.195 ps (at most 60)

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-02 and -04
     - signoff-05
   * - Die
     - 118.476 x 118.800 um, 14,075 um2
     - 123.606 x 123.660 um, 15,285 um2 (goal at most 15,600)
   * - Utilization, routed
     - 57.5%
     - 52.5%
   * - Setup at SS, hold at FF
     - +15.6 ps, +6.3 ps
     - +22.0 ps, +6.8 ps
   * - IR drop, VDD and VSS
     - 0.466%, 0.447%
     - 0.450%, 0.355%
   * - Clock skew at port registers, clock slew
     - 17.8 ps, 46.0 ps
     - 17.4 ps, 38.2 ps
   * - Power
     - 35.59 mW
     - 35.53 mW

The memories' timing views are typical only and their power is the kit's abstract model's, so the figures
through them are estimates. The top was then moved to this slice (top-route-13).
