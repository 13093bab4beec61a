Run 13: the read schedule in the partition
==========================================

The partition of the 108 MHz grade with its clock schedule, and the top
built on its views as release 1.2's flow builds it. The flow is that of
commit 61452be without the balance views: the read chain
(``flow/irf_carrier/clock_schedule.tcl``), no scan chain ending on a
read-data register (review row G1) and three cycles for the scan enable in
the partition's layout constraints (G4). The figures are the flow's own.

The schedule
------------

The tree stage finds the 256 read-data registers from the SRAM outputs and
their two read gates, puts a ``buf_8`` behind each gate and adds delay cells
between gate and driver until the registers are clocked 1.30 ns after the
SRAM clock pins at the slow corner, early against late:

.. code-block:: text

   read schedule: 256 read-data registers behind 2 gates (u_history.u_bank0.u_read_gate.u_cell, u_history.u_bank1.u_read_gate.u_cell)
   read schedule: lead 0.457 ns at the slow corner before the chain
   read schedule: step 0, sg13g2_dlygate4sd3_1, lead 1.022 ns
   read schedule: step 1, sg13g2_dlygate4sd1_1, lead 1.203 ns
   read schedule: step 2, sg13g2_dlygate4sd1_1, lead 1.384 ns
   read schedule: 8 cells, lead 1.384 ns at the slow corner, 0.565 ns at the fast corner

.. list-table::
   :header-rows: 1

   * - Partition, slow corner
     - Run 12
     - Run 13
   * - setup after the tree (ns)
     - -0.519
     - +0.387
   * - setup at global route (ns)
     - -0.533
     - +0.395
   * - setup, routed (ns)
     - -0.516
     - +0.442
   * - hold, routed, fast corner (ns)
     - +0.041
     - +0.043
   * - lead of the read-data registers, routed, slow / fast (ns)
     - 0.48 / 0.19
     - 1.44 / 0.60
   * - scan chains starting on a read-data register
     - 2
     - 0

The worst read path after the schedule, on the routed partition (func
mode, slow corner, the flow's extraction):

.. code-block:: text

   Startpoint: u_history.u_bank1.u_sram_low.u_macro
   Endpoint: u_history.u_bank1.read_data[25]$_DFF_P_
      0.304 ^ clkbuf_0_clk_video/X (sg13g2_buf_16)
      0.480 ^ u_history.u_bank1.u_sram_low.u_macro/A_CLK
      9.961 ^ u_history.u_bank1.u_sram_low.u_macro/A_DOUT[25]
     10.087 ^ u_history.u_bank1.read_data[25]$_DFF_P_/D
      9.687 ^ u_history.u_bank1.u_read_gate.u_cell/GCLK (sg13g2_slgcp_1)
      9.881 ^ u_history_u_bank1_u_read_gate_u_cell_read_delay_23744/X (sg13g2_dlygate4sd1_1)
     10.072 ^ u_history_u_bank1_u_read_gate_u_cell_read_delay_13742/X (sg13g2_dlygate4sd1_1)
     10.636 ^ u_history_u_bank1_u_read_gate_u_cell_read_delay_03740/X (sg13g2_dlygate4sd3_1)
     10.764 ^ u_history_u_bank1_u_read_gate_u_cell_read_driver3738/X (sg13g2_buf_8)
     11.179 ^ u_history.u_bank1.read_data[25]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     10.529   data required time
      0.442   slack (MET)

Arrivals on the routed partition (ns), against run 12's:

.. list-table::
   :header-rows: 1

   * - Pins
     - Slow, early, run 12
     - Slow, early, run 13
     - Fast, early, run 12
     - Fast, early, run 13
   * - SRAM clock pins (late)
     - 0.475 to 0.480
     - 0.475 to 0.480
     - 0.204 to 0.208
     - 0.207 to 0.213
   * - read-data registers
     - 0.957 to 0.996
     - 1.918 to 1.964
     - 0.404 to 0.424
     - 0.811 to 0.837
   * - other registers (mean of late)
     - 1.108
     - 1.123
     - 0.470
     - 0.485

After the schedule the worst path out of the read-data registers, into the
rank network's sort stage, has +2.31 ns, and hold repair covered the scan
paths into them (+0.10 ns at the fast corner). The SRAM inputs keep +6.0 ns
of setup and +0.06 ns of hold.

The top
-------

The partition's routed view now gives a latest clock tree path of 1.99 ns
at the slow corner, against 1.01 ns in release 1.2, since its latest
registers are the read-data registers. The top's tree builder lines each
partition pin up by that path. The pins could not be clocked earlier, so
the builder made the whole top later:

.. code-block:: text

   slow top registers: mean 3.149, 2.974 to 3.244; facing the partitions: mean 3.157
   slow u_carrier0/clk_video: pin 1.097, slew 0.147, view 1.991, registers 3.088, -0.069 from the facing mean
   fast top registers: mean 1.486, 1.385 to 1.598; facing the partitions: mean 1.443

Release 1.2's top has a mean of 2.054 ns at the slow corner after the tree,
so the top's insertion delay grew by 1.1 ns, and the partitions' port
registers, about 2.1 ns after the pin, stood about 1 ns ahead of the top's
registers that face them. This is review row G2 as predicted.

What it decided
---------------

The schedule is kept. The top must line the partitions up by their port
registers, not by the read-data registers, which run 14 does with balance
views.
