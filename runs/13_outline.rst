=======================
Run 13: larger outline
=======================

After scan, the trees and hold repair the cells took 0.791 mm\ :sup:`2`,
not the 0.70 mm\ :sup:`2` of the plan. On the outline of 2,820 by 1,880 um
with a notch of 990 by 750 um the floorplan check read::

   FAIL utilisation: 55.0% of 4.454 mm2 (cells 0.791 mm2, macros 1.657 mm2), target 52%

The check allows 44% to 54%. The outline was derived again for 0.81
mm\ :sup:`2` of cells, which leaves room for the repairs after routing. With
the macros that is 2.467 mm\ :sup:`2` at 52%, so the L-shaped core must be
4.74 mm\ :sup:`2`. The core of a rectangle of width 1.5 H and height H,
less the 10.08 and 11.34 um margins and a notch of 0.35 by 0.40 of the
rectangle, is 1.29 H\ :sup:`2` - 54.2 H + 457 um\ :sup:`2`, which gives H =
1,939 um. The outline is now 2,910 by 1,940 um with a notch of 1,020 by
775 um, and the core 4.747 mm\ :sup:`2`.

.. table:: Utilization of the L-shaped core

   ===================  ==================  ==================
   Stage                2,820 x 1,880 um    2,910 x 1,940 um
   ===================  ==================  ==================
   detailed placement   54.5% (fail)        51.1%
   after tree, repair   55.0% (fail)        51.6%
   ===================  ==================  ==================

The FIFO block still lies under the notch (1,165 um), the pins keep their
sides, and every macro faces its partner across its channel. Timing after
the tree was unchanged within 0.01 ns in setup and hold.

Not checked in this run: the routed utilization, and the figures of the
specification's outline section, which still give the old size.
