signoff-08: the slice from an empty build folder
================================================

A clean clone of commit 26497db with an empty build folder, built and signed off by make alone, on the pinned
thread counts:

.. code-block:: text

   make signoff-slice      (slice flow, slice views, then signoff run signoff/tfu_slice.toml -j 4 --record)
   SIGNOFF PASS tfu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- The slice's final database is byte for byte the one that signoff-07 signed (same MD5 as the database of
  top-route-22's build folder), and so are its Liberty views and its abstract.
- Every figure that the run writes to runs/signoff.csv equals signoff-07's, so the file did not change.
- Stage times of the slice flow (build/slice/logs/times.txt, seconds): synthesis 17, scan 6, floorplan and taps
  7, grid 24, global placement 75, scan stitch 2, detailed placement 15, tree 22, repair 230, global route 443,
  detailed route 2,616, extraction 20, hold stage 42, final, stream and picture 31, reports 67, abstract and
  three views 109: 62 minutes, and the sign-off run about 15 minutes more, beside other runs.

The same build went on into the top. Its placement (4_place.odb) was again byte for byte top-route-22's, but the
tree stage's repair (5_cts.odb) was not: its detailed placement mirrored 21,368 cells against 21,369, with HPWL
0.3 um apart, on the same four threads. So the top's flow does not repeat exactly from that stage on; the
slice's does. The cause has not been traced.

The release bars on the same build
----------------------------------

In the same checkout (by then at commit de3ddf4, which changes no input of the slice) and build folder, with its
own output folder:

.. code-block:: text

   signoff run signoff/tfu_slice.toml --release -j 4
   SIGNOFF PASS tfu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

So the slice meets the release bars from an empty build folder. The top does not yet, so no release is stated.
