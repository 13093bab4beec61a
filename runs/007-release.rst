Run 7: release 1.0
==================

The release run. A clean clone of commit 8a62530 with an empty build folder
ran ``make signoff`` with the Makefile's own settings (four layout threads,
eight sign-off cores). It rebuilt both levels from the sources to their
hand-off views, signed both off and ran every check of the project's own.
``signoff run --release`` then ran at both levels on the same build, each
into a folder of its own.

.. image:: img/007-top-routed.png

The DEF of both levels and the top's Liberty views are the same files as
run 6's, built there with eight layout threads, so every layout figure
equals run 6's. The bench has twelve runs here, against ten in run 6.

Sign-off
--------

.. code-block:: none

   PASS  drc          3 of 3 items passed, 510 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS irf_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  crossings    7 of 7 items passed, 192 s
   PASS  slack        45 of 45 items passed, 262 s
   PASS  drc          3 of 3 items passed, 2266 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS irf_top: 31 passed; not applicable: frozen, rebuilt, faults

Own checks
----------

.. code-block:: none

   floorplan check passed
   top floorplan check passed
   scan irf_carrier: PASS in 1 s
   scan irf_top: PASS in 2 s
   xprop rtl: PASS in 0 s
   xprop gates: PASS in 1 s
   forward_first2_high      irf_top      PASS     19s  ok
   forward_first0_high      irf_carrier  FAIL     11s  ok (expected failure)
   flat func slow: setup worst slack 1.751 ns, tns 0.000 ns
   flat func fast: hold worst slack 0.055 ns, tns 0.000 ns
   flat shift slow: setup worst slack 5.102 ns, tns 0.000 ns
   flat shift fast: hold worst slack 0.055 ns, tns 0.000 ns
   idle power: idle over sustained 13.0%, limit 15%
   bus plan: PASS
   lef: PASS irf_top, 167 pins (2 supply), die 7361.28 x 1534.68 um, 7 layers blocked
   liberty: PASS irf_top slow, 164 ports, 327 figures compared, worst +0.001 ns on in_data[28] setup (0.050 allowed)
   antenna: PASS, 0 violations of 31 strict rules

Every own check passed: both floorplan checks (partition utilization
52.07%, channels 30.24 um), scan shift through all 14 chains of the routed
netlists, the four-state reset check, the six mutant proofs and their
expected failure, flat timing in both modes at both corners, idle power,
the bus plan, the view checks (two LEFs and six Liberty views) and the
strict antenna check on the merged top GDS (12 minutes). ``make signoff``
took 64 minutes and exited 0.

Release bars
------------

.. code-block:: none

   SIGNOFF PASS irf_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS irf_top: 31 passed; not applicable: frozen, rebuilt, faults

Nothing was open under the release bars. No check was left out, and the
checks that had nothing to judge are ``frozen`` (no ECO), ``rebuilt`` (no
committed view) and ``faults`` (none listed), at both levels, and
``levels`` at the partition, which holds no hardened block.

Figures that differ from run 5
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 7
   * - top hold, fast (ns)
     - +0.016
     - +0.089
   * - top setup, slow (ns)
     - +4.250
     - +4.194
   * - least boundary hold, fast (ns)
     - +0.126
     - +0.187
   * - top cell area (um2)
     - 667,075
     - 724,826
   * - top wire length (um)
     - 1,969,540
     - 2,026,960
   * - top power, typical (mW)
     - 200.5
     - 200.6
   * - idle over sustained power
     - 12.9%
     - 13.0%
   * - timed endpoints, partition and top
     - 6,347 and 31,015
     - 8,015 and 38,232
   * - testbench runs
     - 10
     - 12

Partition setup and hold (+1.744 and +0.077 ns), flat setup and hold
(+1.751 and +0.055 ns), IR drop and the partition's area are the same as in
run 5.

Not run: metal density, since the block is delivered without metal fill.
