Run 32: the release run of release 1.7
======================================

A clean clone of 25e877d with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release`` in 61 min 20 s. It built every configuration
from the sources, signed off all eight with the release bars and ran the
own checks of the four hierarchies. No configuration is signed off.

.. image:: img/032-top-routed.png
   :width: 720px
   :alt: irf_top routed

``irf_top`` as routed (``make routed-picture``), the picture of the README.

.. image:: img/032-carrier-routed.png
   :width: 720px
   :alt: irf_carrier routed

``irf_carrier`` as routed, with its four SRAMs and the logic band between
them.

Layouts
-------

All eight configurations rebuilt with the DEF, netlist and SPEF that the
working tree had built at 81ef6c0: 24 of 24 files equal (SHA-256). Every
level's router ends with no violation, and DRC and LVS pass at every level.

Sign-off
--------

.. code-block:: none

   SIGNOFF FAIL irf_carrier (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL irf_carrier_108 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL irf_carrier_2k (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL irf_top_sum_mask (not signed off): 31 passed; failed: levels; not applicable: rebuilt, faults
   SIGNOFF FAIL irf_top (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL irf_top_108 (not signed off): 30 passed; failed: levels, record; not applicable: rebuilt, faults
   SIGNOFF FAIL irf_top_108_clear (not signed off): 30 passed; failed: levels, record; not applicable: rebuilt, faults
   SIGNOFF FAIL irf_top_2k (not signed off): 28 passed; failed: mutants, levels, record; not applicable: frozen, rebuilt, faults

   FAIL  mutants  fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)   (each partition)
   FAIL  levels   fail irf_carrier: build/signoff/irf_carrier/report.json says FAIL          (each top, its partition)
   FAIL  record   fail setup_slack_ns: 3.4786, recorded as 4.0836 (within 0.231)             (irf_top)
   FAIL  record   fail setup_slack_ns: 1.6194, recorded as 2.03 (within 0.185)               (irf_top_108)
   FAIL  record   fail setup_slack_ns: 1.6188, recorded as 2.0339 (within 0.185)             (irf_top_108_clear)
   FAIL  record   fail setup_slack_ns: 2.7386, recorded as 3.3394 (within 0.231)             (irf_top_2k)

``mutants`` at the partitions is the open row ``irf_carrier*:mutants``,
and at the derivative top ``irf_top_2k:mutants``, with the same survivors
as in run 31. Each top fails ``levels`` because its partition failed. The
``record`` misses are of ``runs/signoff.csv``, whose setup slack came from
run 31's tops, before the trunk diodes moved beside their sinks (81ef6c0):
that change took the worst setup slack of four tops 0.41 to 0.60 ns lower,
still positive. ``signoff run --record --only slack`` on the same layouts
renewed those rows after this run. Every other check passes at every
level. ``signoff lock`` passes.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup slow / hold fast (ns)
     - IR drop
     - Coverage, lines / branches
     - Mutants, all / control
   * - ``irf_carrier``
     - +1.793 / +0.101
     - 0.054%
     - 100% / 98.5%
     - 24 of 30 / 16 of 20
   * - ``irf_top``
     - +3.479 / +0.122
     - 0.065%
     - 100% / 99.3%
     - 27 of 30 / 18 of 20
   * - ``irf_top_sum_mask``
     - +3.422 / +0.122
     - 0.068%
     - 100% / 99.3%
     - 26 of 30 / 18 of 20
   * - ``irf_carrier_108``
     - +0.442 / +0.090
     - 0.068%
     - 100% / 98.5%
     - 24 of 30 / 16 of 20
   * - ``irf_top_108``
     - +1.619 / +0.128
     - 0.114%
     - 100% / 99.3%
     - 26 of 30 / 18 of 20
   * - ``irf_top_108_clear``
     - +1.619 / +0.128
     - 0.114%
     - 100% / 99.4%
     - 26 of 30 / 18 of 20
   * - ``irf_carrier_2k``
     - +3.574 / +0.072
     - 0.068%
     - 100% / 98.5%
     - 24 of 30 / 16 of 20
   * - ``irf_top_2k``
     - +2.739 / +0.134
     - 0.091%
     - 100% / 99.4%
     - 25 of 30 / 18 of 20

Own checks
----------

Every own check passed, and every damaged-input case failed as it must,
but the rows listed in ``signoff/pending``, which report OPEN.

.. list-table::
   :header-rows: 1

   * - Hierarchy
     - Flat setup slow / hold fast (ns)
     - Idle over full load
     - Clock buffers; skew slow / fast (ns)
     - Spares, share and reach
   * - sum mask ECO over ``irf_carrier``
     - +1.803 / +0.076
     - 11.6%
     - 1,291; 0.1187 (open) / 0.0518
     - none in this grade
   * - 108 MHz grade
     - +0.449 / +0.085
     - 13.3%
     - 1,356; 0.1081 (open) / 0.0523
     - partition 1.75%, 98.9 um; top 1.89%, 279 cells up to 964 um (open)
   * - history clear over the grade
     - as the grade
     - 13.3%
     - 1,356; 0.1081 (open) / 0.0522
     - as the grade
   * - short-range derivative
     - +2.706 / +0.070
     - 13.5%
     - 1,347; 0.0904 / 0.0406
     - partition 1.86%, 99.7 um; top 1.93%, 225 cells up to 970 um (open)

The grade's partition routes at 54.37% (``floorplan-utilization-108``),
the product's at 52.49% and the derivative's at 52.88%.

Not run: nothing of ``make signoff`` was left out. The record rows were
renewed after the run and not checked by a second release run.
