==================================
Run 21: pins on the notch faces
==================================

The die is an L, and the ingest bus and both sample clocks have their pins
on the two inner faces of the notch, each pin box ending on the face. The
first detailed route of the trial layout left 37 violations, all of them
shorts between these pins (35 on Metal2, 2 on Metal3) and the outside of
the die, which the router's check takes for an obstruction. No wire can
mend them, and the sign-off routing check reads the same rules.

.. code-block:: text

   violation type: Short
           srcs: net:ing_data[0] obstruction:
           bbox = (1909.8700, 1164.9990) - (1910.1300, 1165.0010) on Layer Metal2

The routing script now moves every pin box that touches an inner face 0.3 um
into the die before the global route, which is more than the 0.21 um spacing
of Metal2 and Metal3. The pins on the outer edges are untouched. The abstract
carries the moved pins, so the neighbour in the notch reaches each of them
0.3 um inside the face.

.. table:: Detailed route of the trial layout

   ================================  =========  =========
   Figure                            before     after
   ================================  =========  =========
   pins moved                        0          37
   router violations                 37         0
   ================================  =========  =========

Placing these pins 0.3 um inside the faces in the floorplan itself would
make the move unnecessary. The outer-edge pins were not affected.
