Run 15: the partition gates on a root buffer of their own (not kept)
====================================================================

A trial on the top of the 108 MHz grade, built in a scratch folder from
run 14's inputs with one change in the tree stage: before the tree was
built, the four partition clock gates were moved onto a ``sg13g2_buf_16``
of their own, placed 10 um above the clock pin, as the floorplan's root
plan has them. The aim was to keep the builder from reaching the gates
through the branch to the west and back that run 14 shows, which makes the
partition pins the latest sinks of the top.

The builder kept the buffer (sized down to ``sg13g2_buf_8``) behind its own
root, and the tree stayed as large and as late:

.. code-block:: text

   partition root: 4 gates on clkbuf_partition_root18709 at 3680.88 10.72
   [INFO CTS-0018]     Created 1882 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 12.
   slow top registers: mean 2.615, 2.405 to 2.649; facing the partitions: mean 2.561
   slow u_carrier0/clk_video: pin 1.384, slew 0.147, view 1.022, registers 2.406, -0.155 from the facing mean

.. list-table::
   :header-rows: 1

   * - Top, after the tree
     - Run 12
     - Run 14
     - Run 15
   * - clock buffers
     - 1,419
     - 1,900
     - 1,882
   * - most cells from the pin to a register
     - 10
     - 13
     - 12
   * - mean arrival at the top's registers, slow (ns)
     - 2.100
     - 2.509
     - 2.615
   * - partition pins, slow (ns)
     - 1.04 to 1.15
     - 1.42 to 1.58
     - 1.35 to 1.44

What it decided
---------------

The partition gates' feed alone is not what makes the tree large: the
builder delayed the gates again behind two levels of ``sg13g2_buf_2``, and
padded the array's branches as in run 14. The change was taken out again.
Run 17 tried the whole tree's root at the pin.
