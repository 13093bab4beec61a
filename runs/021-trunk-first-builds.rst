Run 21: first builds of the clock trunk
=======================================

Both tops built from the clock tree on with the trunk of the
specification's Top clock distribution, from a working tree on top of
0844948 whose trunk scripts were not yet committed. Each trial ran
``make BLOCK=irf_top [GRADE=108] build/.../6_final.spef`` (about 2 minutes
to the extracted layout) and was judged on the schedule's report at the
tree stage, on the extracted branch arrivals of the finished layout (slow
corner, midway between early and late arrival, one corner a session) and
on ``make clock-metrics``. The floorplan changes of release 1.5 (partition
gates at their pins, TopMetal2 bands) were in from the first trial.

Trial 1: the schedule measured on global routes
------------------------------------------------

The first schedule routed the design globally before each measure. The
global routes priced the trunk's far end about 0.5 ns late at the slow
corner, so the latest branch came out at 2.46 ns (86.4 MHz) and 2.54 ns
(108 MHz), the schedule reported a miss of its 1.70 ns target and padded
every branch to that. Extracted, the branches lay between 1.57 and
2.57 ns:

.. code-block:: none

   schedule: MISS, the latest branch comes at 2.461 ns, after the target of 1.700 ns
   BRANCH slow root       8 regs mean 2.568
   BRANCH slow u_carrier1/clk_video pin 1.443 ... total 2.418
   BRANCH slow u_carrier3/clk_video pin 0.816 ... total 1.790

Extracted, the trunk itself was fast: ``u_carrier3``'s branch, which the
schedule had left unpadded as the latest, came out at 1.79 ns, while the
branches padded against the global routes' error came out late.

Trial 2: the placement's estimates, and the target
--------------------------------------------------

Measured on the placement's estimates, the partitions' branches were the
latest at 1.81 to 1.84 ns, and extracted at 1.78 to 1.80 ns with nothing
added. The plan's derivation had left out the clock port's own driver
(0.08 ns), and the trunk buffers carry 0.40 to 0.55 pF with the stubs to
the taps and gates (0.29 ns, against 0.26 ns), and the gates take 0.23 ns.
The target was set to 1.80 ns, the partitions' path with nothing added, and
the specification says so.

The extracted layout gave 1,280 clock buffers, 6 to 10 levels, and a skew
of 0.138 ns at the slow corner and 0.077 ns at the fast one. The worst
pairs were inside the east strip's tree:

.. code-block:: none

   -0.1381   1.7740   1.6359  u_combiner.valid_captured[3]$_DFF_PP0_ -> u_combiner.sum_summed[4]$_DFF_PP0_

Trials 3 and 4: the trunk's routing rule
----------------------------------------

In trial 3 the trunk left its layers: the trunk rule named widths and
spacings on TopMetal1 and TopMetal2 only, and the detailed router took the
east trunk to minimum-width Metal5 (3.6 mm), where its far end is 0.36 ns
late, and the branches came out at 1.77 to 2.19 ns. Routing runs on trial 3's tree, each of one rule
and layer setting, showed what the routers do:

.. list-table::
   :header-rows: 1

   * - Rule on the trunk
     - Global routes
     - Detailed routes
   * - widths on TopMetal1/2 only, spacing 5 um on TopMetal2
     - Metal5
     - Metal5 or TopMetal2, by net
   * - no rule, layers TopMetal1 to TopMetal2
     - TopMetal1/2
     - Metal5
   * - a width on every layer (1.6 um on Metal4 and Metal5), spacing 5 um
       on TopMetal2
     - Metal5
     - TopMetal1/2
   * - a width on every layer, spacing only on Metal4 and Metal5
     - TopMetal1/2
     - TopMetal1/2

Only the last keeps both routers on the top layers, and its global routes
read the partition gates' clock at 0.346 and 0.333 ns against 0.342 and
0.333 ns extracted. Without a 5 um spacing in the rule, the grid closes a
3 um band beside each TopMetal2 strap (76 bands), so the router's own 2 um
keeps TM2.bR. The straps in the south strip lie at y = 8 to 20 and 48 to
60 um, not at 14 to 26 and 54 to 66 um as the plan first said.

With that rule (trial 4), the GRT stage of a run whose schedule had read
the trunk late inserted 814 hold buffers against the same error and
overflowed (28,391 tracks), which ended that build. With the rule and the
placement's estimates the 86.4 MHz top routed clean, the trunk on
TopMetal1/2 (3,234 and 3,583 um of TopMetal2), global-route overflow zero
before the repair's incremental route and one track on one edge after it
(the west partition's lane pins, as in every release), and branches of
1.74 to 1.82 ns extracted.

What was kept
-------------

* The trunk's rule with a width on every layer and no top-layer spacing,
  and the TopMetal2 bands.
* The target of 1.80 ns.
* The builder's nets on Metal4 to TopMetal1.

Left for run 22: the east tree's 0.14 ns, and branches 0.02 to 0.15 ns off
their estimates.
