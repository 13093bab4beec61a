Run 22: evening out the trunk's branches
========================================

Five more builds of both tops from the clock tree on (working tree on top
of 0844948, scripts uncommitted), with run 21's trunk rule, to bring every
branch within reach of the 0.1 ns skew limit at both corners. Each was
judged as in run 21.

The east strip's tree
---------------------

The builder spends skew on timing unless ``-max_skew`` is 0, so that was
set. The east tree kept its 0.136 ns all the same, and its extracted leaves
showed why: three leaves of one and two registers came 0.12 ns ahead of
leaves of seven.

.. code-block:: none

   1.627  y 803  clkbuf_leaf_5_clknet_tap_east  sg13g2_buf_4  1 register
   1.632  y 803  clkbuf_leaf_6_clknet_tap_east  sg13g2_buf_4  2 registers
   1.749  y 1064 clkbuf_leaf_23_clknet_tap_east sg13g2_buf_4  7 registers

Sizing each leaf to its branch's mean took the east tree to 0.122 ns. Those
small leaves still came early however sized, so their registers now join
the nearest leaf of the same tree within 80 um with room for them (8 or 9
leaves a top), and only then are leaves sized. A merge that emptied a
parent left a buffer with no load and no parasitics, which the clock
metrics refused, so a leaf that is its parent's only load stays.

Estimates against extraction
----------------------------

The schedule padded on the placement's estimates. Each branch's extracted
arrival lay 0.02 to 0.15 ns from its estimate, and not by the same amount
from one build to the next. Offsets measured on one build and subtracted
from the aims of the next did not settle:

.. list-table:: 108 MHz grade, extracted minus estimated at the slow corner (ns)
   :header-rows: 1

   * - Branch
     - Build 2
     - Build 3
     - Build 4
   * - array
     - -0.061
     - -0.061
     - -0.090 (aimed with -0.041)
   * - west
     - -0.034
     - -0.052
     - -0.053
   * - east
     - -0.125
     - -0.107
     - -0.092

With offsets carried from the builds before, build 4 of the grade came out with the array
at 1.739 ns and the west strip's read ports at 1.857 ns, 0.196 ns of skew.
The offsets were dropped. Each measure now routes the design globally and
takes the global routes' parasitics. With the trunk on its own layers,
those read the branches within 0.06 ns of extraction at every build, and
the tree stage takes about 7 minutes instead of 2.

The trunk's antennas
--------------------

In two builds of the 108 MHz grade the detailed router reported a trunk
net off its layers (``DRT-9860``) and routed it on Metal2 and Metal3. The
trunk's TopMetal1 risers hang on its sinks' gates alone before TopMetal2
is made, and the antenna repair had put jumpers on the trunk, taking it
down. A diode now stands beside each trunk sink (7 on the 86.4 MHz top, 10
on the grade), and no later build reported a trunk net off its layers but
for 18 um at one pin.

Last build of the run
---------------------

.. list-table:: Extracted, last build of run 22
   :header-rows: 1

   * - Figure
     - 86.4 MHz top
     - 108 MHz top
   * - clock buffers
     - 1,270
     - 1,352
   * - levels, pin to register
     - 6 to 9
     - 5 to 10
   * - skew, slow / fast (ns)
     - 0.091 / 0.056
     - 0.097 / 0.067
   * - port registers' mean arrival, slow / fast (ns)
     - 1.832 / 0.785
     - 1.809 / 0.788
   * - global-route overflow after repair
     - 1 track on 1 edge (west partition's lane pins)
     - 1 track on 1 edge (east strip)

Run 23 is the same flow from the committed files.
