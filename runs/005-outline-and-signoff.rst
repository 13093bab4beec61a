Run 5: outline at 52% routed, straight channel crossings, sign-off
==================================================================

Both levels rebuilt from the frozen RTL at commit 1e02a47 with three changes
that run 4 and its checks called for, then signed off in full.

.. image:: img/005-top-routed.png

Causes and fixes
----------------

The partition's band was sized on the placed partition (run 1, 52.2%), but
the clock tree, hold repair and antenna diodes add 6.6% of cell area, so
the routed partition of run 2 read 55.7%. The band now has 47 rows, sized
for 52% on the routed partition. The partition grew from 1,443.96 to
1,455.30 um in height and the die to 1,534.68 um.

The bus plan check found every channel crossing split into pieces on
Metal2 to Metal5 by the antenna diodes that the top had placed in the
channels. The nets from one partition to the next now get no diode, since
both partitions carry their own input diodes.

The partition's first sign-off at the new outline failed one line, a
repair buffer driving more than its Liberty limit at the slow corner:

.. code-block:: none

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer2299/X 307.5 fF (at most 300)

Sign-off scales the extracted capacitance by 1.12 at the slow corner, and
the flow repaired only timing after the clock tree. Slew and load are now
repaired with 20% to spare after the tree and at global route.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2 or 4
     - Run 5
   * - partition utilization, routed
     - 55.7%
     - 51.8%
   * - partition setup, slow (ns)
     - +1.743
     - +1.744
   * - partition hold, fast (ns)
     - +0.083
     - +0.077
   * - top setup, slow (ns)
     - +4.006
     - +4.250
   * - top hold, fast (ns)
     - +0.035
     - +0.016
   * - flat setup, slow (ns)
     - +1.747
     - +1.751
   * - flat hold, fast (ns)
     - +0.070
     - +0.055
   * - least boundary hold, fast (ns)
     - +0.087
     - +0.126
   * - idle over sustained power
     - 12.2%
     - 12.9%
   * - channel crossings on the planned layer
     - 0 of 306
     - 306 of 306

Global routing left 4 edges of the partition and 54 of the top over their
adjusted capacity, all with free tracks, and detailed routing finished with
no marker at either level. The top's DRC with the kit's extra rules took
52 minutes of the top's 55-minute sign-off.

.. code-block:: none

   PASS  drc          3 of 3 items passed, 3092 s
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS irf_carrier: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS irf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's own checks passed on the final databases: floorplan at both
levels, scan shift through all 14 chains of the routed netlists, the
four-state reset check, flat timing in both modes at both corners, idle
power and the bus plan.

A clean clone of commit 63ec393 with an empty build folder rebuilt both
levels to the same DEF, netlists, LEF and Liberty files as this run, and
the same GDS apart from its time stamps. ``make signoff`` was then run in
that clone. It gave SIGNOFF PASS for ``irf_carrier`` there too, with the
recorded figures compared, and every own check passed. The top's run in the
clone passed its 30 other checks but failed ``record``, because the clone's
commit came before the top's row was recorded here, so the target exited
with an error:

.. code-block:: none

   SIGNOFF PASS irf_carrier: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF FAIL irf_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
           error run: runs/signoff.csv has no row for irf_top: run once with --record, and commit it

Not checked: metal density (no density run is configured), the kit's
stricter antenna deck on the merged GDS, and the top's own LEF and Liberty
views, which no level above needs yet.
