Run 17: the whole top tree behind a root buffer at the pin (not kept)
=====================================================================

A second trial on the top's tree of the 108 MHz grade, after the release
run, in a scratch folder from run 14's inputs. Before the tree was built,
the clock pin was made to drive a single ``sg13g2_buf_16`` placed 10 um
above it and held there, which drove every sink, so that the tree would
grow from the pin as the floorplan plans instead of from the builder's own
root 1,070 um to the west (run 14).

The builder grew a larger and deeper tree behind the held buffer, and the
tree stage stopped at its placement check:

.. code-block:: text

   clock root: clkbuf_root18709 at 3680.88 10.72
   [INFO CTS-0018]     Created 1938 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 17.
   [INFO CTS-0901]  Latency 1501.8 - 2799.8 ps, skew 1298.0 ps, largest slew at a register 164.5 ps, wire 263176 um
   [ERROR DPL-0033] detailed placement checks failed during check placement.

.. list-table::
   :header-rows: 1

   * - Top, after the tree
     - Run 12
     - Run 14
     - Run 15
     - Run 17
   * - clock buffers
     - 1,419
     - 1,900
     - 1,882
     - 1,938
   * - most levels in the tree
     - 10
     - 13
     - 12
     - 17
   * - latency range, slow (ns)
     - 1.040 to 2.140
     - 1.421 to 2.563
     - 1.352 to 2.643
     - 1.502 to 2.800

What it decided
---------------

Neither the gates' nor the whole tree's root at the pin brings the tree
back to run 12's size, so the buffer, level and skew targets of the top's
tree stay open for the grade with run 14's figures, after the three trials
of runs 14, 15 and 17. The change was taken out again.
