top-route-27: the top on the slice with the new output path
===========================================================

The top flow of commit e84aa3e on the slice views of signoff-10, started by make top-route-global once the views
were written, in the build folder of signoff-10. It was stopped in its global route after 35 minutes, when the
slice's sign-off found two slew misses and a repair in the slice's hold stage was tried (signoff-10), since new
slice views would change every top stage's inputs. The repair failed and was taken back, so signoff-10's views
stand and the stages up to the tree are valid for them.

What it reached:

- Synthesis: 44,856 cells (44,848 counted by the Vt share script, 13.1% SLVT), against 44,636 on the RTL of
  commit 46002bb (top-route-26). The order queue grows from 24 to 32 entries and result ordering counts two
  announced quads a slice.
- Floorplan: the slice is 123.714 x 124.200 um (123.606 x 123.660 um before), so the L grows to 684.126 x
  588.600 um, a bounding box of 402,677 um2 against the bound of 430,000 um2. The long leg's channels narrow from
  5.994 to 5.886 um, since its slices stay on the 129.6 um strap pitch; the short leg's stay 11.880 um.

  .. code-block:: text

     floorplan: die polygon 0.0 0.0 684.126 0.0 684.126 158.49 123.714 158.49 123.714 588.6 0.0 588.6
     floorplan: channel s0/s1 5.886 um
     floorplan: channel s0/s5 11.880 um

- Fill pins: 521 on M7 at y = 158.490 um, from x = 130.192 to 252.688 um, at least 0.192 um apart.
- Placement: -18.8 ps at SS on the ideal-clock estimate (TNS -18.9 ps), against -140.2 ps on top-route-26.
- Tree and its repair: 3 of 8,183 registers more than 30 ps from the slices' latency; setup +10.8 ps and hold
  -5.5 ps at SS after repair (top-route-26: +6.2 ps and +8.9 ps), with 956 buffers on 609 nets and 24 hold
  buffers. Stage times in seconds: synthesis 50, power grid 272, global placement 574, detailed placement 100,
  tree 214, its repair 302.
- Bumps: make top-sources on its power grid writes the same 30 VDD and 30 VSS pads and feed points as before;
  only the floorplan line in the header of signoff/steppe_tfu.sources.toml changes.

Nothing was routed. The next run goes on from the tree stage's database on the slice views of signoff-10, or starts again from synthesis if a later slice run changes them.
