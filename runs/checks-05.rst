checks-05: the checks across the levels on top-route-23
=======================================================

The project's own checks on the sign-off runs of top-route-23 (top-signoff-06) and of the slice (signoff-07, the
same database as signoff-08), in top-route-22's build folder, four threads each, beside other runs. Figures that
rest on the memories' typical-only timing and abstract power model are estimates.

.. code-block:: text

   make flat-timing     1,273 s   27 passed, 2 failed
   make clock-skew                25 passed, 2 failed
   make flat-ir           882 s   2 passed, 0 failed
   make ir-maps, make activity-map
   make check-scan-shift-top      59 passed, 0 failed (58 chains shifted through all eight slices, 1,920 cycles)
   make check-floorplan-final     21 passed, 0 failed
   make vt-share-final            SLVT 11.1% slice, 8.2% top (at most 35%)

Flat timing, all eight placements linked as netlists with their SPEF (305,917 cells)
-------------------------------------------------------------------------------------

.. code-block:: text

   FAIL setup func SS: WNS -165.2 ps, TNS -2309.0 ps, 15 failing endpoints
   FAIL crossing setup func SS: worst -165.2 ps, slice_control_flags[12]_reg/QN to
        g_slice[7].u_slice/bist.address[7]_reg/D
   PASS hold func SS: WNS 6.3 ps;  crossing hold 41.0 ps;  slice hold 26.0 ps in s7 (alone 21.0 ps, +5.0 ps)
   PASS setup func FF: WNS 147.9 ps;  hold func FF: 5.8 ps;  slice hold 8.3 ps (alone 6.8 ps)
   PASS shift mode at SS and FF: setup 534 ps and 702 ps at least; hold 6.3 ps and 5.8 ps

The one failing family is the path that sign-off reports at s7's pin (-171.6 ps, top-signoff-06). checks-04's
-115.8 ps on fill bits into s4 (slice views without an input slew) no longer appears.

Clock skew, each level alone and flat, SS, TT and FF
----------------------------------------------------

.. code-block:: text

   PASS level difference SS: +28.1 ps at most (against s2), 0 of 6,009 top registers over 30 ps
   FAIL level difference TT: -31.5 ps (against s3, mean 586.2 ps), 23 of 6,009 over
   FAIL level difference FF: -34.3 ps (against s3, mean 481.3 ps), 96 of 6,009 over; s4 reaches -31.5 ps
   PASS crossing skew SS / TT / FF: -35.6 / -33.8 / +37.9 ps against 77.2 ps
   PASS slew flat TT: 59.4 ps at slice_control_flags[14]_reg/CLK, 0 of 37,009 clock pins over 60 ps

checks-04 (top-route-19) had 31, 116 and 230 registers over at SS, TT and FF. The top's tree is balanced at SS
alone; s3's and s4's registers come 25 to 30 ps later than the other slices' at TT and FF.

Flat static IR drop at 1.25 times the virus power (297.2 mW at the virus, 371.6 mW here)
---------------------------------------------------------------------------------------

.. code-block:: text

   PASS VDD 2.21% (15.46 mV) against 3%, worst at s7's bank g_set[1].g_bank[2]
        top grid to the slices' M6 straps 13.68 mV (1.95%), inside a slice 2.43 mV (0.35%)
   PASS VSS 1.91% (13.35 mV) against 3%, worst at s6's bank g_set[1].g_bank[2]
        top grid 11.72 mV (1.67%), inside a slice 1.85 mV (0.26%)

checks-04 had 2.41% and 2.61%. Estimates.

Pictures
--------

Each map gives its scale in mV and its limit in its title: the slice alone (limit 3.5 mV, 0.5% at the virus
power), the top alone (13.3 mV, 1.9%) and flat (21.0 mV, 3% at 1.25 times):

.. image:: checks-05-flat_VDD.png
   :width: 480

.. image:: checks-05-flat_VSS.png
   :width: 480

runs/checks-05-top_VDD.png, checks-05-top_VSS.png, checks-05-slice_VDD.png and checks-05-slice_VSS.png are the
levels alone; checks-05-power_flat.png, checks-05-power_slice.png and checks-05-toggle_slice.png are the virus
run's power density over the L and the slice (worst 8.78 W/mm2) and the slice's toggle rate.
