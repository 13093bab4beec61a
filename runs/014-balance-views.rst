Run 14: balance views for the top's tree, and the grade's first sign-off
=======================================================================

The 108 MHz grade with the flow of commit 61452be: run 13's partition,
whose layout is unchanged, now writes a balance view beside each routed
view at the slow and fast corners, the same model with the read chain's
delay set to zero, and the top's tree stage reads it (review row G2). The
partition was then signed off in full and the top in part, each on its
own output folder.

.. image:: img/014-carrier-routed.png

.. image:: img/014-top-routed.png

The top's tree
--------------

The balance view gives the partition a latest clock tree path of 1.02 ns at
the slow corner, release 1.2's figure, where the real view gives 1.99 ns.
The partitions' port registers then line up with the top's:

.. code-block:: text

   slow top registers: mean 2.509, 2.282 to 2.649; facing the partitions: mean 2.494
   slow u_carrier0/clk_video: pin 1.421, slew 0.147, view 1.022, registers 2.443, -0.050 from the facing mean
   slow u_carrier2/clk_video: pin 1.583, slew 0.148, view 1.023, registers 2.605, +0.112 from the facing mean
   fast top registers: mean 1.207, 1.112 to 1.317; facing the partitions: mean 1.198

The tree itself came out larger than in run 12, where the same settings
built 1,419 buffers. The builder rooted it 1,070 um west of the clock pin,
reached the partition gates through a branch to the west and back, and
reached the array through a node in its middle (605 um, 703 um) and chains
of single-load buffers:

.. code-block:: text

   clock buffers: 1900, limit 1500, FAIL
   clock levels: 11 to 13, limit 10, OPEN
   hold cells: 376, limit 1000, PASS
   clock skew fast: 0.2434 ns, limit 0.1 ns, OPEN

A tree stage on this placement with run 12's partition views in place of
the balance views built 1,914 buffers and 15 levels, so the larger tree
came with the top's new netlist and placement, which follow the
partition's placed views, and not with the balance views. The top's
synthesis netlists of runs 12 and 14 differ in 43 lines of 108,500.

Sign-off
--------

``irf_carrier_108`` passed 30 checks and failed only ``record``, since
``runs/signoff.csv`` had no row for it yet (``rebuilt``, ``levels`` and
``faults`` had nothing to judge). ``irf_top_108``, run without bench,
coverage, mutants, gate-level simulation, DRC and the checks that read the
partition's report, passed 21 checks. Its ``power`` and ``lvs`` stopped on
the partition's report, which was in another output folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 11)
     - Run 14
   * - partition setup, slow corner (ns)
     - +1.744 at 11.574 ns
     - +0.444 at 9.259 ns
   * - partition hold, fast corner (ns)
     - +0.077
     - +0.052
   * - partition utilization, routed
     - 52.07%
     - 53.02%
   * - partition static IR drop
     - 0.071%
     - 0.083%
   * - top setup, slow corner (ns)
     - +3.981 at 11.574 ns
     - +1.677 at 9.259 ns
   * - top hold, fast corner (ns)
     - +0.135
     - +0.121
   * - top insertion delay, slow / typical / fast (ns)
     - 2.073 / 1.373 / 0.969
     - 2.402 / 1.505 / 0.997
   * - flat setup, slow corner (ns)
     - +1.751 at 11.574 ns
     - +0.451 at 9.259 ns
   * - flat hold, fast corner (ns)
     - +0.055
     - +0.045
   * - least boundary hold, fast corner (ns)
     - +0.171
     - +0.164 (``u_carrier3`` to the combiner)
   * - standard-cell power, full load / idle (mW)
     - 37.91 / 4.82 (12.7%)
     - 48.22 / 6.09 (12.6%)

The own checks of the grade's hierarchy (``make own-checks-108``) passed
but for ``clock-metrics``, which failed on the 1,900 buffers, and for
``view-checks``, whose Liberty check built the top's reference session
with release 1.2's partition views. That check now takes the partition's
views from ``PARTITION_VIEWS`` and passes on the grade.

What it decided
---------------

The balance views keep the boundary as it was in release 1.2. The top's
larger tree stays open against the buffer target; run 15 tried one fix.
