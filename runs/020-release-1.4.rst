Run 20: release 1.4, with releases 1.2 and 1.3 rebuilt beside it
=================================================================

The release run of release 1.4: a clean clone of commit e40d4f4 with an
empty build folder, and ``make signoff SIGNOFF_FLAGS=--release`` with the
Makefile's own settings. It rebuilt release 1.1 at both levels, release
1.2's ECO, both levels of the 108 MHz grade with their spares, and the
history clear's ECO, signed off all six configurations with the release
bars, and ran the project's own checks on the hierarchies of release 1.2,
of the grade and of the history clear. It started at 14:04 and ended at
15:10 with exit 0 (65 minutes). The grade's
and the ECO's DEFs are byte-identical to those of runs 18 and 19.

.. image:: img/019-eco-west.png
   :width: 100%

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS irf_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS irf_carrier_108: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS irf_top_sum_mask: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS irf_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS irf_top_108: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS irf_top_108_clear: 32 passed; not applicable: rebuilt, faults

Every report says ``release: true``. ``signoff lock`` passes.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Static IR drop
     - Standard-cell area (um2)
     - Insertion, slow / typical / fast (ns)
   * - ``irf_carrier``
     - +1.744
     - +0.077
     - 0.070%
     - 148,046
     - 1.108 / 0.695 / 0.458
   * - ``irf_top``
     - +4.335
     - +0.134
     - 0.057%
     - 648,327
     - 2.069 / 1.370 / 0.967
   * - ``irf_top_sum_mask``
     - +3.981
     - +0.135
     - 0.065%
     - 650,909
     - 2.073 / 1.373 / 0.969
   * - ``irf_carrier_108``
     - +0.449
     - +0.081
     - 0.070%
     - 154,806
     - 1.285 / 0.804 / 0.530
   * - ``irf_top_108``
     - +1.585
     - +0.126
     - 0.095%
     - 666,188
     - 2.089 / 1.363 / 0.940
   * - ``irf_top_108_clear``
     - +1.586
     - +0.126
     - 0.095%
     - 666,188
     - 2.090 / 1.364 / 0.940

``irf_top_108_clear``'s ``frozen`` passes 9 of 9 items (ports, pins, pin
order, outline, base layers, TopMetal1, TopMetal2, TopVia1, TopVia2, from
``build/irf_top_108/6_final.def``, no cell excepted) and its goals give
cells added, removed, moved and resized 0 and nets rerouted 40. Its bench
runs the release runs and the extra bench of ``exclude``,
``exclude_timing``, ``clear``, ``clear_header``, ``clear_reset`` and
``clear_traffic``. The mutants' survivors are those of ``irf_top_108``,
renumbered by the new RTL (``u_carrier1.u_reset.stage2`` never reset is
survivor 14 there and 15 here, then 18, 23, 27 and control 103); the
mutant proofs of ``formal/run.sh`` were not run again on the patched RTL.

The 86.4 MHz builds
-------------------

The DEF, netlist and SPEF of the three 86.4 MHz levels are equal to run
16's:

.. code-block:: text

   e2657e7ad39d04f11db4ad41790e10e92d32dda2ad74e333824f4fc7691b9948  irf_carrier/6_final.def
   372a817c8c2fc5a8478d4bd5f145c3c23e21d0a64f16f22bf4c63c83767f8fb1  irf_carrier/6_final.v
   6bc1aa7db4637bdb871f787f5c46e5eec631809bb68658610ab4c2c59e3f1294  irf_carrier/6_final.spef
   54f1c29b90cb7c151938222d3901e8d5cf9c027d6f4c82734146fdebf0681987  irf_top/6_final.def
   8e8f6ed20df573593ef47543f826285aa72b35dc038a7b52c6b37adec962711f  irf_top/6_final.v
   d28c87505e96c4632195bef49c1db56e46120dd44f43b887a522d0a02425410b  irf_top/6_final.spef
   d7af90ed19e76dcbc959edd8882f94a604c508beddd757d12a4722f91d03f807  irf_top_sum_mask/6_final.def
   dab8f4425c6b24697423fe388424431ba495802ce1aa0db3c931292f8fd3daa2  irf_top_sum_mask/6_final.v
   c35b0251fe5237c51efb945bb6332e7aaa9421ceb29631c328b0bb6d5f02dc98  irf_top_sum_mask/6_final.spef

Own checks
----------

From ``make own-checks-108`` and ``make own-checks-108-clear``:

.. code-block:: text

   OPEN utilization 54.45% (cells 154806 um2 over 284313 um2), outside 50.0 to 54.0%, listed: ...
   spare check: PASS                                            (partition)
   spare check: OPEN                                            (base top and ECO top, spare-reach)
   check-spares-bad: FAIL reach 126.7 um at most, 152 of 7546 cells beyond 100 um
   scan irf_top: PASS in 2 s                                    (12 chains, base and ECO)
   equiv-clear-unpatched: build/irf_top_108_clear/6_final.v is not proved equal to release 1.2's RTL, as it must not be
   gate run +test=clear_standby +period_ns=9.259: PASS in 53 s  (ECO netlist)
   clear-gate-runs-bad: the base fails +test=clear: MISMATCH clear: cycle 3330: out_error expected 0 seen 1
   gds-xor: PASS 8 of 40 layer/datatype pairs differ, all allowed (26.8 s)
   gds-xor-bad: gds-xor: FAIL 18 of 40 layer/datatype pairs differ, outside the allowed set: Activ, Cont, GatPoly, NWell, TopMetal1, TopVia1, pSD
   xprop: 4001 cycles after release, out_ready at 2058, 512 bins out, 0 failures
   idle power: idle over sustained 13.8%, limit 15%
   clock metrics: OPEN (clock buffers 1565 over 1500, clock levels 9 to 12 over 10, clock skew slow 0.3401 ns over 0.1 ns)
   bus-plan-compare: the ECO's bus plan equals the base's
   lef: the ECO's LEF equals the base's

The flat timing of the base and of the ECO gives setup +0.456 ns at the
slow corner and hold +0.093 ns at the fast corner, +0.173 ns across the
boundaries, and scan shift +3.073 / +0.093 ns. The strict antenna deck on
the ECO's GDS, run apart from this run in the working tree on the same
layout, gave ``antenna: PASS, 0 violations of 31 strict rules``.

Release runs that changed
-------------------------

Type 7 outside a header is no longer rejected, so three release runs
expect other outcomes: ``config``'s stray type 7 at T0 + 22 is now a clear
(4 rejections in place of 5, sweep 11 all stale), ``resets``'s two type 7
words before its resets are no longer rejections, and the random runs
follow the model (seed 1: 97 rejections and 6 clears; seed 2: 154 and 4).
No run fails for another reason.

Not run
-------

Metal density, the hand-off SDCs in a second tool, and ``clear_standby``
in the sign-off's bench.
