Run 26: the derivative's bases, and the released configurations rebuilt
=======================================================================

The derivative at 7acd595: the standby timer counts 1,032 cycles, the
design files give 11.574 ns, and the partition's band takes 18 spare
groups. Both levels were built with ``make BLOCK=... DERIVATIVE=2k views
routed-picture`` and judged with ``make own-checks-2k``. A clean clone of
7acd595 rebuilt the six released configurations.

Released configurations
-----------------------

The clone's DEF, netlist and SPEF files of all six configurations equal
run 24's by SHA-256 (18 of 18). The derivative's changes to shared
scripts (cell names, spare group moves and caps, array columns) leave
them as released.

Partition
---------

.. code-block:: none

   pass utilization 52.25% (cells 151722 um2 over 290362 um2)
   pass spare area 2809 um2, 1.89% of 148913 um2 of standard cells
   pass reach 99.7 um at most, 0 of 8338 cells beyond 100 um
   slow setup worst slack 1.014, fast hold worst slack 0.090 (flow)

Global routing leaves 7 tracks over on 7 gcell edges (the product's
partition 4, the grade's 12), and detailed routing is clean.

.. image:: img/026-carrier-2k.png

Top
---

.. code-block:: none

   schedule: target 1.800 ns at the slow corner, 25 cells of padding
   slow port registers: 481, mean clock arrival 1.838
   fast port registers: 481, mean clock arrival 0.793
   clock buffers: 1343, limit 1400, PASS
   clock levels: 6 to 9, limit 10, PASS
   clock skew slow: 0.0636 ns, limit 0.1 ns, PASS
   clock skew fast: 0.0331 ns, limit 0.1 ns, PASS
   slow setup worst slack 4.068, fast hold worst slack 0.101 (flow)

The typical corner's mean at the port registers is 1.147 ns, measured
with the same procedure in a session of its own. Global routing leaves one
track over on one gcell edge, and detailed routing is clean. The top has
82 spare groups, 12,795 um2 or 2.00% of its 640,770 um2 of other cells,
and 218 cells of the south strip stand up to 912 um from a group, as the
pending row ``spare-reach`` lists for the grade.

.. image:: img/026-top-2k.png

.. image:: img/026-top-2k-trunk.png

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, extracted, func
     - setup +2.258 ns slow, hold +0.078 ns fast, least boundary hold
       +0.145 ns (``top`` to ``u_carrier2``)
   * - flat timing, shift
     - setup +4.313 ns slow, hold +0.078 ns fast
   * - shift simulation on the routed netlists
     - 2 of 2 partition chains and 12 of 12 top chains
   * - equivalence of each routed netlist to its RTL
     - proved at both levels
   * - four-state reset
     - PASS in RTL and with the partition's placed netlist
   * - idle power
     - 5.099 of 38.160 mW, 13.4% (limit 15%); top clock network 2.568
       and 2.667 mW
   * - bus plan
     - PASS, ``doc/bus_plan_2k.rst``
   * - views
     - LEF and the Liberty views of both levels PASS at three corners

Idle power is above the product's 12.0%, since the derivative's spare
flops (82 at the top, 18 in each partition) are clocked in every cycle, as
in the 108 MHz grade.
