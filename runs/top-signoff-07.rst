top-signoff-07: the sign-off run on top-route-29
================================================

The whole sign-off run on the final database of top-route-29 (the present RTL, commit d6e1c0b, with the 41 um
spine of commit 2ab983a and the slice of signoff-11), in the build folder where the slice's own run signoff-11 lies
(so levels and the slices' power count), started by make once the top's views were written:

.. code-block:: text

   make signoff-top SIGNOFF_THREADS=12     (about 87 minutes; DRC 3,616 s into the run)
   PASS  lock, size, design, bench (16 of 16), structure, equiv, coverage, crossings, rtl, placement, mutants,
         grid, macros, lvs, parasitics, corners, drc, exceptions, constrained, sdc, power, ir,
         routing, levels, goals
   FAIL  gatesim      0 of 24 items passed
   OPEN  electrical   7 of 13 items passed
   OPEN  slack        35 of 42 items passed
   FAIL  clocks       13 of 16 items passed
   SIGNOFF FAIL steppe_tfu (not signed off): 25 passed; failed: gatesim, clocks; open: slack, electrical;
                not applicable: frozen, antenna, rebuilt, faults, record

Against top-signoff-06 (top-route-23, the RTL before commit d6e1c0b):

.. code-block:: text

                                      top-signoff-06           top-signoff-07
   setup at SS                        -171.6 ps, 1 endpoint    -19.4 ps, 5 of 21,763 endpoints
   hold SS / TT / FF                  +6.3 / +7.1 / +7.3 ps    -9.4 / -7.9 / -8.5 ps (1, 1 and 5 endpoints)
   clk port skew (SS)                 36.6 ps                  57.0 ps, 11 of 1,175 port registers (limit 47.2)
   clock slew at TT                   59.4 ps, 0 pins          84.1 ps, 7 of 8,435 pins (limit 60)
   slew over the limit, SS/TT/FF      51 / 14 / 8 pins         81 / 29 / 24 pins
   gate-level simulation              24 of 24                 0 of 24 (one initial state of four fails)
   routing, DRC, LVS                  pass                     pass (routing 6 of 6, drc 3 of 3, lvs 7 of 7)
   IR drop VDD / VSS                  1.39% / 1.70%            1.10% / 1.26% (7.68 / 8.79 mV; estimates)
   power (virus, TT)                  297.2 mW                 155.7 mW (estimate)

- **gatesim**: every test fails at its first clock edge (1 ns) with one of the four initial states: seed 2 on the
  synthesized netlist, in s3, and seed 3 on the final netlist, in s0; all ones and the other seeds pass every
  test. The assertion that fires is pop_in_slot in the slice's tfu_output_register, added with the lone slot's output path (commit d6e1c0b): a pop must find its pixel in its
  slot, unless the slice is in reset. Read in the RTL (not traced): the reset flop beside each slice has no reset
  of its own, and the pop delay chain in tfu_result_order takes its reset through the top's synchronizer, so at
  the first edge both can stand at 1 before either has seen the reset. The slice's own runs drive its reset from
  the bench and never met it. The assertion needs to wait for the slice's first reset; a change to the slice's RTL
  then needs both levels' sign-off runs again.
- **slack**: setup misses at 5 endpoints: fill_slot[1] to the fill buffer's entry[513] (-19.4 ps), behind the
  repeater in the spine and the two hold chain cells that top-route-29 reads on the ECO stage's wires, and paths
  from the fill buffer's read_index register. Hold misses by 9.4 ps at fill_data[508] to the fill buffer's
  entry[508]. No stage after the limits stage repairs them, and the limits stage's estimate (+10.8 ps setup,
  +10.0 ps hold) left out the changed nets' wires.
- **electrical**: slice input pins over their 100 ps (worst s3's fill_data[180], 280.2 ps at SS); the hclk tree's
  level-one net clknet_1_0_0_hclk_root_net, 346.9 um with 18 loads (447.4 ps at TT at its far leaf buffers), which
  no stage repairs; the fill ports' nets that the post-route stages routed again; repeaters of other long nets.
- **ir** and **power**: both pass. The run reads 155.7 mW in all, each slice at the 17.77 mW of signoff-11,
  whose memories are charged by their access energy alone (make memory-power); top-signoff-06 read 297.2 mW with
  each slice at 35.53 mW and the kit's memory views. Both rest on the memories' abstract power model: estimates.
- **clocks**: clk port skew and clock slew at TT, both at fill buffer registers, the clock slew at 7 pins that the
  limits stage's nine leaf splits did not reach.

The gatesim and clocks rows of signoff/pending were written after this run, so it reports both groups as
failed; the slack and electrical rows it read were top-signoff-06's. Figures written to runs/signoff.csv by this
run's --record (power_mw 155.7, setup_slack_ns -0.019403, hold_slack_ns -0.00935, 44,848 cells at synthesis).
