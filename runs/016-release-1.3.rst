Run 16: release 1.3, and release 1.2 rebuilt beside it
======================================================

The release run of release 1.3: a clean clone of commit ddf6b19 with an
empty build folder, and ``make signoff SIGNOFF_FLAGS=--release`` with the
Makefile's own settings. It rebuilt release 1.1 at both levels, release
1.2's ECO and both levels of the 108 MHz grade, signed off all five
configurations with the release bars, and ran the project's own checks on
the hierarchies of release 1.2 and of the grade. It started at 10:24 and
ended at 11:15 with exit 0. The layouts of the grade are those of run 14.

.. image:: img/014-top-routed.png

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS irf_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS irf_carrier_108: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS irf_top_sum_mask: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS irf_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS irf_top_108: 32 passed; not applicable: rebuilt, faults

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
     - +0.444
     - +0.052
     - 0.083%
     - 150,746
     - 1.327 / 0.836 / 0.556
   * - ``irf_top_108``
     - +1.677
     - +0.121
     - 0.061%
     - 661,788
     - 2.402 / 1.505 / 0.997

The 86.4 MHz builds
-------------------

Release 1.3 must leave the 86.4 MHz builds unchanged. A
second clean clone, of commit e5932d0, built ``make views`` for
``irf_carrier`` and ``irf_top`` and the release 1.2 ECO, and the SHA-256
sums of the three levels' DEF, netlist and SPEF were compared with this
run's. All nine are equal, and equal to those of run 11's build:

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

The grade's DEF, netlist and SPEF at both levels are equal to run 14's.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2
     - 108 MHz grade
   * - flat setup, slow / hold, fast (func)
     - +1.751 / +0.055 ns
     - +0.451 / +0.045 ns
   * - flat shift setup, slow / hold, fast
     - +5.140 / +0.055 ns
     - +3.496 / +0.045 ns
   * - idle over full-load power
     - 12.7%
     - 12.6%
   * - top clock buffers
     - 1,419
     - 1,900 (open)
   * - cells from the pin to a top register
     - 10 to 11 (open)
     - 11 to 13 (open)
   * - skew between exchanging top registers, slow / fast
     - 0.128 (open) / 0.099 ns
     - 0.382 / 0.243 ns (open)
   * - hold-repair cells at the top
     - 319
     - 376
   * - equivalence of the final netlists with the patched RTL
     - equivalent (top)
     - equivalent (both levels)
   * - scan shift, floorplan, four-state reset, bus plan, view checks,
       directed runs on the netlists, strict antennas
     - pass
     - pass

The damaged-input cases (``check-cases``) and the mutant proofs ran once,
on release 1.2, and passed. The open rows are in ``signoff/pending``.

Not run
-------

Metal density, the hand-off SDCs in a second tool, and a sign-off of the
grade's ``exclude_standby`` run, which stays out of the extra bench.
