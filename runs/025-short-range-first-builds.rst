Run 25: first builds of the short-range derivative
==================================================

Both levels of the derivative built from its first RTL patch, from a
working tree on top of 698c8bf whose ``short_range/`` files and
``setup_2k.tcl`` settings were not yet committed. Each build ran
``make BLOCK=... DERIVATIVE=2k views routed-picture``.

Partition
---------

The first synthesis gives 4,376 cells with 1,347 registers. With a band of
49 rows the partition placed at 47.59% and routed at 50.94%, with 20 spare
groups. The band went to 48 rows, the figure that the specification's
sizing gives, and the routed partition then read 52.31% (50.94% at
49 rows). Its 20 spare groups took 3,121 um2, 2.10% of its cells, over
the 2% limit, which run 26 answers.

.. code-block:: none

   pass utilization 52.31% (cells 151878 um2 over 290362 um2)
   FAIL spare area 3121 um2, 2.10% of 148757 um2 of standard cells, outside 0.5 to 2.0%
   slow setup worst slack 1.023, 0 of the 100 worst ends failing
   fast hold worst slack 0.073, 0 of the 100 worst ends failing

Top
---

The first floorplan stacked the alignment array's 136 stripes in two
columns in a 1,464.96 um west top. The die is 8,076.00 um by 956.34 um.
The first placement stopped in the spare stage: a group in channel 1 found
no room across the 30 um channel beside the partition ties, so a group may
now move north or south by its height. Placed, the worst setup path was
the standby timer's ``ready`` register in the east top, whose next state
comes from the west top, at -2.665 ns with ideal clocks, which the
tree stage's repair closed.

.. code-block:: none

   alignment array: 136 stripes in 2 columns from y 120.96 to 759.78
   spares: 81 groups in 6 regions
   schedule: target 1.800 ns at the slow corner, 23 cells of padding
   slow setup worst slack 3.421, 0 of the 100 worst ends failing
   fast hold worst slack 0.103, 0 of the 100 worst ends failing
   clock buffers: 1345, limit 1400, PASS
   clock skew slow: 0.0819 ns, limit 0.1 ns, PASS

The routed top's worst setup path is a read port's row select into its
sample register. Global routing left 2 tracks over on 2 gcell edges and
detailed routing is clean. The bench failed every run on the ready check,
since the RTL patch left the standby timer's 2,056-cycle count, and the
design files gave the 108 MHz period (review rows D1 and D3).

Not run: the sign-off's function checks, which needed the bench, and the
top's DRC and LVS, which need the partition's full sign-off.
