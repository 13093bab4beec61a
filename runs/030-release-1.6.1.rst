Run 30: the release run of release 1.6.1
========================================

A clean clone of c5e5f54 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release`` in 100 min 55 s. It built every configuration
from the sources, signed off all eight with the release bars and ran the
own checks of the four hierarchies. It exited 2 on one sign-off check, the
derivative top's mutant bar, as run 28 did.

.. image:: img/030-top-routed.png
   :width: 720px
   :alt: irf_top routed

``irf_top`` as routed (``make routed-picture``), the picture of the README.

Layouts
-------

All eight configurations rebuilt with run 28's DEF, netlist and SPEF: 24
of 24 files equal, so five keep run 24's, ``irf_top_sum_mask`` run 27's and
the derivative's two run 26's.

Sign-off
--------

.. code-block:: none

   SIGNOFF PASS irf_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS irf_carrier_108: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS irf_carrier_2k: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS irf_top_sum_mask: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS irf_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS irf_top_108: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS irf_top_108_clear: 32 passed; not applicable: rebuilt, faults
   SIGNOFF FAIL irf_top_2k (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   FAIL  mutants      1 of 2 items passed, 2160 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see build/signoff/irf_top_2k/mutants/mutants.csv [open: tool: ...]

   irf_carrier_2k die_area_um2/min pass 1.4076e+06 (at least 1.407e+06)
   irf_carrier_2k die_area_um2/max pass 1.4076e+06 (at most 1.4083e+06)
   irf_top_2k die_area_um2/min pass 7.7234e+06 (at least 7.7225e+06)
   irf_top_2k die_area_um2/max pass 7.7234e+06 (at most 7.7245e+06)

``irf_carrier_2k`` passes one check more than in run 28 (30 against 29):
its ``goals`` check, which had no goal to judge, now judges the die area.
``irf_top_2k``'s ``goals`` check passes 4 of 4 items (throughput, latency
and the two die-area bounds). ``signoff lock`` passes.

The derivative top's mutant draw, its verdicts and the ends of the proof
logs of the survivors 14, 15, 18, 23, 27 and 103 are the same as in run 28
(``mutants.csv`` compared column by column but for the test names). Every
figure of the eight ``report.json`` files that the README reads is equal
to run 28's.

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
     - Clock buffers; skew slow / fast (ns)
     - Spares, share and reach
   * - sum mask ECO over ``irf_carrier``
     - +1.751 / +0.055
     - 11.9%
     - 1,273; 0.087 / 0.055
     - none in this grade
   * - 108 MHz grade
     - +0.456 / +0.086
     - 13.7%
     - 1,352; 0.097 / 0.067
     - partition 1.74%, 98.9 um; top 1.92%, 949 um (open)
   * - history clear over the grade
     - +0.456 / +0.086
     - 13.7%
     - 1,352; 0.097 / 0.067
     - top 1.92%, 949 um (open)
   * - short-range derivative
     - +2.258 / +0.078
     - 13.4%
     - 1,343; 0.064 / 0.033
     - partition 1.89%, 99.7 um; top 2.00%, 912 um (open)

The floorplan checks gave 52.07% (``irf_carrier``), 54.45%
(``irf_carrier_108``, open) and 52.25% (``irf_carrier_2k``) routed
utilization. The shift simulation passed on the routed netlists of all
five tops and three partitions. ``make formal`` passed its 16 proofs on the
product (``forward_first0_high`` failing as it must), and ``make
formal-2k``, now part of the derivative's own checks, its 18 on the
derivative, ``bank0_high_clock_inverted_2k`` the longest at 158 s.

Records
-------

``runs/signoff.csv`` takes run 30's figures. Its ``irf_top_sum_mask`` rows
had kept run 24's before the ECO's leaf fix; they now hold the layout that
runs 27, 28 and 30 signed off (setup +3.519 ns, hold +0.130 ns, cells
638,986 um2, power 200.19 mW).
