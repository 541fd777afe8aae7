top-ir-01: early static IR drop of the top grid
===============================================

The top's grid was analyzed on its first floorplan, before the floorplan is frozen, as the design review's
DR-7 asks. Each slice is a current sink at its M6 supply pins, the top's own logic is spread over its rows, and
each rail is fed only at the bumps. The top's share of the specification's IR limit is 1.9% of 0.70 V
(13.3 mV) at the power-virus power. Every figure here is an estimate: the slice is the plan's stand-in
abstract (112 x 112 um), and its power comes from the plan's figures, not from a simulated workload.

The floorplan's netlist is the top's first synthesis, top-synth-01 (39,169 cells, 7,363 flops and 17 clock
gates, 5,424 um2, against 16,000 planned cells), with the slice as a black box. It gives only port and instance
names here. The run is ``make top-ir-early`` (``flow/top/ir_early.tcl``) on ``build/top/3_pins.odb``. OpenROAD's
``analyze_power_grid`` solved each rail at the typical corner's 0.70 V, with the platform's resistances and,
on M8 and M9, 0.4 ohm a square (``set_layer_rc -resistance 0.01``), as sign-off takes them.

Grid and bumps
--------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Joins
   * - M1, M2
     - rails of the top's rows
     - M7 by via stacks
   * - M7
     - 0.544 um, VSS and VDD 5.4 um apart, 10.8 um pitch, over everything
     - the slices' M6 pins (cut pitch 0.078 um)
   * - M8
     - 1.6 um, horizontal, VSS and VDD 4 um apart, 8 um pitch
     - M7
   * - M9
     - 1.6 um, vertical, as M8
     - M8 (cut pitch 0.114 um)

The bumps are 16 um pads on a 48 um array from (32, 24) um, VDD and VSS alternating in both directions: 28 VDD
and 27 VSS pads fit inside the L, one a rail per 4,929 and 5,111 um2 (4,608 um2 on an unbounded array). M8
and M9 straps of each net run 2 um and 6 um from every pad's centre, so each pad is fed at the four points
where its net's M9 and M8 straps cross under it (``signoff/steppe_tfu.sources.toml``, written by
``flow/top/sources.py``). The M7 phase is chosen so that each 12 um channel between long-leg slices holds one
strap of each net across its rows.

Power
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Basis
   * - Memory idle power, a slice
     - 1.40 mW
     - 0.15 mW a 128x64, 0.2 mW the 256x64, the specification's
   * - Memory access power, a slice
     - 11.15 mW
     - the filtering set's four banks and the weight memory every cycle (1.85 and 2.8 mW), and the filling set's
       512 writes for each 992-cycle 31x31 quad (0.52 a cycle)
   * - Logic, a slice
     - 11.54 mW
     - 100 mW of virus logic over the planned 208,000 cells, 24,000 a slice
   * - Slice in all
     - 24.09 mW
     - drawn at the slice's supply pins
   * - Top logic
     - 7.69 mW
     - 16,000 planned cells, spread over the top's 32,409 um2 of rows by area, drawn at each row's taps
   * - Block
     - 200.4 mW
     - 286 mA a rail

The crossbar reads two or three banks of the filtering set a cycle, so four is an upper bound. The case
"full" puts every memory at one access a cycle, the plan's 2.0 and 3.0 mW an instance (152 mW in all).

Results
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Power
     - VDD drop
     - VSS drop
     - Against 1.9%
   * - virus activity, slice pins in pieces
     - 200.4 mW
     - 3.45 mV (0.49%)
     - 2.78 mV (0.40%)
     - within
   * - every memory every cycle
     - 252.0 mW
     - 3.96 mV (0.57%)
     - 3.51 mV (0.50%)
     - within
   * - virus activity, top at 41,465 cells (19.9 mW)
     - 212.7 mW
     - 5.87 mV (0.84%)
     - 3.54 mV (0.51%)
     - within
   * - virus activity, slice pins as whole straps
     - 200.4 mW
     - 12.4 mV (1.77%)
     - 12.5 mV (1.79%)
     - within, by 0.1 points

The solver's own lines for the first case:

.. code-block:: text

   Net              : VDD
   Total power      : 2.00e-01 W
   Supply voltage   : 7.00e-01 V
   Worstcase voltage: 6.97e-01 V
   Average IR drop  : 1.40e-03 V
   Worstcase IR drop: 3.45e-03 V
   Percentage drop  : 0.49 %

   Net              : VSS
   Worstcase voltage: 2.78e-03 V
   Average IR drop  : 1.36e-03 V
   Worstcase IR drop: 2.78e-03 V
   Percentage drop  : 0.40 %

The worst VDD point is the upper right corner of the register file strip, the top's cell farthest from a VDD
bump (the nearest is at (32, 504) um). The worst VSS point is s3, between two VSS bump columns.

.. image:: top-ir-01.png
   :width: 640

The map shows each rail's worst drop in 2 um bins over M2, M6 and M7, VDD left and VSS right, blue at no drop
and red at 3.44 mV. Slices are outlined in grey. Inside a slice only the bins that hold a strap carry a value.

Cause and fix
-------------

The first run gave the slice the stand-in's M6 straps as whole-width pin shapes and read 12.4 mV (1.77%).
``analyze_power_grid`` draws a block's current at the centre of each supply pin shape, so the whole slice
current entered at its centre column and ran along the M6 straps to the nearest M7 straps, up to 4.3 um away.
No cell draws current that way. With each strap given as 20 abutting pieces of 5.6 um, the same metal, the
current enters along the straps and the drop falls to 3.45 mV. Sign-off's IR check uses the same solver, so the
hardened slice's abstract must give its supply pins in pieces too, or the top reads close to its limit.

Not covered
-----------

- The slice's own drop from its M6 pins down (its 0.5% share) is not in these figures.
- The slice is a uniform sink over its straps. The plan expects denser current under the multiply lanes.
- The top's logic is uniform over its rows; its real cells are not placed yet.
- Current density is not judged, and no decap was inserted.
- The run used the stand-in slice abstract. It must be repeated on the hardened slice's abstract.
- The analysis read a Liberty file to set the command units. The flat IR check found later that, in this
  OpenROAD, reading a Liberty file changes the solver's result on the same loads (the slice alone read 132 mV
  with one loaded and 3.1 mV without, sign-off's figure), so these figures are suspect as well as estimates. The
  flat check (``scripts/flat_ir``) reads no Liberty.
