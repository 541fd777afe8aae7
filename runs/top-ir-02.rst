top-ir-02: the top's mesh and bumps against the VSS drop of top-signoff-03
==========================================================================

The sign-off run top-signoff-03 measured the top's own drop at 2.15% on VSS (15.1 mV at s7, against the top's
share of 1.9%, 13.3 mV) and 1.59% on VDD (11.2 mV at s6), with each slice at its own run's 35.53 mW. Every slice
stood within 1 mV of the worst on VSS (s4 15.05, s1 14.70, s5 14.61 mV). So the cause is common to the grid, not
to one corner of the L, and the bump array's registration to the L's edges alone would not reach it.

How the command loads a slice
-----------------------------

In the command's current file, each slice draws its current at the middle of each of its M6 supply pins
(x = 61.803 um inside the slice), and the current runs along the M6 pin to the nearest M7 strap of its net. The
M7 straps stand at 2.704 um mod 5.4 um, VSS first; every slice sits on the same phase, since the long leg's slices
are 129.6 um (twelve steps of one net) apart. The VDD strap stands 0.3 um from that point and the VSS strap 5.1 um,
and that explains most of VSS's 3.9 mV over VDD.

Method
------

``flow/top/ir_early.tcl`` (the early analysis of ``make top-ir-early``) on top-route-19's floorplan (RTL
fc8fe8f838ae), each variant's grid drawn by a copy of ``flow/top/pdn.tcl`` with the one change, its bump points
written by ``flow/top/sources.py``, in a scratch folder. The slice power is the plan's estimate (24.09 mW, 12.55
of it memories from their abstract model) and the top's 44,548 cells take 21.42 mW, 214.2 mW in all. All figures
are estimates and read lower than sign-off's by the ratio of the slice powers: the baseline gives 10.22 mV where
the command gave 15.08 mV. Only the differences between rows are used.

.. list-table:: Worst drop by variant (early analysis, mV; the top's share is 13.3 mV)
   :header-rows: 1

   * - Variant
     - VDD
     - VSS
     - Feed points VDD / VSS
   * - baseline: M8/M9 1.6 um at 8 um, first pad at (32, 24) um
     - 7.45
     - 10.22
     - 120 / 120
   * - first pad at (14, 24) um, three columns in the short leg
     - 7.02
     - 10.48
     - 136 / 140
   * - first pad at (14, 46) um, rows through the long leg's middle as well
     - 6.50
     - 9.90
     - 136 / 140
   * - first pad at (18, 40) um
     - 7.00
     - 9.96
     - 136 / 140
   * - M8/M9 1.96 um at 8 um
     - 6.27
     - 9.19
     - 120 / 120
   * - M8/M9 0.96 um at 4 um
     - 6.70
     - 8.58
     - 270 / 480
   * - M8/M9 1.96 um at 6 um, VDD centred on its pads
     - 4.34
     - 8.34
     - 270 / 120
   * - as above, first pad at (14, 46) um
     - 4.00
     - 8.20
     - 306 / 140
   * - M8/M9 1.96 um at 6 um, VSS centred on its pads
     - 5.36
     - 7.32
     - 120 / 270
   * - **M8/M9 1.6 um at 6 um, VSS centred on its pads (taken)**
     - **6.51**
     - **8.04**
     - 120 / 270
   * - M7 phase set so that each slice's middle lies halfway between a VSS and a VDD strap (8 um mesh)
     - 9.66
     - 11.09 (at the short leg's top right corner)
     - 120 / 120
   * - the same phase with M8/M9 1.96 um at 6 um, VSS centred
     - 7.84
     - 7.50
     - 120 / 270

Reading
-------

* Moving the array gains at most 0.3 mV on VSS and 1 mV on VDD. The array stays at (32, 24) um.
* The mesh's pitch counts most. At 6 um, the net centred on its pads is fed at three straps each way (nine points a
  pad), and the other at two. VSS takes the centred phase, since it is the rail over its share.
* Straps of 1.96 um would gain another 0.7 mV on VSS. The deck's largest M8/M9 width is 2 um, but only 1.6 um has
  passed its checks on this design, so 1.6 um stays.
* A new M7 phase only moves the drop from one rail to the other, and it takes the strap off the short leg's right
  edge.

Expected at sign-off, scaled by the baseline's ratio: VSS 15.08 x 8.04 / 10.22 = 11.9 mV (1.69%), VDD
11.16 x 6.51 / 7.45 = 9.8 mV (1.39%). This is an estimate until the sign-off run of the next top.
