Run 11: release 1.2
===================

The release run. A clean clone of commit f150427 with an empty build folder
ran ``make signoff`` with the Makefile's own settings (four layout threads,
eight sign-off cores for the partition, five for each top). It rebuilt both
levels of release 1.1 from the sources to their hand-off views, made the
ECO of release 1.2 on the routed top, signed off all three configurations
and ran every check of the project's own on the hierarchy of release 1.2.
``signoff run --release`` of ``irf_top_sum_mask`` ran on the same build
into a folder of its own, once the partition's sign-off had written its
report. An earlier try, started beside the partition's sign-off, failed its
``power``, ``ir`` and ``levels`` checks on the partition's report, which that
sign-off had emptied, and is not counted.

.. image:: img/010-eco-die.png

Every layout file (DEF, netlist, SPEF) equals the dev tree's of run 10 and
that of a first release clone of commit 0f28086, so every layout figure is
run 10's. The sign-off's ``record`` check compared the ECO's figures with
those that run 10 recorded.

A first release run, on a clean clone of commit 0f28086, stopped short: the
ECO's views never needed the synthesis of the patched RTL, so
``build/irf_top_sum_mask/1_synth.v`` was missing, and the sign-off's
``size``, ``equiv``, ``gatesim`` and ``record`` checks of
``irf_top_sum_mask`` failed on it. ``make signoff`` now synthesizes the
patched RTL (commit f150427). That clone's ``irf_carrier`` and ``irf_top``
sign-offs passed, and ``signoff run --release`` passed on both of them
there. Its build's DEF, netlist, SPEF, LEF and Liberty files are byte for
byte this run's, and its GDS files have the same contents (``strmcmp``), so
those two ``--release`` verdicts stand for this build.

Sign-off
--------

.. code-block:: none

   PASS  drc          3 of 3 items passed, 659 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS irf_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  slack        45 of 45 items passed, 882 s
   PASS  drc          3 of 3 items passed, 2520 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS irf_top: 31 passed; not applicable: frozen, rebuilt, faults

   PASS  bench        15 of 15 items passed, 897 s
   PASS  frozen       7 of 7 items passed, 1032 s
   PASS  mutants      2 of 2 items passed, 2434 s
   PASS  drc          3 of 3 items passed, 2603 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS irf_top_sum_mask: 32 passed; not applicable: rebuilt, faults

``signoff run --release``:

.. code-block:: none

   SIGNOFF PASS irf_top_sum_mask: 32 passed; not applicable: rebuilt, faults   (this build)
   SIGNOFF PASS irf_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults   (clone of 0f28086)
   SIGNOFF PASS irf_top: 31 passed; not applicable: frozen, rebuilt, faults   (clone of 0f28086)

Own checks
----------

.. code-block:: none

   floorplan check passed
   top floorplan check passed
   scan irf_carrier: PASS in 0 s
   scan irf_top: PASS in 1 s
   equiv-unpatched: build/irf_top_sum_mask/6_final.v is not proved equal to the release 1.1 RTL, as it must not be
   xprop rtl: PASS in 1 s
   xprop gates: PASS in 1 s
   forward_first0_high      irf_carrier  FAIL     11s  ok (expected failure)
   header_exclude_reset     irf_top      PASS     24s  ok
   flat func slow: setup worst slack 1.751 ns, tns 0.000 ns
   flat func fast: hold worst slack 0.055 ns, tns 0.000 ns
   flat shift slow: setup worst slack 5.140 ns, tns 0.000 ns
   flat shift fast: hold worst slack 0.055 ns, tns 0.000 ns
   idle power: idle over sustained 12.7%, limit 15%
   bus plan: PASS
   lef: PASS irf_top, 167 pins (2 supply), die 7361.28 x 1534.68 um, 7 layers blocked
   liberty: PASS irf_top slow, 164 ports, 327 figures compared, worst +0.001 ns on in_data[5] setup (0.050 allowed)
   clock buffers: 1419, limit 1500, PASS
   clock levels: 10 to 11, limit 10, OPEN, listed: ...
   hold cells: 319, limit 1000, PASS
   clock skew slow: 0.1283 ns, limit 0.1 ns, OPEN, listed: ...
   clock skew fast: 0.0985 ns, limit 0.1 ns, PASS
   gate run +test=exclude: PASS in 2 s
   gate run +test=exclude_timing: PASS in 2 s
   view-checks-bad: liberty: liberty: FAIL irf_carrier slow, ... worst -0.235 ns on cfg_in_clear setup
   antenna-strict-bad: antenna: FAIL, 7 violations of 31 strict rules
   clock metrics: the g_lane[0].u_read_port.address[0]$_DFFE_PP0P_ damage is found at every corner
   gate-runs-bad: release 1.1's top fails the exclusion run: MISMATCH exclude: cycle 2734: ...
   antenna: PASS, 0 violations of 31 strict rules

The routed netlist of release 1.2 was proved equal to the patched RTL
(``make equiv-final VARIANT=sum_mask``), and against release 1.1's RTL the
check ended without a proof, with the 16 mask registers unmatched, as
``make equiv-unpatched VARIANT=sum_mask`` requires.

``make signoff`` exited 0 after 73 minutes. Every own check passed but the
clock metrics, which ended OPEN at both corners on the rows that
``signoff/pending`` lists (levels at both, skew at the slow corner). Each
damaged input under ``tests/cases`` failed its check for the damage's
reason, and the seven mutant proofs held.

Not run: metal density, and the hand-off SDCs in a tool other than the one
that wrote them.
