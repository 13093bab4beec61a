Run 8: the top's clock tree from its gating
===========================================

Layout trials of the top on commits f359cdd to b6dbaca, each taken from the
floorplan to the routed database with the partition of run 7 unchanged,
and one sign-off of the top on the last of them. The partition's layout and
views are byte for byte those of run 7. Every figure here was read from the
routed database with its own extraction by ``make clock-metrics``, unless
it names the sign-off.

Cause
-----

Each of the 128 alignment rows and the 8 write-data groups is a clock gate
with 49 registers behind it. In release 1.0 the placer put each register
next to the read multiplexer of its bit, so a row's registers spread over
the whole west top. Measured on run 7's placement:

.. list-table::
   :header-rows: 1

   * - Gated group
     - Span of its registers (um)
     - RMS distance from their middle (um)
     - Gate from that middle (um)
   * - alignment row (128)
     - 454 x 896 on average
     - 426 on average, 303 to 552
     - 198 on average
   * - write-data group (8)
     - 493 x 815 on average
     - 391 on average
     - 258 on average

Within the tree builder's 60 um clustering diameter a leaf buffer found
only one to three registers of its own gate, so the tree ended in 3,197
leaf buffers with fanouts of one to three, and a subtree of three levels
hung behind every gate. The west top lies 3.3 mm from the clock root, and
the builder balanced everything else to that branch with strings of small
buffers (759 of fanout one): the registers sat 15 to 18 cells from the
port, the gate enable beside the root deepest.

.. image:: img/008-clock-detail-before.png

Release 1.0, clock nets after the tree over the placement, west top between
y = 700 and 860 um (``scripts/clock_picture.tcl`` on run 7's
``4_cts.def``).

Fixes
-----

* The floorplan holds each gated group, with its gate, in an inclusive
  region of its own: a stripe two rows tall across the west top, 136
  stripes in row order with each write-data group in the middle of its
  sixteen rows, and a free row after every second stripe for the
  multiplexers and the tree. A register may move along its stripe, so the
  bits still line up under their multiplexers.
* The scan chains run through the other flops from east to west and then
  stripe by stripe, so all but one link a stripe stays under one gate.
* New clock buffers, port buffers and diodes near a region whose loads all
  lie in it join that region at their loads' middle, the first buffer
  behind a gate beside the gate. Without this the legalizer pushed them to
  the region's edge: the east strip's leaf buffers, output buffers and
  partition diodes lined the top of ``east_top``, and global routing
  overflowed there.
* The tree clusters leaves over 120 um (eight registers of a stripe),
  keeps its double-spaced rule on the root nets only, and aims at a slower
  slew (load ratio 1.2).
* The output pins stand 7.56 um apart, twice the input pitch, to clear the
  narrow east strip.
* The routed hold repair aims at 0.1 ns instead of 0.15 ns (see below).

.. image:: img/008-clock-detail-after.png

Release 1.1, the same window (``4_cts.def`` of the final trial).

Trials
------

Routed figures of the top, in the order tried. Levels count the buffers,
inverters and clock gates from the clock port to a register. Skew is the
largest difference of clock arrival between two of the top's registers of
which one feeds the other's D or SCD input.

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock buffers
     - Levels
     - Hold cells
     - Skew slow / fast (ns)
     - Global-route overflow (edges)
   * - release 1.0 (run 7)
     - 3,988
     - 15 to 18
     - 6,352
     - 0.175 / 0.098
     - 11
   * - stripes, regions joined, tree as in 1.0
     - 1,511
     - 14 to 19
     - 700
     - 0.218 / 0.136
     - 1
   * - and a load ratio of 1.2 (kept)
     - 1,416
     - 10 to 11
     - 657
     - 0.122 / 0.104
     - 1
   * - maximum slew 0.3 ns instead
     - 1,485
     - 9 to 13
     - 1,454
     - 0.413 / 0.144
     - 3
   * - first buffer behind each stripe's gate removed
     - 1,280
     - 9 to 11
     - 559 to 675
     - 0.127 to 0.213 / 0.077 to 0.088
     - 1 to 5
   * - gates in one column down the array
     - 1,276
     - 8 to 10
     - 628
     - 0.459 / 0.284
     - 1
   * - gates in a column, skew limit 0.22 ns
     - 1,287
     - 9 to 14
     - 446
     - 0.223 / 0.085
     - 1
   * - reset synchronizer and gate enable moved to the west top
     - 1,931
     - 11 to 13
     - 1,056
     - 0.231 / 0.102
     - 4
   * - cell-free strip beside the west partition's pins
     - 1,323
     - 12 to 15
     - 599
     - 0.727 / 0.357
     - 2
   * - gates moved off the padding branch to leaves that drive gates only
     - 1,416
     - 10 to 11
     - 524
     - 0.387 / 0.176
     - 2
   * - load ratio 1.2, routed hold margin 0.1 ns (final)
     - 1,416
     - 10 to 11
     - 319
     - 0.122 / 0.104
     - 1

Each trial that moved registers or gates changed the tree builder's
topology as a whole, not only near the change. With the gates in one column
eight gates share a leaf buffer and every register is within 10 levels, but
the builder then fed the gate enable and reset synchronizer beside the root
through a branch that crosses the south strip twice, and their skew against
the registers they exchange data with rose to 0.46 ns. The skew limit of
0.22 ns, which the builder's own report proposes for its routing reserve,
brought the fast corner under 0.1 ns but neither the slow corner nor the
levels. Removing the buffer of fanout one behind each gate saves a level but
makes the rows early at the slow corner, where the gate drives a heavier
load. Moving the gates that hang on the padding branch to the gates' own
leaf buffers left row 68, whose subtree the builder had made a level deeper
to match its early gate, 0.39 ns late. The kept tree is the one whose skew
is least at both corners.

The kept tree still misses three targets, which ``signoff/pending`` lists:

* Levels: the array's registers are 11 cells from the port (root, five
  trunk and distribution buffers, a leaf driving seven gates, the gate,
  the buffer of fanout one behind it, the stripe driver and the leaf).
* Skew: at the slow corner rows 65, 66 and 68 reach their gates through
  a padding branch of the builder that crosses the south strip twice and
  arrive 0.06 ns after the other rows, 0.122 ns after the read-port
  registers that capture them. At the fast corner the gate enable beside
  the root is 0.104 ns after the standby timer in the east strip.
* Global-route overflow: one track on one gcell edge. The router names no
  edge for it in its congestion file; its routability check puts the
  tightest area (96% of the easy fill) between the array and the west
  partition, at x = 706 to 734 um, where the crossbar's lanes climb to that
  partition's pins. The router keeps the track through 100 rounds at every
  layer adjustment tried (0.45 and 0.5 on Metal2, 0.25 and 0.3 on Metal3,
  0.1 and 0.15 above), without timing weights and without the closer upper
  tracks. Detailed routing is clean.

Hold margins
------------

``make hold-compare`` times every endpoint that the sign-off timed for hold
on the flow's own extraction of the routed top and subtracts it from the
sign-off's slack. On the kept tree with the old margin of 0.15 ns (a
sign-off of the top into a folder of its own, stopped after the slack
checks, since the layout was then changed):

.. code-block:: none

   hold compare:  6487 endpoints under 0.2 ns on the flow's extraction: sign-off minus flow -0.0121 worst, -0.0044 at 1%, -0.0019 median
   hold compare: 12395 endpoints under 0.3 ns on the flow's extraction: sign-off minus flow -0.0393 worst, -0.0287 at 1%, -0.0028 median

Detailed routing took 18 ps from the worst endpoint (0.100 ns at global
route, 0.082 ns on the routed wires). The tree and global-route repairs
therefore keep their 0.1 ns, and the routed repair now aims at the same
0.1 ns instead of 0.15 ns, so that the sign-off reads at least 0.1 - 0.04 ns
on the endpoints that the repair touches, above the 0.05 ns asked. Hold
cells added after routing fell from 482 to 144. On the final layout:

.. code-block:: none

   hold compare:  6745 endpoints under 0.2 ns on the flow's extraction: sign-off minus flow -0.0368 worst, -0.0151 at 1%, -0.0019 median
   hold compare: 12655 endpoints under 0.3 ns on the flow's extraction: sign-off minus flow -0.0393 worst, -0.0280 at 1%, -0.0029 median
   hold compare: 14950 endpoints under 1000 ns on the flow's extraction: sign-off minus flow -0.1289 worst, -0.0336 at 1%, -0.0038 median

Sign-off
--------

The top of the final trial (commit 1f231d8) was signed off in full, and the
run recorded its figures in ``runs/signoff.csv`` (commit c9a8cf2):

.. code-block:: none

   PASS  slack        45 of 45 items passed, 236 s
   PASS  clocks       10 of 10 items passed, 401 s
   PASS  lvs          10 of 10 items passed, 1045 s
   PASS  drc          3 of 3 items passed, 2136 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS irf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Worst hold paths of the top at the fast corner, from the sign-off's report
(both modes alike). In release 1.0 the worst were scan paths from one row to
the next, at +0.016 ns in run 5 and +0.089 ns after the routed repair of
run 6:

.. code-block:: none

   0.1340  in_data[24] -> u_align_buffer.group_data[367]/D
   0.1362  u_combiner.out_data[16] -> u_combiner.out_data[12]/SCD
   0.1362  u_combiner.out_data[31] -> u_combiner.out_data[36]/SCD
   0.1399  u_align_buffer.g_row[101].u_row.samples[31] -> g_row[102].u_row.samples[31]/SCD

.. image:: img/008-clock-after.png

Clock nets after the tree over the placement of the whole die, release 1.1
(``make clock-picture``). Release 1.0's for comparison:

.. image:: img/008-clock-before.png

The west top alone, release 1.0 then 1.1:

.. image:: img/008-clock-west-before.png

.. image:: img/008-clock-west-after.png

Figures
-------

Release 1.0 is run 7. Release 1.1 is this run's final layout, which run 9
rebuilt byte for byte. The tree builder's figures come from the clock tree
stage's log, levels, skew and hold cells from ``make clock-metrics``, power
from ``make idle-power`` (typical corner, both levels), boundary hold from
``make flat-timing``, and the rest from the sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - clock sinks of the top
     - 7,217
     - 7,217
   * - clock buffers (leaf buffers)
     - 3,988 (3,197)
     - 1,416 (1,082)
   * - fanout of the clock buffers
     - 1: 759, 2: 1,224, 3: 893, 4: 193, 5 and over: 102
     - 1: 11, 2: 15, 3: 7, 4: 8, 5: 8, 6: 62, 7: 849, 8: 96
   * - tree depth in the builder's report, partition pins included
     - 7 to 18
     - 4 to 11
   * - cells from the clock port to a register of the top
     - 15 to 18
     - 10 to 11
   * - latency in the builder's report
     - 1.686 to 2.746 ns
     - 0.981 to 2.076 ns
   * - clock wire at the tree
     - 574,022 um
     - 227,535 um
   * - skew between registers that exchange data, slow / fast
     - 0.175 / 0.098 ns
     - 0.122 / 0.104 ns
   * - cells added by hold repair, every stage
     - 6,352
     - 319 (tree 29, global route 146, routed 144)
   * - delay cells, ``buf_1``, ``buf_2`` in the final DEF
     - 1,514, 6,716, 3,510
     - 82, 2,128, 712
   * - placed cells of the top
     - 35,594
     - 27,175
   * - top standard-cell area
     - 724,826 um2
     - 648,327 um2
   * - top setup, slow corner
     - +4.194 ns
     - +4.335 ns
   * - top hold, fast corner
     - +0.089 ns
     - +0.134 ns
   * - least hold across a partition boundary, fast corner
     - +0.187 ns
     - +0.170 ns
   * - mean clock arrival at the port registers, slow / typical / fast
     - 2.672 / 1.701 / 1.149 ns
     - 2.069 / 1.370 / 0.967 ns
   * - the top's clock power in the sign-off
     - 2.907 mW
     - 2.608 mW
   * - standard-cell power at full load, of which the clock network
     - 37.83 mW, 10.44 mW
     - 37.74 mW, 10.12 mW
   * - standard-cell power with no sweep active, of which the clock network
     - 4.93 mW (13.0% of full load), 2.70 mW
     - 4.72 mW (12.5%), 2.39 mW
   * - global-route overflow of the top
     - 11 edges, 8 short of tracks
     - 1 track on 1 edge

Full-load power fell by only 0.1 mW. The stripes took clock wire and
buffers out of the gated branches, which switch only when their row is
written; the ungated trunk, the partitions' own trees and the registers
that clock every cycle are much as before. The idle figure fell by 0.21 mW,
most of it in the clock network.
