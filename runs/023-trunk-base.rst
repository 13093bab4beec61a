Run 23: the trunk bases and the ECOs on them
============================================

Both tops built from the clock tree on from commit a118163 (the trunk
flow), and both ECOs applied again on them: ``make views BLOCK=irf_top``,
``make views BLOCK=irf_top VARIANT=sum_mask`` (with 76f98a6's walk),
``make views BLOCK=irf_top GRADE=108`` and ``make views BLOCK=irf_top
GRADE=108 VARIANT=clear``. The bases equal the last build of run 22, which
came from the same flow before a change that left the schedule's result
alone. The partitions were not rebuilt.

.. image:: img/023-trunk.png
   :width: 100%

The 86.4 MHz top: the trunk in green along the south strip, up the west
strip's east edge to the array's and west strip's taps and up the east
strip, and the taps, pads, partition gates and their buffers in yellow.

Tree
----

.. list-table:: ``make clock-metrics`` on the extracted layouts, slow / fast
   :header-rows: 1

   * - Top
     - Buffers
     - Levels
     - Skew (ns)
     - Hold cells
   * - ``irf_top``
     - 1,270
     - 6 to 9
     - 0.091 / 0.056
     - 226
   * - ``irf_top_sum_mask``
     - 1,273
     - 6 to 9
     - 0.100 / 0.056
     - 226
   * - ``irf_top_108``
     - 1,352
     - 5 to 10
     - 0.097 / 0.067
     - 161
   * - ``irf_top_108_clear``
     - 1,352
     - 5 to 10
     - 0.097 / 0.067
     - 161

Of the 86.4 MHz top's 1,270 buffers, 1,088 are the 136 stripes', 6 are
delay cells of the schedule and the rest the taps' trees, trunk and
partition buffers. The plan estimated about 1,220 and 1,240; the tap trees
kept to seven loads a buffer take more than it allowed, and the grade's 79
spare flops and its three channel taps about 80 more than the product. The sum mask's ECO adds its three leaves, each on a
parent of the west or east tree with a load to spare. Its worst pair at
the slow corner is 0.0998 ns, the closest to the limit of all four:

.. code-block:: none

   clock skew slow: 0.0998 ns, limit 0.1 ns, PASS

That ECO top was built again after this run with 7a6adce's fix for an
unloaded copy, which reroutes 339 nets where this run's routed 288, and its
skew then read 0.1020 ns at the slow corner (run 24).

The schedule at the tree stage, on global routes (86.4 MHz top):

.. code-block:: none

   schedule: 8 small leaves merged
   schedule: 100 leaves sized
   schedule: 7 trunk diodes
   schedule: target 1.800 ns at the slow corner, 12 cells of padding
   schedule after slow: array 1.805, east 1.801, root 1.791, u_carrier0 1.800, u_carrier1 1.786, u_carrier2 1.812, u_carrier3 1.813, west 1.814
   schedule after fast: array 0.807, east 0.771, root 0.774, u_carrier0 0.761, u_carrier1 0.746, u_carrier2 0.763, u_carrier3 0.765, west 0.780

Insertion delay
---------------

The mean arrival at the 481 port registers, midway between early and late,
each corner in a session of its own with the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Plan (ns)
     - ``irf_top``
     - ``irf_top_sum_mask``
     - ``irf_top_108``
     - ``irf_top_108_clear``
   * - slow
     - 1.80
     - 1.832
     - 1.833
     - 1.809
     - 1.810
   * - typical
     - 1.20
     - 1.174
     - 1.175
     - 1.162
     - 1.162
   * - fast
     - 0.78
     - 0.785
     - 0.786
     - 0.788
     - 0.788

Every figure is within 50 ps of the plan's, the grades within 23 ps of
each other, and each ECO moves its base's by at most 1 ps. By the same
measure release 1.4's 108 MHz top gives 1.955, 1.297 and 0.910 ns and
release 1.2's ECO top 1.959, 1.310 and 0.937 ns. The sign-off's own clock
latency figure, at the slow corner only, is 1.907 ns (``irf_top``) and
1.897 ns (``irf_top_108``), against 2.073 and 2.089 ns before; the late
arrivals' mean at the port registers is 1.923 ns in ``irf_top``, so that
figure lies between the midway and the late mean. The partition
gates' enable, from its register's clock, reaches the farthest gate in
2.11 ns at the slow corner (``u_carrier3``'s), inside the 5.8 ns and
4.6 ns low phases.

Routing
-------

Global routing before the repair's incremental route has no overflow in
either top. After it, one track is over on one gcell edge in each, by the
west partition's lane pins at (734, 828) um in the 86.4 MHz top and in the
east strip at (7,279, 1,080) um in the grade, as in release 1.4. Detailed
routing is clean in both. The trunk nets lie on TopMetal1 and TopMetal2
but for their pins (18 um elsewhere on the grade's east trunk).

The top's LEF equals release 1.4's but for the antenna figures of the pins
(400 lines in the 86.4 MHz top, 451 in the grade). The partitions' DEF,
netlist and SPEF have run 20's SHA-256 (6 of 6):

.. code-block:: none

   e2657e7ad39d04f11db4ad41790e10e92d32dda2ad74e333824f4fc7691b9948  irf_carrier/6_final.def
   372a817c8c2fc5a8478d4bd5f145c3c23e21d0a64f16f22bf4c63c83767f8fb1  irf_carrier/6_final.v
   6bc1aa7db4637bdb871f787f5c46e5eec631809bb68658610ab4c2c59e3f1294  irf_carrier/6_final.spef
   8607b0d9bdc1f5b73b595c00e1cd4e83c60583400c70716ef6f3e52e4a864876  irf_carrier_108/6_final.def
   2038e8d718e8359f90ef3e1f5625245b5dfdc7acccab06a979dd058121f7e000  irf_carrier_108/6_final.v
   88d39726f6a0d27352df4e7ee969377be3348e1a3a4bab6c9854779721eb01f5  irf_carrier_108/6_final.spef

Spare cells
-----------

The grade's placement takes 79 spare groups at the top, where release
1.4's took 77: with the partition gates gone from the root, two more places
have logic within reach. ``make check-spares`` on the routed grade:

.. code-block:: none

   pass spare area 12327 um2, 1.92% of 641470 um2 of standard cells
   OPEN reach 949.0 um at most, 301 of 27392 cells beyond 100 um

ECOs
----

The sum mask's script stopped on the new base: the way from
``header_accepted`` to ``header_enable``'s next-state gate now passes an
inverter pair that timing repair inserted, and the script's walk to a
signal's nearest copy passed only buffers. With the walk through pairs of
inverters (76f98a6) it added its 150 cells and routed 288 nets. The
history clear's script ran unchanged: 17 spares, 38 nets routed again.
