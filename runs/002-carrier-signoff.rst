Run 2: partition back end and first full sign-off
=================================================

``irf_carrier`` from run 1's placement through clock tree, repair at both
corners, global and detailed routing, fill, GDS and hand-off views, then a
whole ``signoff run`` at commit 4809f63.

.. image:: img/002-carrier-routed.png

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells (fill aside)
     - WNS slow (ns)
     - Hold fast (ns)
     - Notes
   * - placement (run 1)
     - 7,593
     - +1.326
     - -0.68
     - ideal clocks
   * - clock tree
     - 8,142
     - +1.700
     - +0.050
     - 311 clock and 265 hold buffers, skew 38 ps
   * - global route
     - 8,334
     - +1.684
     - +0.091
     - overflow of 2 tracks on 2 edges of the band
   * - final, extracted
     - 8,334
     - +1.748
     - +0.098
     - 0 router DRC markers, 0 antenna violations

The first global route overflowed by 11 tracks in the middle of the band,
where the horizontal demand of the feedthroughs and the SRAM data buses
meets. Layer adjustments, seeds and cell padding did not clear it. A
routability-driven spread of the placement before the tree brought it to 2,
and detailed routing then finished with no marker, so the overflow was
accepted.

The SRAM clock pins are taken off the register tree while it is built and
hung on one buffer per SRAM column afterwards. The SRAMs then clock about
0.65 ns ahead of the registers at the slow corner (0.43 against 1.08 ns),
which covers their data-input hold and lengthens the read path's window.

Sign-off found three faults in the layout, each fixed in the flow before
this run: setup repair had removed the buffer behind ``rst_n``
(``port_buffers``), the input antenna diodes had brackets in their names,
so the SPEF did not fit the layout (``parasitics``, ``power``, ``ir``), and
the reset synchronizer had no ``[[crossing]]`` entry.

.. code-block:: none

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  gatesim      20 of 20 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for irf_carrier
   SIGNOFF FAIL irf_carrier (not signed off): 27 passed; failed: mutants, record

Setup slack is +1.743 ns at the slow corner, hold +0.083 ns at the fast
corner, IR drop 0.06% (limit 2.0%), clock slew 49 ps, port skew 24 ps.
Six mutants survived the partition's draw. Among them, ``forward_first[2]``
stuck at 1 shows that the testbench checks too few replaced samples on
carrier 3, because a carrier that never filters only differs from the
model where an outlier meets fresh history. The figures were not recorded
(``--record``), since the run was not final.
