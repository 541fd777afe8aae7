bench-03: a lone slot at small kernel sizes
===========================================

A lone slot, with no traffic on the other slots, ran at one quad in 20 cycles at k = 1 to 4, against the 4, 8, 12
and 16 cycles of 4 k ceil(k/4) in Steppe-TFU specification, section Filtering schedule. From k = 5 on it met the
schedule. The sequencer issued a quad's last tap group only while the output register was empty and the quad
before had landed, and the output register emptied only on the quad's fourth ``out_pop``. The pops come from
result ordering at the far end of the long leg, about ten cycles after ``out_done``, and the held group then needed
the five pipeline stages to land. This loop held a slice to one quad in 20 cycles whatever its filter time.

The mend changes the slice and, in two places, the top:

* Each pixel's sums wait in that pixel's accumulator until its slot in the output register has been popped, and
  then move into the slot. The next quad's first tap group of that pixel waits at stage A until the move. The
  quad's last group no longer waits.
* The slice pulses ``out_done`` one cycle after it reads a quad's last tap group, not when the quad lands, and frees
  the footprint set at that read. Dispatch therefore grants the set's next window five cycles sooner. The first
  pop reaches the slice ten cycles after ``out_done``, and each pop comes four pops after the same pixel's pop of
  the quad before, so it finds its pixel in the slot; an assertion in the output register fails on any pop that
  finds its slot empty.
* The weight sum moves with pixel 0 and is held for pixels 1 to 3 at pixel 0's pop.
* Result ordering counts up to two announced quads a slice, and the order queue has 32 entries, four a slice.

The test is the bench run ``lone_slot`` (``+test=lone_slot``), written from the specification: six box quads on
slot 1 alone and then on slot 4 alone at every k from 1 to 31, each request and beat presented as soon as the one
before is taken and ``res_ready`` high throughout. It measures the cycles from the second quad's last pixel to the
sixth's, divided by four, and fails where that exceeds 4 k ceil(k/4). Every pixel is checked against the
reference model's values: ``scripts/gen_cases.py`` gained box cases 30 to 54, so that every k has one. The project's
check ``make check-lone-slot`` (``scripts/lone_slot.py``) builds the bench with Verilator, runs it and tabulates
the figures. Both columns come from that check, on the RTL of the last commit before the mend (95639dd) and on the
mended RTL:

.. list-table:: Cycles a quad, lone slot
   :header-rows: 1

   * - k
     - 4 k ceil(k/4)
     - Slice 1, before
     - Slice 4, before
     - Slice 1, after
     - Slice 4, after
   * - 1
     - 4
     - 20.00
     - 20.00
     - 8.00
     - 8.00
   * - 2
     - 8
     - 20.00
     - 20.00
     - 10.00
     - 10.00
   * - 3
     - 12
     - 20.00
     - 20.00
     - 12.00
     - 12.00
   * - 4
     - 16
     - 20.00
     - 20.50
     - 16.00
     - 18.00
   * - 5 to 31
     - 4 k ceil(k/4)
     - equal
     - equal
     - equal
     - equal

.. code-block:: text

   lone_slot: bench finished in 5.7 s, log in /work/main/build/checks/lone_slot/bench.log
   bench: BENCH FAIL: 5 errors; first: lone slot: slot 1 alone, k = 1: 8.00 cycles a quad, over the schedule of
   4 k ceil(k/4) = 4
   57 of 62 measurements within the schedule, 5 over

Before the mend 8 of the 62 measurements were over, after it 5: k = 1 and 2 on both slices and k = 4 on slice 4.
A scratch run of the bench's lone-slot step on all eight slots at k = 1 to 5 gave 8, 10 and 12 cycles at k = 1 to
3 on every slice, 16 at k = 4 on slices 0, 1 and 5, which need no leg register, 18 on the others, and 40 at k = 5.
A review of the change added two checks to the sign-off runs. The backpressure run fills the order queue to its 32
entries behind a held result port (the runs had reached 21; with a 31-entry queue it fails), and the ksizes run
holds a lone slot to the specification's figures at k = 1 to 5 on slices 1 and 4 and at k = 1 to 3 on the other
slices, which catches a mutant that frees pixel 0's slot one pop late on any slice (8.5, 10.5 and 12.5 cycles). The
top's mutant draw (signoff run --only mutants, 4 threads) then catches 29 of 30 and 20 of 20, the one survivor
being the known survivor 25. The twelve runs of the sign-off bench pass on the mended RTL as before, with
``cycles_per_8_quads`` 256 and the k = 5 and k = 31 figures at 40 and 992.

What is left
------------

Two loops from a quad's last read keep the remaining sizes over the schedule. Two scratch copies of the RTL,
outside the repository, separated them. With the output hold removed altogether (results no longer checked), a
lone slot still took 9 and 10 cycles at k = 1 on slices 1 and 4, and 18.5 and 20.5 at k = 4. With the set also
freed at the last read, as in the mend, it took 6.5 and 7.5 at k = 1, 8.5 and 9.5 at k = 2, 12 at k = 3, and 16
and 18 at k = 4. That is the refill loop: a set is granted again only after its last read, and the grant, the L1's
beats, the hub and leg registers, the two bank-write cycles a beat and the window's completion take about 9 and 11
cycles for a one-beat window and 16 and 20 for k = 4's four beats, since slice 4's fill credits return in seven
cycles. The mended RTL adds the drain of the pixel slots: the first pop reaches the slice ten cycles after
``out_done``, so pixel 0 of the quad after next starts about 12 cycles after a quad's last read. Two footprint sets
and two places for each finished pixel then give a quad every max(F, (F + L) / 2) cycles for a filter time F and
the longer loop L, which the measured 8 and 10 cycles at k = 1 and 2 (L = 12) and slice 4's 18 at k = 4 (L = 20)
fit.

Meeting 4 and 8 cycles at k = 1 and 2 would need a third footprint set or a window granted before its set is free,
and the requirements fix two sets of four banks; it would also need pops within a few cycles of the last read,
where result ordering sits at the far end of the long leg. Slice 4 at k = 4 would need four cycles less of refill.
The lone-slot check stays a listed miss in signoff/pending.

A second output register for a whole quad was not chosen. It would add 502 flops to the slice and, at the
specification's 53% utilization, grow the die past the 15,600 um2 bound.

Area
----

The slice synthesizes to 23,928 cells with 3,609 flops, against 23,899 cells before (signoff-09). The top gains
the order queue's eight entries and a two-bit count a slice in place of one flag.
