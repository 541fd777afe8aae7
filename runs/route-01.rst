route-01 to route-06: routing the slice
=======================================

Global routing (stage ``7_1_grt``, ``flow/scripts/global_route.tcl``) routes signals on M2 to M6 and the clock
on M4 to M6, reports congestion, repairs timing on the routed estimate at SS and FF together and routes the
changed nets again. Detailed routing (``7_2_route``) follows only when global routing ends with no overflow and
with timing met on its estimate. It stops the flow if any violation is left. The final stage places fillers,
connects supplies, writes ``build/slice/final.odb`` and its DEF and reports SS and FF alone on extracted
parasitics. KLayout then streams ``build/slice/final.gds`` with the kit's technology and cell layouts.

Global route timing is the repair session's, with SS and FF loaded together. Paths through the memories rest on
their typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - Global route, WNS / hold after repair
     - Detailed route
     - Outcome
   * - route-01
     - cts-01
     - -2.8 ps / +4.6 ps, no overflow
     - stopped in its first iteration
     - placement had estimated congestion on every layer (place-03)
   * - route-02
     - cts-02
     - -33.6 ps / -5.2 ps, no overflow
     - stopped in its first iteration
     - the scan enable tree, below
   * - route-03
     - fanout limit of 24 at placement too
     - +9.7 ps / +9.9 ps, no overflow
     - not run
     - placement at -224.6 ps, against the goal of -47 ps
   * - route-04
     - cts-03
     - +10.1 ps / +10.0 ps, no overflow, 27.1% of the resources
     - 64 iterations, 6 violations
     - the stacked banks (place-04)
   * - route-05
     - banks apart
     - not run
     - not run
     - placed utilization 55.2% (place-04)
   * - route-06
     - cts-04 on place-04
     - +2.9 ps / +8.7 ps, no overflow, 26.6% of the resources
     - see below
     - final

Scan enable tree
----------------

In route-02 repair at global route reached +10.4 ps, and the incremental routing and legalization that follow
it gave back 44 ps. One family of paths was left failing at SS:

.. code-block:: text

     69   92.2  101.1   48.8 1017.3 v place6319/Y (BUFx10_ASAP7_75t_L)
               185.8   56.1 1073.4 v clone11616/A (BUFx4_ASAP7_75t_R)
     10   13.8   54.5  114.9 1188.3 v clone11616/Y (BUFx4_ASAP7_75t_R)
                54.7    1.7 1190.0 v fill_stage.entry[602]_reg/SE (SDFHx1_ASAP7_75t_L)
                             -32.5   slack (VIOLATED)

``repair_design`` had built the ``scan_en`` tree at placement with the kit's limits, and one BUFx10 drove 69
pins across the pin edge, with 186 ps of slew at the far end. The fill staging flops are also clocked 40 ps
before the mean arrival that the port budget counts from. Repair after the tree and at global route now runs
with a fanout limit of 24 of the flow's own (``REPAIR_MAX_FANOUT``, not in the constraints), and global route
repairs a second time on the rerouted nets. Setting the same limit at placement (route-03), where no timing
repair follows, left the placement at -224.6 ps, so placement keeps the kit's limits.

Detailed route
--------------

route-04 took 14 minutes for its first iteration (6,988 violations), 17 for its second (1,227) and was at 6
from the eleventh iteration to the 64th, all M4 spacing at the abutting banks that place-04 describes.

route-06 routed with no violation left after seven iterations (7,090, 1,023, 788, 11, 1, 1, 0) in 50 minutes.

Hold after routing
------------------

The report on route-06's routed wires at FF showed hold missed on the banks' data inputs. Timing read straight
after ``extract_parasitics`` in the same session gave -26.5 ps on 457 endpoints, but the same wires read back
from their SPEF gave +2.7 ps, and setup at SS +15.1 ps rather than +95.6 ps. The flow's reports and views now
read the SPEF, and sign-off reads its own extraction. ``extract_parasitics`` also drops the router's patches
from the database in memory, and a first repair session that extracted and then routed again stopped with
``checkConnectivity break`` on many untouched nets. Stage ``7_3_hold`` therefore extracts in a session of its
own and repairs hold in a second one that reads the SPEF at SS and FF:

.. code-block:: text

   route_hold: 66 buffers added, 132 nets to route again
   route_hold: 0 violations left, listed in build/slice/reports/route_hold_drc.rpt

Every other cell is locked while the new buffers are legalized, and only the nets that they join lose their
wires before the incremental global and detailed routing. That routing still visits the whole slice: 35
minutes, with 278, 210, 205 and then 0 violations.

Final figures
-------------

Timing at SS and FF, each corner alone, on the extracted wires of ``build/slice/final.odb`` read from SPEF,
in the functional mode (``flow/scripts/report_timing.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Setup WNS
     - +15.1 ps
     - +156.2 ps
   * - Hold WNS
     - +12.9 ps
     - +4.9 ps
   * - Failing endpoints
     - 0
     - 0

Global routing of route-06 ended with no overflow (26.6% of the resources, 260,384 um of wire). Detailed
routing and the hold repair left no violation and ``check_antennas`` found none. The final database has 32,709
cells, 7,914 um2 of cells (58% with the memories), 14.3% SLVT, and fillers of each flavour in every gap.

.. image:: route-06.png
   :width: 480

.. image:: route-06-detail.png
   :width: 480

The first picture shows the routed slice on M1 to M6: the two bank columns with the M5 and M6 straps over
them, the weight memory at the bottom centre, and the denser straps over the lanes. The second shows 5 um of the
multiply lanes above the weight memory.

What was not run
----------------

No metal-only fix of route-04's six violations was tried, because the pins of the memories cannot move. No
antenna repair was needed or possible: the kit's technology LEF has no antenna rules and no diode cell, and
``check_antennas`` found nothing. The flow's reports time only the functional mode.
