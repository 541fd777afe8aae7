top-route-12: the spine placed at a density of 0.45
===================================================

In top-route-08 the spine's cells stood in clumps at 50 to 66% local density beside stretches under 15%, at the
placement density of 0.62 (TOP_PLACE_DENSITY). This run is top-route-11 again with ``TOP_PLACE_DENSITY=0.45``
and nothing else changed, to see whether spreading the spine helps routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-11, 0.62
     - top-route-12, 0.45
   * - Global-route overflow
     - 383
     - 2,837 (M4 1,756, M6 690, M2 301)
   * - Overflow in the spine
     - 21
     - 692
   * - Overflow over s1, s2 and s4
     - 225
     - 991
   * - Wire length
     - 1,497,701 um
     - 1,619,914 um
   * - Timing repair after the tree
     - 11 minutes
     - 25 minutes
   * - Flow-mode setup and hold on the global routes
     - -389.6 ps, -90.7 ps
     - -427.8 ps, -235.2 ps

At 0.45 the placer spreads the top's cells further along the 32 um spine and the legs, since the long leg's
channels hold no rows, so every bus gets longer. Wire length grew by 8%, the spine's horizontal overflow grew
thirty-fold, and more nets turned over the slices to reach cells pushed past their ends. The clumps at 0.62
cost less than the spread: the top keeps TOP_PLACE_DENSITY at 0.62. The run was not routed in detail.
