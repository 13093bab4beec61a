Run 9: release 1.1
==================

The release run. A clean clone of commit c9a8cf2 with an empty build folder
ran ``make signoff`` with the Makefile's own settings (four layout threads,
eight sign-off cores). It rebuilt both levels from the sources to their
hand-off views, signed both off and ran every check of the project's own.
``signoff run --release`` ran at both levels on the same build, each into a
folder of its own, while the project's checks ran.

.. image:: img/009-top-routed.png

The DEF, netlist, SPEF, LEF and Liberty views of both levels are the same
files as run 8's (the partition's also as run 7's), built there with eight
layout threads; the GDS differs only in its time stamps. Every layout
figure therefore equals run 8's, and the sign-off's ``record`` check
compared the top against the figures that run 8 recorded.

Sign-off
--------

.. code-block:: none

   PASS  drc          3 of 3 items passed, 600 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS irf_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  crossings    7 of 7 items passed, 221 s
   PASS  slack        45 of 45 items passed, 281 s
   PASS  drc          3 of 3 items passed, 2221 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS irf_top: 31 passed; not applicable: frozen, rebuilt, faults

``signoff run --release``:

.. code-block:: none

   SIGNOFF PASS irf_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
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
   forward_first2_high      irf_top      PASS     23s  ok
   forward_first0_high      irf_carrier  FAIL     11s  ok (expected failure)
   flat func slow: setup worst slack 1.751 ns, tns 0.000 ns
   flat func fast: hold worst slack 0.055 ns, tns 0.000 ns
   flat shift slow: setup worst slack 5.253 ns, tns 0.000 ns
   flat shift fast: hold worst slack 0.055 ns, tns 0.000 ns
   idle power: idle over sustained 12.5%, limit 15%
   bus plan: PASS
   lef: PASS irf_top, 167 pins (2 supply), die 7361.28 x 1534.68 um, 7 layers blocked
   liberty: PASS irf_top slow, 164 ports, 327 figures compared, worst +0.001 ns on in_data[5] setup (0.050 allowed)
   antenna: PASS, 0 violations of 31 strict rules
   clock buffers: 1416, limit 1500, PASS
   clock levels: 10 to 11, limit 10, OPEN, listed: ...
   hold cells: 319, limit 1000, PASS
   clock skew slow: 0.1223 ns, limit 0.1 ns, OPEN, listed: ...
   clock skew fast: 0.1038 ns, limit 0.1 ns, OPEN, listed: ...
   view-checks-bad: move: lef: FAIL irf_carrier, 242 pins (2 supply), die 1605.12 x 1455.3 um, 6 layers blocked, 1 mismatch
   view-checks-bad: liberty: liberty: FAIL irf_carrier slow, 239 ports, 477 figures compared, 1 over tolerance, 0 missing, worst -0.235 ns on cfg_in_clear setup (0.050 allowed)
   antenna-strict-bad: antenna: FAIL, 7 violations of 31 strict rules
   clock metrics: the g_lane[0].u_read_port.address[0]$_DFFE_PP0P_ damage is found at every corner

``make signoff`` exited 0 after 66 minutes. Every own check passed but the
clock metrics, which ended OPEN at both corners: the levels and the skew
exceed the limits of release 1.1 and stand in ``signoff/pending`` (run 8
gives what limits them), while the buffers and hold-repair cells are under
theirs. Each damaged input under ``tests/cases`` failed its check for the
damage's reason, and the six mutant proofs held.

Not run: metal density, and the hand-off SDCs in a tool other than the one
that wrote them. The top's global route left one track of overflow on one
edge (run 8), and detailed routing is clean at both levels.
