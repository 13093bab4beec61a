Integration notes
=================

``irf_top`` is handed over as a hard block with the views below. It holds
four copies of the hardened partition ``irf_carrier``, whose own views are
handed over beside it for flat timing.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - ``irf_carrier``
     - ``irf_top``
   * - GDS
     - ``build/irf_carrier/6_final.gds``
     - ``build/irf_top/6_final.gds`` (partitions merged in)
   * - abstract LEF
     - ``build/irf_carrier/6_final.lef``
     - not built
   * - Liberty, slow, typical, fast
     - ``build/irf_carrier/6_final_{slow,typ,fast}.lib``
     - not built
   * - netlist
     - ``build/irf_carrier/6_final.v``
     - ``build/irf_top/6_final.v``
   * - SPEF
     - ``build/irf_carrier/6_final.spef``
     - ``build/irf_top/6_final.spef``
   * - SDC
     - ``constraints/irf_carrier.sdc``
     - ``constraints/irf_top.sdc``

``make signoff`` builds every view from the sources. The top's own LEF and
Liberty are not built yet, since no level above it exists in this
repository.

Partition budgets
-----------------

Every partition port except the clock, reset and test pins is launched and
captured by a register inside the partition. The outside of each crossing
is a register in the neighbouring partition or in the top and a 30 um wire
across a channel, so it is given 6.0 ns of the 11.574 ns period, and the
partition keeps the rest.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``lane_*``, ``res_*``, ``cfg_*``
     - 0.1 ns, 6.0 ns
     - -0.1 ns, 6.0 ns
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - 0.1 ns, 6.0 ns
     - -0.1 ns, 6.0 ns
   * - ``rst_n``
     - bounded by a 5.0 ns maximum delay, no hold check
     -

Delays count from the mean clock arrival at the partition's registers,
which is 1.08 ns after its clock pin at the slow corner and 0.45 ns at the
fast one. The top's tree balances each partition branch against that
insertion delay, so the partition's port registers sit within -0.03 to
+0.05 ns of the top registers that face them at the slow corner.

Clocks and resets
-----------------

``clk_video`` enters at the middle of the top's south edge. The four
partition clock gates sit at the root and drive one branch each to the
clock pin at the middle of a partition's south edge. All four gates share
one enable. ``rst_n`` is asserted asynchronously everywhere and released
through a two-stage synchronizer in the top and another in each partition.
In ``test_mode`` both are bypassed and every clock gate is transparent.

Power
-----

The partitions' supply pins are TopMetal1 straps. The top joins them from
TopMetal2 straps of 12 um at an 80 um pitch, which are also the top's own
supply pins and must be fed from above. The static IR-drop limit is shared
as 2.0% inside a partition and 1.0% in the top.

Floorplan facts for the integrator
----------------------------------

- Die 7,361.28 um by 1,534.68 um. ``in_*`` pins on the west edge, ``out_*``
  on the east edge, clock, reset, test and scan pins on the south edge.
- Signals route Metal2 to TopMetal2 in the top and Metal2 to Metal5 in the
  partitions. No top-level signal crosses a partition.
- TopMetal2 lines wider than 5 um keep 5 um apart where they run side by
  side for over 50 um.
- Scan: ``scan_in[3:0]`` and ``scan_out[3:0]`` are the top's own four
  chains, and bits 11 to 4 are the partitions' two chains each, in
  partition order. Shift runs at 25 MHz with ``test_mode`` and ``scan_en``
  high.
