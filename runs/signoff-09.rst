signoff-09: the slice from an empty build folder again, and its release bars
============================================================================

A clean clone of commit 4d638ff with an empty build folder, moved to commit 732c9fd before its first top stage
(that commit changes only top RTL and documents, no input of the slice), built and signed off by make alone, on
the pinned thread counts:

.. code-block:: text

   make signoff-slice SIGNOFF_THREADS=8     (slice flow, slice views, then signoff run ... -j 8 --record)
   SIGNOFF PASS tfu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/tfu_slice.toml --release -j 8    (same build, own output folder)
   SIGNOFF PASS tfu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- Every figure that the run writes to runs/signoff.csv equals signoff-08's, so the file did not change: setup
  +22.0 ps at SS, hold +6.8 ps, 35.529 mW, 23,899 cells at synthesis, 215,481 um of wire.
- MD5 of the products, for the next rebuild to compare: final.odb ccea5ee926503978bcccffe020323ac4, final.gds
  c5374193d9bf806a8eef091ee063a6ee, tfu_slice.lef 25f03b9436c839b3290813d5b55c37f4, tfu_slice_slow.lib
  86f1308d4f74a9b0d953e889ccc2f735.
- Stage times (build/slice/logs/times.txt, seconds): synthesis 30, scan 14, floorplan and taps 15, grid 50,
  global placement 145, scan stitch 4, detailed placement 41, tree 55, repair 407, global route 862, detailed
  route 4,770, extraction 24, hold stage 66, final, stream and picture 42, reports 97, abstract and three views
  185: 113 minutes, against signoff-08's 62 on the same thread counts. The detailed route alone took 4,770 s
  against 2,616 s. A CI run (eight threads) went on from the flow's 16th to its 42nd minute, beside the
  detailed route's first 13 minutes; the rest of the difference was not traced.
