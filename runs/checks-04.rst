checks-04: flat timing and clock skew on the clean top
======================================================

The project's own checks across the levels on the slice's sign-off run signoff-06 and the top's run
top-signoff-03 (top-route-19's database), with the scripts of main at commit f74951f (unchanged since
checks-03 for these scripts). The lines below are the checks' own output.

Flat timing (``make flat-timing``, every slice placement as a netlist with its own SPEF, 300,590 cells,
1,016 s): 27 items pass, 2 fail.

.. code-block:: text

   FAIL setup func SS: WNS -115.8 ps, TNS -7461.0 ps, 339 failing endpoints
   FAIL crossing setup func SS: worst -115.8 ps, slice_fill_data[1053]_reg/QN to
        g_slice[4].u_slice/fill_stage.entry[29]_reg/D
   PASS hold func SS: WNS 19.1 ps;  PASS setup func FF: WNS 36.5 ps;  PASS hold func FF: WNS 0.6 ps
   PASS crossing hold func SS: worst 47.7 ps;  PASS crossing hold func FF: worst 0.8 ps
   PASS slice hold shift SS: the block alone 21.0 ps, flat +4.6 ps (placements +4.6 to +5.4 ps)
   PASS slice hold shift FF: the block alone 6.8 ps, flat +1.2 ps (placements +1.2 to +1.5 ps)
   shift mode: setup and hold pass at SS and FF

Flat, the worst path is a crossing into s4 from the fill distribution's per-slice register, which the top alone
times against the slice view's input budget (and passes there); the top's own worst paths (-105.2 ps in
top-signoff-03) are also in the 339.

Clock skew (``make clock-skew``, 515 s): 23 items pass, 4 fail.

.. code-block:: text

   FAIL level difference SS: +55.5 ps from the mean of g_slice[3].u_slice's registers (717.0 ps) to
        u_result_order.g_merge[3].word[51]_reg/CLK, at most 30 either way; 31 of 6042 top registers over
   FAIL level difference TT: +52.6 ps ... 116 of 6042 top registers over
   FAIL level difference FF: +52.2 ps ... 230 of 6042 top registers over
   FAIL slew flat TT: 115.7 ps at u_result_order.g_merge[3].word[51]_reg/CLK (at most 60); 43 of 37000
        clock pins over

The top's registers against the slices': 31 of 6,042 over the 30 ps band at SS (checks-03, the old top: 2,775),
more at TT and FF, where the extracted balance, made at SS alone, does not reach. The worst register is the
same one that sets the clock slew, on a leaf of the result ordering's merge stage.

Flat static IR drop (``make flat-ir POWER_THREADS=8``, all eight placements with their own grids and power, fed at
the bumps, 1.25 times the workload's power, 371.44 mW loaded; memory power from the abstract model, so the
figures are estimates): both rails pass.

.. code-block:: text

   PASS flat ir VDD: 2.41% (16.84 mV) against 3% (21.0 mV) at 1.25 times the workload's power
   PASS flat ir VSS: 2.61% (18.24 mV) against 3% (21.0 mV) at 1.25 times the workload's power
   VDD split: top grid to the slices' M6 straps 2.13%, inside a slice beyond its worst M6 point 0.35%
   VSS split: top grid to the slices' M6 straps 2.39%, inside a slice beyond its worst M6 point 0.23%

The sum passes (checks-03 on the old top: VDD 3.06%, failing), but at this power the top's own share is 2.38% on
VSS against the 1.9% that the specification gives it, as the command found at the virus power (top-signoff-03).
The IR maps were not drawn again.
