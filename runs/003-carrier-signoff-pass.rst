Run 3: partition sign-off passes
================================

A whole ``signoff run signoff/irf_carrier.toml --record`` on the layout of
run 2, with the testbench at commit 7d1d230. It gave SIGNOFF PASS, and its
figures are the partition's rows of ``signoff.csv``.

Between runs 2 and 3 only the testbench changed. Two of its additions
answer the partition's surviving mutants: the standby run leaves bins 1 to
6 missing for 256 sweeps, so that their initialization contents are seen
through the tag alias in sweep 257, and the workload and random runs fail
when a carrier replaces too few samples.

.. code-block:: none

   PASS  slack        39 of 39 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   19 of 19 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 693 s
   PASS  lvs          10 of 10 items passed
   SIGNOFF PASS irf_carrier: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - mutants caught, all modules
     - 24 of 30
     - 26 of 30
   * - mutants caught, control
     - 16 of 20
     - 17 of 20
   * - setup slack, slow (ns)
     - +1.743
     - +1.743
   * - hold slack, fast (ns)
     - +0.083
     - +0.083

The DRC ran with the kit's extra rules. Density was not checked, since the
configuration asks for no density run.
