views-02: views of the routed slice
===================================

``make slice-views`` wrote the slice's abstract and timing views from ``build/slice/final.odb`` of route-06 into
``build/slice/views``, in place of the placement-stage views of views-01, and copied ``final.gds`` there as
``tfu_slice.gds`` for the top's sign-off. ``build/slice/views/source.txt`` names the database that they come
from (``final``).

Each Liberty view was written in a session of its own with that corner's libraries alone, from the slice's
constraints without ``set_driving_cell``, on the routed wires extracted with the kit's rules and read back from
SPEF, and with the built tree propagated. The memories have only a typical view, so every arc through them
rests on it with the 10% derate and is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` to ``out_done``, smallest load
     - 414.3 ps
     - 302.5 ps
     - 238.5 ps
   * - Clock tree path, minimum (rise)
     - 191.5 ps
     - 142.8 ps
     - 114.7 ps
   * - Clock tree path, maximum (rise)
     - 315.7 ps
     - 245.7 ps
     - 205.4 ps

Each view has 611 setup and 611 hold arcs on the inputs and 152 clock-to-output arcs. The ``clk`` pin now
shows the input of the root buffer, 8.5 fF at SS and 9.0 fF at FF, in place of views-01's whole unbuffered
net. The clock-to-output arcs now include the tree's insertion delay, which views-01 left out.

The abstract is 118.476 x 118.800 um. Its obstructions cover M1 to M6 with each pin cleared by one track pitch
(384 rectangles on M3, 384 on M5 and 33 on M6), as views-01 describes.

What was not checked
--------------------

The top has not yet been timed with these views, and no flat timing of the two levels was run. The views'
arcs were not compared with the slice's own sign-off timing.
