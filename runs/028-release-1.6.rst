Run 28: the release run of release 1.6
======================================

A clean clone of 4544578 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release`` in 103 minutes. It built every configuration
from the sources, signed off all eight with the release bars and ran the
own checks of the four hierarchies. It exited 2 on one sign-off check, the
derivative top's mutant bar.

Layouts
-------

Of the six released configurations, five rebuilt with run 24's DEF,
netlist and SPEF (15 of 15 files by SHA-256). ``irf_top_sum_mask`` rebuilt
as run 27 built it with its new leaf cell, and both derivative levels as
run 26 built them (DEF, netlist and SPEF equal; the GDS files carry their
write time).

Sign-off
--------

.. code-block:: none

   SIGNOFF PASS irf_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS irf_carrier_108: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS irf_carrier_2k: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS irf_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS irf_top_108: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS irf_top_108_clear: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS irf_top_sum_mask: 32 passed; not applicable: rebuilt, faults
   SIGNOFF FAIL irf_top_2k (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   FAIL  mutants      1 of 2 items passed, 2127 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

With ``--release`` the pending row ``irf_top_2k:mutants`` does not hold the
check open. ``signoff lock`` passes.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup slow / hold fast (ns)
     - Static IR drop
     - Clock latency (ns)
     - Mutants, all / control
   * - ``irf_carrier``
     - +1.744 / +0.077
     - 0.071%
     - 1.108
     - 86.7% / 85%
   * - ``irf_top``
     - +4.359 / +0.128
     - 0.076%
     - 1.907
     - 90.0% / 95%
   * - ``irf_top_sum_mask``
     - +3.519 / +0.130
     - 0.086%
     - 1.907
     - 86.7% / 95%
   * - ``irf_carrier_108``
     - +0.449 / +0.081
     - 0.070%
     - 1.285
     - 86.7% / 85%
   * - ``irf_top_108``
     - +1.566 / +0.124
     - 0.093%
     - 1.897
     - 86.7% / 95%
   * - ``irf_top_108_clear``
     - +1.567 / +0.124
     - 0.093%
     - 1.897
     - 86.7% / 95%
   * - ``irf_carrier_2k``
     - +2.236 / +0.073
     - 0.072%
     - 1.024
     - 86.7% / 85%
   * - ``irf_top_2k``
     - +3.872 / +0.121
     - 0.086%
     - 1.850
     - 83.3% / 95%

Own checks
----------

Every own check passed, and every damaged-input case failed as it must,
but the rows listed in ``signoff/pending`` (the grade partition's
utilization, spare reach at the tops), which report OPEN.

.. list-table::
   :header-rows: 1

   * - Hierarchy
     - Flat setup slow / hold fast (ns)
     - Idle over full load
     - Own clock skew slow / fast (ns)
   * - sum mask ECO over ``irf_carrier``
     - +1.751 / +0.055
     - 11.9% (4.454 of 37.360 mW)
     - 0.087 / 0.055
   * - 108 MHz grade
     - +0.456 / +0.086
     - 13.7%
     - as run 24
   * - short-range derivative
     - +2.258 / +0.078
     - 13.4%
     - 0.064 / 0.033

The shift simulation passed on the routed netlists of all five tops and
three partitions, and the mutant proofs of 4544578 (12 on the product)
passed; the proofs for the derivative top's survivors came in the next
commit and ran outside this run (``formal/run.sh`` exits 0 on the product,
the history clear and the derivative).
