Run 24: release 1.5
===================

The release run: ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone
of 5c2e6aa with an empty build folder. It builds every level of the two
grades, both ECOs and the own checks, and runs the sign-off with the
release bars on all six configurations.

Attempts
--------

The first clone, of 92150c4, rebuilt every layout byte for byte as run 23
had them (18 of 18 DEF, netlist and SPEF files). Its sign-off passed
``irf_carrier``, ``irf_carrier_108``, ``irf_top`` and
``irf_top_108_clear``, and stopped ``irf_top_sum_mask`` on the record
check:

.. code-block:: none

   FAIL  record       21 of 22 items passed, 0 s
           fail setup_slack_ns: 3.4847, recorded as 3.9813 (within 0.231)

The ECO top's worst setup, ``u_combiner.bin_delay[12]`` to
``sum_summed[13]`` through the ECO's gated adder inputs, had no sign-off
of its own on run 23's layouts, since that run was stopped to change the
ECO script. Its figures were recorded (5c2e6aa) and the run started again
from a clean clone of that commit, stopping the first one before its own
checks.

Release run
-----------

The clone of 5c2e6aa rebuilt the same 18 layout files as run 23 again
(SHA-256 equal, the partitions' six as run 20), and gave:

.. code-block:: none

   SIGNOFF PASS irf_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS irf_carrier_108: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS irf_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS irf_top_108: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS irf_top_108_clear: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS irf_top_sum_mask: 32 passed; not applicable: rebuilt, faults
   antenna: PASS, 0 violations of 31 strict rules        (both tops' GDS)

``signoff lock`` passes. The recorded figures in ``runs/signoff.csv`` equal
this run's.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup slow (ns)
     - Hold fast (ns)
     - IR drop
     - Clock latency, sign-off (ns)
     - Cell area (um2)
   * - ``irf_carrier``
     - +1.744
     - +0.077
     - 0.070%
     - 1.108
     - 148,045
   * - ``irf_top``
     - +4.359
     - +0.128
     - 0.076%
     - 1.907
     - 636,438
   * - ``irf_top_sum_mask``
     - +3.485
     - +0.129
     - 0.084%
     - 1.907
     - 639,093
   * - ``irf_carrier_108``
     - +0.449
     - +0.081
     - 0.070%
     - 1.285
     - 154,806
   * - ``irf_top_108``
     - +1.566
     - +0.124
     - 0.093%
     - 1.897
     - 653,797
   * - ``irf_top_108_clear``
     - +1.567
     - +0.124
     - 0.093%
     - 1.897
     - 653,797

The ECOs' goals: the sum mask adds 150 cells, moves none and reroutes 339
nets; the history clear adds, removes, moves and resizes none and reroutes
40.

Own checks and exit
-------------------

``make signoff`` exited 2. Every sign-off passed, and of the own checks
all passed but ``clock-metrics`` on the sum mask ECO top:

.. code-block:: none

   clock skew slow: 0.1020 ns, limit 0.1 ns, FAIL
      -0.1020   1.8601   1.7581  u_combiner.valid_captured[3]$_DFF_PP0_ -> u_combiner.value_summed[41]$_DFF_PP0_

Run 23 had read 0.0998 ns on that top before 7a6adce changed the ECO, and
no clock metrics were taken on it again before this run. The pair lies
inside the east strip's tree, which the ECO's rerouted nets cross. The row
``clock-metrics-skew`` now lists it in ``signoff/pending``, and the check
reports it open. The other own checks passed: flat timing in both modes
and corners (86.4 MHz +1.751 / +0.055 ns, boundary hold +0.200 ns; 108 MHz
+0.456 / +0.086 ns, +0.215 ns), idle power (37.39 / 4.49 mW, 12.0%; 48.78 /
6.67 mW, 13.7%), the top clock networks (2.248 / 2.158 mW and 3.645 /
3.535 mW), scan shift through all 12 chains, four-state reset, the
equivalence proofs and the two proofs that must fail, the mutant proofs,
the directed runs on both ECOs and bases, the GDS XOR (8 mask pairs, all
allowed), the bus plans, the views, the spare checks (reach open as
listed) and the strict antenna deck on both tops (0 violations).

The first lines of the run's log come from the last process of the stopped
first attempt, whose folder had been removed by then (``getcwd() failed``,
an ``equiv-unpatched`` failure); this run's own ``equiv-unpatched`` passed.

The run took 80 minutes on a machine shared with CI for its first 18.
