Run 4: top back end and its first full sign-off
===============================================

``irf_top`` from synthesis to a routed, extracted database and a GDS merged
with the partition's, at commit 2a635b3, followed by a whole ``signoff
run``. The partitions were laid out from the routed partition's views.

.. image:: img/004-top-routed.png

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - West top
     - WNS slow (ns)
     - Hold fast (ns)
     - Notes
   * - placement
     - 25,530
     - 54.5%
     - -1.911
     - ideal clocks
     - the reset tree strung into buffer chains
   * - clock tree
     - 29,254
     - 59.3%
     - +0.328
     - +0.055
     - 4,292 clock buffers
   * - global route
     - 29,853
     - 59.5%
     - +3.760
     - +0.080
     - 19 edges one track over the adjusted capacity
   * - final, extracted
     - 29,873
     - 59.5%
     - +3.783
     - +0.065
     - 0 router markers, 0 antenna violations

The placed slack was negative on the reset tree, which placement repair
builds from long buffer chains across the die. The repair after the clock
tree rebuilt it, so the placement stage was left as it was. Each partition
branch of the tree is balanced with the insertion delay of the partition's
Liberty view, and the partition registers land between -0.028 and
+0.054 ns of the mean of the top registers that face them at the slow
corner. Boundary hold is +0.121 ns at the fast corner with no hold cells on
boundary nets, against about 0.13 ns of margin at zero skew.

.. code-block:: none

   FAIL  crossings    unlisted/func: 6 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.stage2
   FAIL  levels       build/signoff/irf_carrier/report.json says FAIL
   ERROR record       runs/signoff.csv has no row for irf_top
   SIGNOFF FAIL irf_top (not signed off): 28 passed; failed: crossings, levels, record

The crossings were listed (a reset scheme for the top's synchronizer, and
the partitions' reset pins, which reach each partition's own synchronizer).
The partition passed in run 3, which clears levels. Setup slack at sign-off
is +4.006 ns, hold +0.035 ns, IR drop 0.16% (limit 1.0%), clock slew 53 ps.

The project's bus plan check then showed that the antenna diodes placed
beside every partition input had split each channel crossing into pieces
on Metal2 to Metal5. Nets from one partition to the next carry the
partitions' own input diodes, so the top no longer adds any there. The top
was rebuilt for run 5.

The clock tree is large (4,292 buffers, about 580 mm of clock wire),
because the 128 row gates of the alignment buffer each drive 49 registers
that placement spreads by bit over about 400 by 1,000 um.
