Michalovce-IRF specification
============================

Michalovce-IRF is the staggered-PRI interference rejection filter of the
marine radar processor. The radar fires four sub-pulses per sweep on four
carriers, and the timing controller jitters the sweep interval and the slot
order, so the radar's own echoes line up from sweep to sweep while another
radar's pulses land at scattered ranges. The filter takes four
pulse-compressed lanes, one per transmit slot, re-indexes them to the four
carriers, and compares each carrier's range bin with the same bin of the
last ten sweeps. A sample that stands out from its history by more than a
threshold is replaced by an order statistic of that history.

The design is built in IHP SG13G2 with one clock, ``clk_video`` at
86.4 MHz. It has two levels: the top ``irf_top`` and one hardened
partition ``irf_carrier``, placed four times as ``u_carrier0`` to
``u_carrier3`` from west to east. Ports, packets and registers are given
in the interface page.

Data flow
---------

.. code-block:: none

   in_* --> input register --> packet decoder --> configuration, sweep state
                   |
                   +--> alignment buffer (128 rows) --> 4 read ports --> crossbar
                                                                          |
        u_carrier0 --> u_carrier1 --> u_carrier2 --> u_carrier3  <--------+
                                                         |
                                      combiner <---------+ --> out_*

The west end of the top registers the input word, decodes the packet
channel and writes every beat's four samples and its valid bit into the
alignment buffer. Each lane has one read port, which reads a_j beats behind
the newest beat, and a 4 x 4 crossbar sends the lanes to the carriers.
Bin r of all four carriers leaves the crossbar in the same cycle.

The partitions sit in one row. Each keeps its own carrier and forwards the
others east through one register, and sends its result east together with
the results of the partitions to its west. Every carrier therefore passes
exactly five boundary registers: c forwarding registers ahead of its
partition, one capture, one launch and 3 - c forwarding registers behind
it. The east end of the top captures the four results, sums them and
drives ``out_*``.

Sweeps
------

A header gives the sweep length N (even, 512 to 4,096), the slot order and
the four alignment offsets. The beat after its last word is the trigger
beat T0. Bin r of the carrier fired in slot j is the lane j sample of beat
T0 + r - a_j. Beats are counted whether or not ``in_valid`` is high, so a
beat with ``in_valid`` low makes a missing bin, never a shifted one.

The sweep ends after bin N - 1, or earlier at the next accepted trigger.
The next trigger may come at T0 + N, so sweeps can follow with no gap. A
trigger T0' before T0 + N ends the sweep after M = T0' - T0 bins. When M is
odd, bin M - 1 is dropped: it is neither read nor written back, and it is
reported missing. The top drops it by sending the bin to the partition
with ``valid`` low, as it does for every beat outside a sweep. This keeps
the bank schedule below intact, because every
sweep then presents an even number of bin slots. Triggers less than 16
beats apart are rejected, which keeps a bin from being read again before
its write-back has landed.

Slot order and offsets switch at the aligned sweep boundary, that is, in
the cycle in which bin 0 of the new sweep leaves the crossbar. Each read
port therefore serves one carrier at a time.

Alignment buffer
----------------

The buffer is a circular register file of 128 rows of 49 bits: four
samples and the beat's valid bit. Its write side runs on every beat from
the end of reset, with or without a sweep, because the first bins of a
sweep come from beats before its header. Beats before ``out_ready`` rises
are written with the valid bit low. The 128 valid bits are reset, so the
first sweep after reset reads defined rows.

Each row has its own clock gate, opened only in the cycle in which the row
is written. The write-data bus is split into eight groups of 16 rows, each
behind its own register that loads only while one of its rows is next, so
idle noise on the link toggles one group's inputs and not all 128 rows.

A read port is addressed a_j rows behind the newest written row. The row
that is overwritten in the cycle of a read at a_j = 127 is read before the
edge, so 128 rows serve the full offset range. The read ports and the
crossbar hold still when no sweep is active.

Partition
---------

Memories and bank schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition keeps, for each of 4,096 bins, ten past samples and an 8-bit
sweep tag, 128 bits in all. Bin b lives in bank b[0] at address b[11:1]. A
bank is two ``irf_sram_2048x64`` side by side, holding bits 63 to 0 and 127
to 64 of the word.

.. list-table::
   :header-rows: 1

   * - Word bits
     - Field
   * - 12i+11 to 12i (i = 0 to 9)
     - history sample i, 0 being the newest
   * - 127 to 120
     - sweep tag

Each cycle the partition reads the history of the arriving bin and writes
back the history of an earlier one. The write-back of a bin reaches its
SRAM 3 cycles after the read. Bins arrive one a cycle with alternating
parity and the distance is odd, so in steady state the write-back lands in
the bank that is not being read. An idle gap of odd length between sweeps
breaks that phase. A write-back that meets a read or a mark (below) on its
bank therefore waits one cycle in a holding entry while the slot goes
ahead. The next
cycle reads the other bank, so the held write always lands then, and it
never meets a new write-back to the same bank. At most one bank holds a
write at a time, so each bank has its own holding flag and the held word is
kept once for both. The odd-length drop keeps every run of bins even, so
one entry is enough. An assertion in the partition checks that a new
write-back never finds its bank's holding entry full.

A missing bin is not read. Its slot marks the entry instead: it writes
zero history and the previous sweep's number as the tag, and it has no
write-back. The next sweep therefore finds the tag one sweep too old and
treats the bin as stale, however many sweeps the bin has been missing.
Every beat with ``valid`` low from bin 0 until the bin index would wrap
past 4,095 is marked, the dropped bin and the beats after the sweep's end
included. Those lie above the sweep's limit, so their marks change no
result. A mark takes the bank that a read would have taken, so the
schedule above is unchanged.

Freshness
~~~~~~~~~

Each partition numbers its sweeps with an 8-bit counter that advances on
every bin 0, so the first sweep after reset is sweep 1. A bin's history is fresh only if its tag is the previous
sweep's number and its index is below the previous sweep's limit, which is
the highest bin index written in the previous sweep plus one (0 for a sweep
in which every bin was missing). A stale bin
passes its sample unchanged, and its history is restarted with all ten
samples set to the current sample and the tag set to the current sweep.

The limit is cleared at reset and by the standby clear. The top counts
cycles since the last accepted trigger. After 2^20 cycles (12.1 ms, longer
than any sweep interval) it sends a one-cycle clear down the configuration
chain, with the partition clocks enabled for it. The timer sits in the top
because a partition's clock stops between sweeps. From release 1.4 the
108 MHz grade also clears the limit for the sweep after a ``CFG_CLEAR``
(see History clear), which the radar sends when the range scale changes.
Together with the marks, a bin is fresh exactly when the previous sweep
wrote it, so neither initialization contents, a long standby nor a bin
missing for any number of sweeps can make old history look fresh.

Ranking
~~~~~~~

The ranking unit takes the current sample and the ``WINDOW`` - 1 newest
history samples, ``WINDOW`` values in all, and selects the value of rank K
(1 is the smallest). If the filter is enabled, the bin is fresh and the
sample exceeds that value by more than the threshold, the output is the
selected value, otherwise the sample. The history is written back with the
current sample as the newest entry and the oldest dropped. ``WINDOW`` is a
parameter of ``irf_carrier``, 7 to 11, and is 11.

Initialization
~~~~~~~~~~~~~~

After reset each partition writes zero history and tag 0 into all 2,048
addresses of both banks, which takes 2,048 cycles. The sweep counter starts
at 0 and the limit at 0, so every bin of the first sweep is stale. The top
holds ``out_ready`` low and ignores input beats until 2,056 cycles after
its own reset release, which covers the partitions' initialization. With
the two synchronizer stages, ``out_ready`` is first seen high 2,058 cycles
after the first rising edge of ``clk_video`` at which ``rst_n`` is high.

East end
--------

The combiner registers the four results, forms the 16-bit sum of the
values that are present, and registers the output word. ``out_valid`` is
high on every bin of a sweep and ``out_first`` marks bin 0, taken from the
top's own record of the sweep, so a missing bin 0 still marks the sweep
start. ``out_missing[c]`` marks a carrier whose bin was missing. Its value
field is zero and it adds nothing to the sum.

From release 1.2 a carrier in ``sum_exclude`` is left out of the sum as
well, while its value and ``out_missing`` bit are unchanged. The mask has
pending, header and sweep copies in the top's configuration registers like
the other settings, the sweep copy being taken with bin 0 at the crossbar.
The combiner takes a fourth copy from the sweep copy 12 cycles later, in the
cycle before bin 0 is captured, and sums with it until the next sweep's bin
0. The next header can be accepted 16 beats after a trigger, before the
first sweep's bin 0 is summed, so a copy taken at header acceptance would
be overwritten too early. The next bin 0 reaches the crossbar at least 16
cycles after the first, so the combiner's copy is taken before the sweep
copy changes. The four bits cross the die along the south strip with the
bin 0 flag, and the adder's inputs are gated in the sum cycle, so L is
unchanged.

Latency
-------

The latency L from input port to output port, beyond the offset a_j, is 19
cycles for every carrier. The limit is 23.

.. list-table::
   :header-rows: 1

   * - Section
     - Cycles
   * - input register, buffer write
     - 2
   * - buffer read register, crossbar register
     - 2
   * - boundary registers (forwarding, capture, launch)
     - 5
   * - SRAM address register, SRAM access, read-data register
     - 3
   * - ranking (two stages), select, decide
     - 4
   * - combiner capture, sum, output register
     - 3

Clocks, reset and power
-----------------------

There is one clock domain. The ``clk_video`` pin is at the middle of the
south edge, where the root of the top's tree is. Each partition has a
clock gate of its own in the top, which drives the clock pin at the middle
of its partition's south edge. Up to release 1.4 the four gates sit at the
root. From release 1.5 each stands at its partition's pin, on the top's
clock trunk (see Top clock distribution). A partition's gate is enabled while
the reset is asserted and for three cycles after it ends, during memory
initialization, from the acceptance of a header until 24 cycles after the
sweep's last bin leaves the crossbar, and for 8 cycles around a standby
clear. Initialization lasts longer than three cycles, so it covers the
cycles after reset. Inside a partition the read-data registers have their own gate and
the SRAM enables follow use.

``rst_n`` asserts every control register asynchronously. The top releases
its reset through a two-stage synchronizer, and each partition through its
own, clocked by its gated clock. In ``test_mode`` both synchronizers are
bypassed to the pin and every clock gate is transparent. During shift the
SRAMs are disabled.

The minimum low time of ``rst_n`` is 3 cycles. Assertion acts without a
clock, since every control register and both stages of each synchronizer
are cleared asynchronously. The length is set by the release. The one
gate-enable register that drives the four partition gates is set by the
reset, and each gate's latch takes it in the next low phase, so the
partition clocks run again within one cycle. A low time of 3 cycles leaves
them running for at least two edges before the release, so the top and all
four partitions see the same release edges and leave reset together, which
the fixed 2,058-cycle ``out_ready`` timing relies on. The testbench applies resets of exactly
3 cycles.

With no sweep active only the clock root, the packet decoder, the write
side of the alignment buffer and leakage remain. The idle run of the
testbench streams noise-level samples with ``in_valid`` high and no
headers, the worse of the two standby cases, and its standard-cell power
must stay within 15% of the sustained run's.

Top clock distribution
~~~~~~~~~~~~~~~~~~~~~~

From release 1.5 the top's clock is carried by a trunk of fixed shape from
the pin to a few taps, and the tree builder works only below the taps. The
shape follows from the floorplan, so the insertion delay no longer moves
with the placement. Both grades use the same plan. The figures below count
sinks on release 1.4's placements. Sizes come from the kit's slow Liberty
and the technology LEF.

.. list-table:: Sinks of the top's clock
   :header-rows: 1

   * - Region
     - Clock sinks
     - Registers
   * - west strip, alignment array
     - 128 row gates and 8 write-data group gates, 49 registers behind each
     - 6,664
   * - west strip, other
     - input register, packet decoder, configuration, sweep control, read
       ports, crossbar (108 MHz grade: also 60 spare flops)
     - 298 (108 MHz grade: 358 and more, see below)
   * - east strip
     - combiner, standby timer (108 MHz grade: also 9 spare flops)
     - 242 (251)
   * - root
     - gate control, reset synchronizer, one decoder bit (108 MHz grade:
       also the root's spare flop)
     - 9 (10 and more)
   * - channels
     - 108 MHz grade only: 7 spare flops in the three channels
     - 0 (7)
   * - partition clock pins
     - ``u_carrier0`` to ``u_carrier3``, each behind its own gate
     - 
   * - all
     - 
     - 7,213 (7,306 with the grade's 16 mask registers and 77 spare flops)

A partition's Liberty view gives the latest clock path from its pin to its
registers (``max_clock_tree_path``). At a pin slew of 0.1 ns it is 0.986,
0.645 and 0.437 ns at the slow, typical and fast corners. The 108 MHz
grade's balance views give 0.981, 0.643 and 0.437 ns, and its full views,
which include the read chain's late clock, 1.972, 1.260 and 0.866 ns
(2.018 ns at the slow corner on the falling arc). The top lines up with the
balance view, as it does in release 1.4, and takes the later of its rising
and falling arcs. Each 0.1 ns of pin slew adds about 0.04 ns at the slow
corner.

Trunk
^^^^^

Two ``sg13g2_buf_16`` stand beside the pin (x = 3,680.9 um), one for each
direction. Each drives one trunk net along the south strip on TopMetal2 and
up into its strip on TopMetal1:

* the west trunk runs 3.3 mm west to the middle of the alignment array and
  rises 0.7 mm to its tap, and carries the gates of ``u_carrier0`` and
  ``u_carrier1`` on the way;
* the east trunk runs 3.6 mm east and rises to the east strip's tap, and
  carries the gates of ``u_carrier2`` and ``u_carrier3``.

In the south strip TopMetal2 carries the grid's straps at y = 8 to 20 um
and 48 to 60 um, 12 um wide, so any line beside them must keep 5 um
(TM2.bR, lines over 5 um wide with over 50 um of parallel run). The
technology LEF gives TopMetal2 only its 2 um spacing, and a trunk rule with
5 um on TopMetal2 kept the global router off the layer altogether (run 21).
The grid therefore closes a 3 um band beside every strap of TopMetal2 to
signals, over the whole die, and the router's own 2 um then makes 5 um. In
the south strip this leaves the corridors between y = 25 and 43 um and
between 65 and 79 um for the trunk. The trunk is 2.0 um wide (the layer's
minimum), and its TopMetal1 risers 1.64 um. The trunk's rule gives every
layer a width, since with a layer left out the detailed router took the
trunk down to a minimum-width Metal5, and makes Metal4 and Metal5 1.6 um
wide for the way down to a pin. The trunk nets may use only TopMetal1 and
TopMetal2, but for the way into a pin. The tree builder's own nets keep to
Metal4 up to TopMetal1, so that the trunk is the only clock net on
TopMetal2. Before TopMetal2 is made, a trunk's TopMetal1 riser hangs on the
gates of its sinks alone (about 1,150 um2 of metal on the west riser
against 1.45 um2 of gate on a ``sg13g2_buf_16``), so the layout's antenna
repair puts a diode at each trunk sink, and the antenna reports of the
routed top cover it.

At 2.0 um, TopMetal2 has 7.3 mohm/um and about 0.09 fF/um, and TopMetal1 at
1.64 um has 12.8 mohm/um and 0.11 fF/um. The east trunk, the longer, is
about 0.41 pF of wire and 0.44 pF with its loads. A ``sg13g2_buf_16`` at the
slow corner drives that in 0.22 to 0.24 ns with an output slew of 0.19 ns,
and the wire adds about 5 ps of RC delay at the far end. A trunk buffer
keeps the slew under 0.25 ns up to 0.57 pF, about 6 mm of TopMetal2, so
neither trunk needs a repeater. On Metal5 the same run would need one every
millimetre.

Taps, stripes and gates
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Tap
     - Fed from
     - Drives
   * - ``clk_tap_array``
     - west trunk
     - the 136 gates of the alignment array
   * - ``clk_tap_west``
     - west trunk
     - the west strip's other registers
   * - ``clk_tap_east``
     - east trunk
     - the east strip's registers
   * - ``clk_tap_root``
     - the pin
     - the root's registers
   * - ``clk_tap_channel1`` to ``clk_tap_channel3``
     - the trunk at the channel's foot
     - a channel's spare flops (108 MHz grade)

Each tap is a ``sg13g2_buf_16`` at the middle of its sinks, but a channel's
tap, which stands in the south strip at the channel's foot. The tree
builder builds one tree on each tap's net, with at most 7 loads on any of
its buffers, so that every buffer keeps one load of the kit's 8 for a later
ECO leaf. The sinks are found by region and connection, not by name.

Each of the 136 array gates drives a stripe of 49 registers, two rows tall
and about 695 um long. The flow builds the stripe itself: the registers are
taken in order along the stripe in 7 groups of 7, each behind a
``sg13g2_buf_4`` leaf at its group's middle, and the 7 leaves hang on one
``sg13g2_buf_8`` beside the gate. The gate and that driver stand at the
middle of the stripe's registers, where release 1.4 put the gates at the
array's east edge. The gate then drives a buffer next to it instead of
300 um of wire, and the driver reaches each end of the stripe over half
its length. The gate's enable comes from the write pointer, a whole cycle
ahead, and gains at most 350 um of wire. A stripe has 8 buffers, 1,088 for
the array, against 9 in release 1.4 (the builder added a buffer between
gate and stripe driver) and 12 to 14 when the builder builds stripes alone.

The partition gates move from the root to their partitions' pins, each on
its trunk just below the pin. A gate at the root had to drive up to 2.8 mm
of wire through its own buffers, which made each partition branch a tree of
its own, balanced separately. On the trunk each branch is the gate, one
``sg13g2_buf_8`` beside it and a short stub to the pin. The gate
(``sg13g2_slgcp_1``) cannot drive the pin itself: the pin's 0.073 pF would
take 0.55 ns through it with a 0.53 ns slew at the slow corner. The buffer
drives the pin in about 0.17 ns with a 0.09 ns slew.

The enable register stays at the root, so its path to the gates grows to
at most 2.8 mm. That path is a whole cycle long and the gates are clocked
about 1 ns ahead of the register, which gives it about 8 ns at 86.4 MHz and
6 ns at 108 MHz. After a reset is asserted the register is set at once, and
its output reaches the farthest gate through the layout's repeaters in
about 2 ns at the slow corner (2.1 ns to ``u_carrier3``'s gate in run 23),
well inside the low phase of the clock (5.8 ns and 4.6 ns), so each gate's
latch still opens within one cycle. The layout's clock report gives that
path at each stage.

Balance
^^^^^^^

The taps and partition branches are balanced by a schedule. After the
trees are built, the flow takes the mean arrival at the slow corner of the
registers behind each tap, each midway between its early and late arrival
as the sign-off takes it, and for each partition the pin's arrival plus
the view's path at the pin's slew. The target is the plan's insertion delay
below, or the latest branch where that comes later, which is then reported
as a miss. Every branch gets a chain of cells ahead of its tap, or between
its partition gate and the gate's buffer. Cells go in one at a time, each
the largest of ``sg13g2_dlygate4sd3_1`` (about 0.64 ns at the slow corner
into a tap), ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd1_1`` and the
buffers that does not pass the aim by more than 20 ps, until the branch is
within 20 ps of it. A delay cell keeps the levels down. Lengths are not
matched, since the trunk's wire delay is a few picoseconds.

Each measure of the schedule routes the design globally and takes its
parasitics from the global routes, with the trunk on its own layers. The
placement's estimates read the branches 0.02 to 0.15 ns from their
extracted arrivals, by a different amount at each build, and corrections
carried from one build to the next did not settle (run 22). The global
routes read the trunk's far end within 5 ps of extraction and each branch
within about 0.06 ns.

Before the padding, two steps even out the builder's trees below the west,
east, root and channel taps. A leaf that drives one or two registers comes
out early however it is sized, so its registers join the nearest leaf of
the same tree within 80 um that has room for them. Every other leaf then
takes the size, from ``sg13g2_buf_1`` to ``sg13g2_buf_8``, that brings its
registers nearest to its branch's mean. The builder itself is told to put
no skew on purpose (``-max_skew 0``), which it otherwise spends on timing.

The first build also showed that each path of the top keeps 0.43 to 0.45
of its slow delay at the fast corner, and a partition's 0.42, so a
partition balanced at the slow corner comes out about 0.02 ns early at the
fast one. A partition is therefore aimed 20 ps late at the slow corner.
The flow reports every branch at the slow and fast corners.

Estimated from the tables at the slow corner, the array's path is 0.26 ns
for the trunk buffer, 0.13 ns for the tap, 0.34 ns for two levels of the
builder, 0.25 ns for the gate, 0.20 ns for the stripe driver, 0.17 ns for
the leaf and 0.04 ns of stripe wire, 1.39 ns in all (plus 0.2 ns if the
builder needs a third level). A partition's is 0.26 ns to the gate,
0.20 ns through it, 0.17 ns through its buffer and 0.98 ns inside,
1.61 ns. The sign-off's derates of 5% early and late cancel in the midway
arrival. The plan first aimed at 1.70 ns. The first build (run 21) put the
partition branches at 1.78 to 1.80 ns once extracted: the estimate left out
the clock port's own driver (0.08 ns), and the trunk buffers carry
0.4 to 0.55 pF with the stubs to the taps and gates, so they take 0.29 ns,
and the gates 0.23 ns. The target is therefore 1.80 ns, the partitions'
path with nothing added. The array is padded by about 0.15 ns, the west
and east taps by about 0.5 ns and the root's tap by about 1.3 ns. The
typical and fast figures below scale the slow one by the ratios above and
by the tables' typical ratios (0.65 to 0.72).

.. list-table:: Targets of the top's clock
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - insertion delay at the port registers, as the sign-off measures it
       (mean of the midway arrivals)
     - 1.80 ns
     - 1.20 ns
     - 0.78 ns
   * - cells from the pin to the array's registers
     - 7 to 9
     - 
     - 
   * - cells from the pin to any other register
     - at most 10
     - 
     - 
   * - clock buffers, 86.4 MHz top
     - about 1,270
     - 
     - 
   * - clock buffers, 108 MHz top
     - about 1,350
     - 
     - 

The buffer figures were first planned at about 1,220 and 1,240, which
left out the builder's trees below the taps at fanout 7, the grade's spare
flops and its channel taps. They are counted again from run 23's trees in
Short-range derivative, Clock. Each insertion figure is held to 50 ps, at
every corner and in both grades. By the same measure release 1.4's 108 MHz top gives 1.955, 1.297
and 0.910 ns, and release 1.2's 86.4 MHz top 1.959, 1.310 and 0.937 ns, so
a chip that places this block balances its clock about 0.15 ns earlier than
before. The sign-off's own clock latency figure is another one, about
0.07 to 0.09 ns above the midway mean at the slow corner.

Consequences
^^^^^^^^^^^^

* Scan shift runs at 25 MHz through the same tree, with every gate
  transparent under ``test_mode``. No chain crosses a partition boundary,
  and the top's registers are held within 0.1 ns of each other. The
  sign-off times shift on the routed layout. From release 1.6 the shift
  simulation runs on the routed netlists of every top, the base tops
  included, with the tree's buffers and gates in them. It runs without
  delays, so it checks the chains' order through the tree, and their
  timing rests on the sign-off's shift mode.
* ``test_mode`` and the partition gates' enable reach the gates over the
  south strip and get repeaters from the layout's repair.
* Release 1.2's sum mask adds three leaf buffers, each on a spare load of
  the parent of a reference register's leaf, found by query. On the new
  tree these parents are the builder's buffers below ``clk_tap_west`` and
  ``clk_tap_east``, which keep a load to spare. The new leaf drives fewer
  registers than its siblings and comes a little earlier, so the ECO top
  is held to the same skew limit as the base.
* Release 1.4's spare flops are part of the base, so the clear adds no
  clock load. The west strip's 60 spare flops hang on ``clk_tap_west``, the
  east strip's 9 on ``clk_tap_east``, the root's one on ``clk_tap_root``,
  and each channel's on a tap of its own at the channel's foot, since a
  tree from the root would run up to 2 mm along the strip and then up the
  channels. Once used, a spare flop is timed like any register of its tap.
* Idle power. The trunk, its four gates and the taps switch every cycle, as
  the root and the gates did before. Between sweeps the partitions and the
  array's stripes but one stay gated as before, so the trunk's own wire
  (about 0.8 pF) is the main new idle load. The clock network's power is
  reported before and after release 1.5.

Timing
------

The SRAM's clock-to-output is about 9.5 ns at the slow corner with the
late derate, which leaves little of the 11.574 ns period. Each read-data
bit is registered next to its pin with no logic in between, and the SRAMs
are clocked about 0.65 ns ahead of the partition's registers (0.43 ns
against 1.08 ns of insertion at the slow corner), which also covers the
hold of their data inputs. This path sets the partition's worst setup
slack, +1.74 ns in run 5. The rank network is split over two registers, and
its stages have more than 5 ns to spare.

Every partition crossing is register to register across a 30 um channel.
The partition's port budgets give the outside 6.0 ns of the period and
count from the mean clock arrival at the partition's registers. The top's
tree balances each partition's branch against the insertion delay of its
Liberty view, because the boundary hold margin is only about 0.13 ns at the
fast corner with zero skew. Flat timing across both levels with each
level's extracted parasitics (``make flat-timing``) gave +0.126 ns as the
least boundary hold slack in run 5.

108 MHz grade
-------------

Release 1.3 is a second grade of release 1.2 for a 216 MHz ADC, with
``clk_video`` at 108 MHz (9.259 ns). It has release 1.2's RTL and function
and is built from synthesis with its own layout. It is a drop-in for the
86.4 MHz grade: the die, the outline, the ports, the pins and their order
are the same at the top, and so are the partition's outline and pins. The
input and output delays of the link ports stay at 4.6 ns and 5.8 ns, since
the front end and the scan converter are the same parts. The constraints
read the grade from ``IRF_GRADE`` (``86.4`` or ``108``), which sets the
functional period, the partition's link budgets and the top's reset bound.
Every cycle count is the same in both grades, so the standby clear comes
after 2^20 cycles, 12.1 ms at 86.4 MHz and 9.71 ms at 108 MHz.

Clock schedule
~~~~~~~~~~~~~~

At 9.259 ns the SRAM read path is the only path that does not fit. Its
setup slack at the slow corner is

  slack = (R - S) + T - U - t_su - t_co - t_w + c

where S is the late arrival at the SRAM clock pin, R the early arrival at
the read-data register, T the period, U the setup uncertainty (0.35 ns),
t_su the register's setup time (0.33 ns), t_co the SRAM's clock-to-output
with the late derate (9.48 ns), t_w the wire and buffer to the register
(0.14 ns) and c the reconvergence credit of the shared clock path
(0.04 ns). This gives slack = (R - S) - 1.00 ns. The 86.4 MHz tree puts
the SRAMs 0.48 ns ahead, which leaves -0.52 ns at 9.259 ns on the flow's
extraction (run 12) and about -0.57 ns on the sign-off's, scaled from
release 1.2's +1.744 ns.

The SRAM clock pins keep their place on the root net, one buffer a
column, since they cannot be clocked much earlier. Instead each bank's
read-data registers are clocked later: a chain of delay cells is inserted
between the bank's read gate and the subtree that the gate drives, so the
gate and its enable keep the partition's normal timing. The chain goes in
during the tree stage, right after the tree is built and before the
constraints are read again and timing is repaired, and its cells are kept
from repair. It is sized by measurement: delay cells are added until R - S
is at least 1.30 ns at the slow corner, which leaves at least +0.30 ns on
the read path in the flow.

.. list-table::
   :header-rows: 1

   * - Arrival (ns), routed
     - Slow, run 12
     - Slow, run 14
     - Fast, run 12
     - Fast, run 14
   * - SRAM clock pins, late
     - 0.48
     - 0.48
     - 0.21
     - 0.21
   * - read-data registers, early
     - 0.96 to 1.00
     - 1.92 to 1.96
     - 0.40 to 0.42
     - 0.81 to 0.84
   * - other registers, mean of late
     - 1.11
     - 1.12
     - 0.47
     - 0.49
   * - lead R - S
     - 0.48
     - 1.44
     - 0.19
     - 0.60

Run 14 has a ``dlygate4sd3``, two ``dlygate4sd1`` and a ``buf_8`` driver
after each read gate, and +0.44 ns on the read path. What the schedule
takes elsewhere:

* Onward paths from the read-data registers lose the chain's delay. Their
  worst, into the rank network's sort stage, has +2.31 ns in run 14.
* Hold at the read-data registers gains the SRAM's clock-to-output, 3.13 ns
  at the fast corner with the early derate, against 0.60 ns of lead.
* The SRAM inputs keep their schedule. Their registers launch about
  0.55 ns after the SRAM clock at the slow corner, as in the 86.4 MHz
  grade, which leaves +6.0 ns of setup (``A_MEN``) and +0.06 ns of hold
  (``A_DIN``) in run 14.
* The scan path into a read-data register sees the chain as hold, and gets
  hold repair. No chain starts or ends on a read-data register, since a
  scan port would then time its budget against that register's clock.
  The read-data registers stay on the scan enable's port paths in shift,
  where the window for their arrival is 3% of the 40 ns period.
* The port budgets count from the mean arrival at the registers, which the
  read-data registers move by about +0.16 ns at the slow corner and
  +0.07 ns at the fast corner.

A multicycle path on the read (each bank reads at most every other cycle)
is not used. The read-data register takes the SRAM output on the first
edge after the read, when its gate is open, so a two-cycle constraint
would not describe the RTL. The cycle after a read can also be a held
write on the same bank, during which the SRAM model changes its output.

Budgets
~~~~~~~

The partition gives the outside 4.8 ns of the 9.259 ns period on every
link port, in and out, which leaves 4.109 ns after the uncertainty for
its own half. A crossing from one partition to the next meets the period
when each half meets its budget and the channel wire and the skew between
the two partitions' port registers take no more than
4.8 + 4.8 - (T - U) = 0.69 ns. The 30 um channel takes about 0.02 ns. The
scan and test ports keep 6.0 ns, since they are timed against the 40 ns
shift clock. In the layout flow the scan enable and ``test_mode`` get
three cycles, as at the top, because no sign-off mode times them against
the functional clock.

At the top, ``in_*`` leaves T - U - 4.6 = 4.31 ns to the input registers
and ``out_*`` leaves 3.11 ns from the output registers. Release 1.2 had
+4.50 ns and +4.30 ns on them at 11.574 ns, so about +2.18 ns and
+1.98 ns at 9.259 ns. The top's worst internal path, the combiner's sum,
drops from +3.98 ns to about +1.67 ns. The bound on the reset's release
at the top falls from 10.0 ns to 9.0 ns, within one cycle of the grade,
against a longest release path of 4.8 ns.

Hold across the partition boundary does not depend on the period. The
four partition gates stay at the root, and the top's tree builder lines
each partition's clock pin up by the latest clock tree path of the
partition's Liberty view. In this grade that path runs to the read-data
registers, 0.9 ns later at the slow corner than the port registers, which
would clock the partitions' port registers early against the top's, or
push the whole top later (run 13). The partition therefore also writes a
balance view at the slow and fast corners, the same model with the read
chain's delay set to zero, and the top's tree stage reads it in place of
the real view. The margin of about 0.13 ns at the fast corner with zero
skew is then kept, and ``make flat-timing`` judges it on the grade's
routed hierarchy.

History clear
-------------

Release 1.4 adds ``CFG_CLEAR`` (packet type 7) to the 108 MHz grade, as a
metal-only ECO on the top. The 86.4 MHz grade keeps type 7 as a rejected
word. The partitions are not changed. The clear uses the path of the standby
clear: a one-cycle pulse from the top's ``clear`` register down the
configuration chain, which resets the freshness limit of every history.

Logic
~~~~~

The packet decoder raises ``clear_request`` for a type 7 word outside a
header and no longer counts such a word as a rejection. Four registers in
the standby timer carry the request to the first partition, where
``history_clear`` joins the standby clear on its way into ``u_carrier0``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Register
     - Next state
   * - ``clear_pending``
     - Set by ``clear_request``, otherwise cleared by ``header_accepted``.
       A request in the cycle of an acceptance stays pending for the next
       header.
   * - ``clear_armed``
     - Loaded with ``clear_pending`` by ``header_accepted``, otherwise
       cleared when bin 0 leaves the crossbar (``crossbar_first``).
   * - ``clear_launch``
     - ``clear_armed`` and ``crossbar_first``.
   * - ``history_clear``
     - ``clear_launch``, one cycle later.

A rejected header raises no ``header_accepted``, so the request waits.
Repeated words only set ``clear_pending`` again. A word inside a header
aborts it as before and raises no request. Beats before ``out_ready`` are
never decoded.

Reaching every partition
~~~~~~~~~~~~~~~~~~~~~~~~

Let the accepted header raise ``header_accepted`` in cycle h. The address
stage starts in h + 1, the read stage in h + 2, and bin 0 leaves the
crossbar in b = h + 3, in every slot order and for every offset, since the
offsets choose rows and not cycles. ``clear_launch`` is high in b + 1 and
``history_clear`` in b + 2, the cycle in which the standby clear would
leave its register. Carrier k, counted from the west, sees the
clear at its history in T = b + 3 + k, and bin 0 reaches the history's first
access in F = b + 3 + k as well, because the configuration chain and the
lanes pass the same number of registers.

The history judges a bin one cycle after its access, against the limit of
the sweep before. When sweeps follow back to back, the previous sweep's last
bin is accessed in F - 1 and judged in F, so a clear in F - 1 would turn
that bin stale. A clear in F + 1 would come after bin 0 had taken over the
old limit. In F itself the clear has priority over bin 0's first access:
the limit that bin 0 takes over is cleared, the previous sweep's last bin is
judged against the old one, and every bin of the new sweep is stale.

The same priority drops bin 0's own write from the new sweep's limit. If
bin 0 is the only valid bin of that sweep, the sweep after it therefore
finds bin 0 stale, where a standby clear would have left it fresh. Any
other valid bin of the sweep sets the limit as usual. The partition would
need a change to avoid this, which a metal-only ECO on the top cannot make.

The partition gates need no extra window. ``header_accepted`` and the
address stage keep the enable set from h + 1 to at least 24 cycles after
the sweep's last bin, which covers T = h + 6 to h + 9 for the four
carriers. The standby clear keeps its own window, which it needs because
no sweep runs then.

Timing
~~~~~~

The new logic puts a MUX where the rejection is decided, ahead of the
repeaters that carry it to the ``out_error`` register in the east strip,
and its select carries the three levels of ``clear_request``. An OR goes at
the west end of the standby clear's path, between its last repeater and the
partition pin, behind the ``history_clear`` register. Every other new path
runs from a register through at most four gates to a new register. The packet decoder, the
header registers and a copy of ``crossbar_first`` lie at the east edge of
the west strip, so the whole change stays within a few hundred micrometres
there. At 9.259 ns such paths need no more than about 2 ns at the slow
corner, including 200 um of wire to a spare cell. The release 1.3 top had
1.68 ns of setup slack at sign-off. The OR at the partition pin adds its
delay to a path that already crosses the die, and the layout reports the
worst paths through the new cells. Hold on the new paths starts from a
register and passes at least one gate, and a spare delay cell is available
near every cell if a path falls short.

Spare mapping
~~~~~~~~~~~~~

The change is mapped onto spare cells only, in the form below, in which a
spare's tied-low input gives each constant 0.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Function
     - Spare cells
     - Count
   * - ``clear_request``
     - AND2 of ``packet_valid`` and bit 63, AND2 of bits 62 and 61, AND2
       of the two, OR2 and OR2 of ``header_step``, MUX2 that gives 0 in a
       header
     - 3 AND2, 2 OR2, 1 MUX2
   * - ``out_error``
     - MUX2 that gives 0 when ``clear_request`` is high
     - 1 MUX2
   * - ``clear_pending``
     - MUX2 that gives 0 on ``header_accepted``, OR2 with
       ``clear_request``, scan flop
     - 1 MUX2, 1 OR2, 1 flop
   * - ``clear_armed``
     - MUX2 that gives 0 on ``crossbar_first``, MUX2 that loads
       ``clear_pending`` on ``header_accepted``, scan flop
     - 2 MUX2, 1 flop
   * - ``clear_launch``, ``history_clear``
     - AND2 of ``clear_armed`` and ``crossbar_first``, two scan flops
     - 1 AND2, 2 flops
   * - partition pin
     - OR2 of the standby clear and ``history_clear``
     - 1 OR2

The patch takes 4 AND2, 4 OR2, 5 MUX2 and 4 flops, from at least five
groups, since a group has one AND2, one OR2 and one MUX2. The groups nearest
the packet decoder serve it.

Scan
----

Every register is on a scan chain. Each partition has two chains with its
own ``scan_in[1:0]`` and ``scan_out[1:0]`` on its south edge, and the top
has four chains of its own. No chain crosses a partition boundary, and none
ends on a synchronizer's first stage.

Floorplan
---------

The die is 7,361.28 um by 1,534.68 um, with the four partitions in one row
between a west top region and an east top region, above a south strip.

.. list-table::
   :header-rows: 1

   * - Region
     - First size
     - Contents
   * - partition
     - 1,605.12 um by 1,455.30 um
     - two SRAMs per row, bank 0 north (R0) and bank 1 south (MX), pins
       facing a logic band of 47 rows (177.66 um) through the middle
   * - channel between partitions
     - 30 um (at most 40)
     - crossing buses, tie cells and top power only
   * - west top
     - about 750 um wide
     - input registers, decoder, alignment buffer, crossbar
   * - east top
     - about 100 um wide
     - combiner and output registers
   * - south strip
     - about 80 um tall
     - clock root, partition gates, reset synchronizer, scan and reset
       pins

Partition utilization is the standard-cell area (fill, taps and decap
aside) over the area left to standard cells: the core less the SRAMs, their
10 um halos and the blocked gap between the two SRAMs of a row. The outline
is sized for 52% on the routed partition and held to 50 to 54% there.

The partition outline follows from the SRAMs and that target. An SRAM with
its 10 um halo on the band side is 636.7 um tall, which takes 169 rows of
3.78 um, so each SRAM row is 638.82 um. The core is 3,334 sites of 0.48 um
(1,600.32 um): two SRAMs of 784.48 um and a 31.36 um gap made of two halos
and 11.36 um of blocked space. A 2.4 um margin on the west and east edges
keeps rails and straps off the outline. The routed partition of run 2 has
148,207 um2 of standard cells. At 52% that needs
148,207 / (0.52 x 1,600.32 um x 3.78 um) = 47.1 rows, so the band has 47
rows, the partition measures 1,605.12 um by 1,455.30 um, and the routed
partition of run 5 reads 51.8%. The clock tree, hold repair and antenna
diodes add about 6.6% of cell area after placement, so a placed partition
reads about 48.8%, and the floorplan check holds a placed database to the
same window divided by that growth (46.9 to 50.7%).

The top's die follows from the partition: 750.24 um of west top, four
partitions at a pitch of 1,635.36 um with 30.24 um channels, and 99.84 um
of east top make 7,361.28 um, and the 79.38 um south strip and the
partition make 1,534.68 um.

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Requirement estimate
     - Planned size
     - Sign-off bound (``cells``)
     - Synthesis (run 31)
     - Main contents
   * - ``irf_carrier``
     - 13,000 cells
     - 4,500 cells
     - 9,000 cells
     - 4,474 cells (1,357 registers, 4 SRAMs)
     - read-data, write-back and holding registers, rank network, port and
       feedthrough registers
   * - ``irf_top``
     - 12,000 cells
     - 12,000 cells
     - 24,000 cells
     - 15,230 cells (7,213 registers, 140 clock gates)
     - alignment buffer and its read multiplexers (about 5,000 cells),
       decoder, combiner

The partition at ``WINDOW`` 11, the largest value allowed, comes to about a
third of the estimate, because the planned units need no more. Nothing is
added to reach the estimate. The first synthesis at ``WINDOW`` 11 gave 4,410
cells, so the partition is planned at 4,500 cells. The top stays planned at
12,000 cells and exceeds that by the buffer's read multiplexers. Each
level's sign-off bound is twice its planned size, which leaves headroom for
synthesis settings. The all-level count is about 33,000 cells with 16 SRAMs,
against about 64,000 in the requirements.

Partitions route Metal1 to TopMetal1 and the top Metal1 to TopMetal2. No
top-level signal passes over a partition.

Bus plan
--------

.. list-table::
   :header-rows: 1

   * - Bus
     - Route
     - Width
     - Cycles a hop
     - Layer
   * - lanes
     - west top to ``u_carrier0``, then partition to partition
     - 56 in, 42 out
     - 1
     - Metal5
   * - results
     - partition to partition, ``u_carrier3`` to east top
     - 42 in, 56 out
     - 1
     - Metal5
   * - configuration
     - west top through every partition
     - 18
     - 1
     - Metal3
   * - clock, reset, scan, test
     - south strip up to each partition
     - 1 each, 2 chains
     - reset re-timed once
     - Metal4

East slot s of one partition and west slot s of the next share a y
coordinate, so each crossing is a straight wire across the channel. The
bus plan as built, read from the routed databases of run 5, is in
``bus_plan.rst``.

Spare cells
-----------

The 108 MHz grade carries spare cells at both levels from release 1.4, so
that a late fix can be made in the metal masks alone. The 86.4 MHz grade
has none.

Mix
~~~

A group is the smallest cells of each function below, on one row of
41.28 um, or on three rows in a region narrower than that.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 36

   * - Function
     - Cell
     - Area (um2)
     - Use
   * - scan flop
     - ``sg13g2_sdfrbpq_1``
     - 63.50
     - A new state bit.
   * - mux
     - ``sg13g2_mux2_1``
     - 18.14
     - A select, a load enable, or an AND with one input inverted.
   * - XOR
     - ``sg13g2_xor2_1``
     - 14.52
     - A compare or a polarity fix.
   * - delay
     - ``sg13g2_dlygate4sd1_1``
     - 14.52
     - A hold fix on a new or changed path.
   * - AND2, OR2
     - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 9.07 each
     - A new term or a gated enable.
   * - buffer
     - ``sg13g2_buf_1``
     - 7.26
     - A repeater or a fanout split.
   * - inversion
     - ``sg13g2_inv_1``
     - 5.44
     - A polarity fix.
   * - ties
     - two ``sg13g2_tielo``
     - 7.26 each
     - The group's thirteen inputs, at most seven on one tie.

A group takes 156.04 um2. Every input is tied low, two ties share the
thirteen inputs because the library allows a fanout of 8, and the gates and
ties are set dont_touch so that repair leaves them alone.

Spare flops are left free for the tree builder. Each has its clock pin on
the level's ``clk_video`` port net, ungated, its reset pin on the level's
synchronized reset and its data pin tied low, and scan stitching takes it
into the level's chains like any other flop. A flop used by a change keeps
its reset and its scan connection, so it stays in its chain and testable,
and its output then drives both the new logic and the next flop's scan
input.

Placement
~~~~~~~~~

Spares are placed after global placement, in the logic regions. These are
found from the layout itself: the core is cut at every macro and placement
blockage edge, and the free boxes are joined. At the top they are the west
strip (packet channel, configuration, sweep control, alignment buffer and
crossbar), the east strip (combiner), the clock root's gap in the south
strip (reset synchronizer and partition gates) and the three channels
(partition ties). In the partition it is the logic band between the SRAM
rows. Each region is cut into the fewest equal tiles for which every corner
of the span of cell middles in a tile lies within 100 um of the tile's
group, allowing for the group's snap to rows and sites. A tile gets a group
at its middle when logic of its own region lies within 100 um of it. Groups
are FIRM, so legalization moves the logic around them. Reach is the
distance from a cell's middle to the middle of the nearest group. It is a
placement figure: a change also wires from its sources to the spares and on
to its loads, and the group's own cells lie up to 21 um either side of its
middle.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Region
     - Groups
     - Pitch (um)
     - Reason
   * - partition band
     - 17
     - 94.1
     - One row along the band's middle. The band is 177.66 um high, so a
       group reaches 86.9 um up and down and covers 2 x 49.3 um along it.
       Two rows would need 18.
   * - top west strip
     - 60
     - 150 x 128
     - 5 columns of 12, from the strip's 745 x 1,527 um of rows.
   * - top east strip
     - 9
     - 153
     - One column.
   * - top channels
     - 7
     - 181
     - Only tiles with ties or diodes in reach.
   * - top clock root
     - 1
     - one
     - The root's 120 um gap.

The top's south strip, under the partitions, carries a soft blockage, which
keeps placed logic out of it and so gets no groups. Repair and the clock
tree still put cells there: in release 1.4's top, 200 repeaters, 40
antenna diodes, 29 clock buffers, 16 port buffers, 9 hold buffers, 3 gates
and one bit of the standby counter, up to 1,080 um from a group. Full reach
there would need a group about every 180 um along 6.5 mm, 36 groups or
0.86% of the top's cell area, on top of the 77 groups that put the top at
1.84%, so reach and the 2% limit cannot both hold at the top. Groups go
only to tiles with logic at global placement, so a repair buffer that lands
later in an empty tile of a channel can also fall out of reach. The spare
flops of the channels add clock and reset sinks there.

Size
~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Groups
     - Spare area (um2)
     - Share of cells
     - Utilization
   * - partition
     - 17
     - 2,653
     - 1.74%
     - 54.45%
   * - top
     - 77
     - 12,015
     - 1.84%
     - not judged

Shares are of the routed level's other standard cells. Release 1.3's
partition was at 53.02%. The spares add 0.93 points, which leaves 0.05
points of the 54% limit for the rebuild's own change in repair cells, and
the rebuild takes 0.50.

A group carries a change of a few gates and one state bit, such as a
next-state mux and two terms. Every cell of the logic regions has a full
group within 100 um, and in the west strip every cell has at least four
groups within 250 um, most of them ten, so a change of up to about four
flops and twenty gates can be mapped in one place. A larger change, or one
that needs a stronger driver than a spare, needs the base layers.

Power grid
----------

Partitions have Metal1 rails, Metal5 straps across the SRAM rows that meet
the SRAMs' Metal4 supply pins, and TopMetal1 straps that form the
partition's supply pins. The top joins them from TopMetal2. TopMetal2 lines
wider than 5 um keep 5 um apart where they run side by side for over
50 um. Static IR drop is shared out as 2.0% inside a partition and 1.0% in
the top.

Metal fill
----------

The block is delivered without metal fill. Standard-cell fill cells close
the rows, but no fill shapes are drawn on the metal layers, so the kit's
density rules are not run on the block. Fill and density are left to chip
integration, which fills the whole die at once.

RTL freeze
----------

The RTL is frozen as of commit 0ae475a, from which both levels are laid
out. The partition outline (1,605.12 x 1,455.30 um) and the die
(7,361.28 x 1,534.68 um) were fixed with it, and the sign-off limits hold
each level's die area to them. A later change to the RTL needs a reason from a report, a review or a failing test,
and is made as an ECO on the frozen layout.

Short-range derivative
----------------------

Release 1.6 is a derivative for harbour and coastal sets, which never use
range scales above 2,048 bins. It keeps the link, the header and packets,
the pipeline, the latency and the throughput of release 1.5, with both of
its ECO functions, the sum mask and the history clear, in its RTL. It runs
at 86.4 MHz. Its levels are ``irf_top_2k`` and ``irf_carrier_2k``, and
their hand-off views carry these cell names, so that the views of both
products can sit in one library. The partition instances, clock, modes,
ports and port prefixes are those of the product.

The derivative's RTL, model and testbench are release 1.5's copy with the
history clear (which holds the sum mask), changed by the patches in
``short_range/``, and its memory wrapper ``irf_sram_1024x64`` is
``short_range/rtl/irf_sram_1024x64.sv``. ``make patched`` builds the copy
in ``build/short_range``, and ``DERIVATIVE=2k`` builds both levels in
``build/irf_carrier_2k`` and ``build/irf_top_2k``.

Memory map
~~~~~~~~~~

Each partition keeps, for each of 2,048 bins, the same 128-bit word as the
product: ten past samples and the 8-bit sweep tag. Bin b lives in bank
b[0] at address b[10:1]. A bank is two ``irf_sram_1024x64`` side by side,
each around one ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, so a partition has
four macros and the die sixteen.

.. list-table::
   :header-rows: 1

   * - Figure
     - Product
     - Derivative
   * - bins
     - 4,096
     - 2,048
   * - bin index (``index_read`` and its stages)
     - 12 bits
     - 11 bits
   * - bank address (``port_address``, ``held_address``)
     - 11 bits
     - 10 bits
   * - macro
     - 2048x64, 784.48 um by 626.70 um
     - 1024x64, 784.48 um by 336.46 um
   * - initialization
     - 2,048 cycles
     - 1,024 cycles
   * - standby timer's initialization count (``INIT_CYCLES``)
     - 2,056 cycles
     - 1,032 cycles
   * - ``out_ready`` after the reset's release
     - 2,058 cycles
     - 1,034 cycles
   * - last bin index that a mark can reach
     - 4,095
     - 2,047

The standby timer raises ``ready`` 8 cycles after the partitions end their
initialization, as in the product, and beats are decoded only from then
on.

Every sweep presents an even number of bin slots, so its last bin N - 1 is
odd and lies in bank 1, at address 1,023 for N = 2,048. The next sweep
begins with bin 0 in bank 0, so the alternation of banks runs on across
the boundary with no gap. The write-back of bin N - 1 reaches bank 1 three
cycles after its read, in the cycle that reads bin 2 of the next sweep from
bank 0. A gap of odd length breaks the phase as in the product, and the
holding entry takes the write-back that meets a read or a mark on its bank. None of
this depends on the number of bins, so the bank schedule is the product's.

Header
~~~~~~

A header gives an even sweep length N from 512 to 2,048. A header asking
for more, 4,096 included, is rejected like any other bad length: one
``out_error`` pulse two cycles after the beat that decided it, no sweep
starts, the current sweep continues, and a pending history clear stays
pending. The sweep counter keeps its 12 bits, so 2,048 is counted as it
stands.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The partition keeps the product's arrangement, which follows the data
flow: the link ports and the rank network in a band through the middle,
bank 0's two macros north of it at R0 and bank 1's south at MX, each row
with its pin edge on the band. The band takes the lane and result pins on
Metal5, the configuration feedthrough on Metal3 and the south pins on
Metal4 at the positions that the product's rule gives. The pins are placed
relative to the band, so every instance has them at the same y, and east
slot s of one partition still meets west slot s of the next.

An SRAM with its 10 um halo is 346.46 um tall, which takes 92 rows of
3.78 um, so each SRAM row is 347.76 um. The core width is the product's,
3,334 sites (1,600.32 um). The routed product partition of run 2 had
148,207 um2 of standard cells, and the grade's 17 spare groups add
2,653 um2. The first synthesis of the derivative's partition gives 4,376
cells against the product's 4,410, so the derivative is sized on those
figures: at 52%, 150,860 / (0.52 x 1,600.32 um x 3.78 um) = 48.0 rows. The
band has 48 rows (181.44 um), and the partition measures 1,605.12 um by
876.96 um. The first routed partition at 49 rows read 50.94% (run 25), and
the build at 48 rows reads 52.31% routed and 48.58% placed, inside the
window that the floorplan check holds a placed database to. This outline
is fixed with the derivative's RTL freeze.

The power grid is the product's: Metal5 straps across both SRAM rows at
the same pitch, which meet the shorter macros' Metal4 supply pins along
their whole height, and TopMetal1 straps over the whole partition that
form its supply pins.

Top floorplan
~~~~~~~~~~~~~

The die is the same row of four partitions over an 79.38 um south strip,
with 30.24 um channels, carrier 0 at the west end, the link on the west
edge, the output on the east edge, and scan and reset on the south.

The alignment buffer keeps its size. In the product its 136 stripes, each
two rows tall and about 695 um long, stand in one stack of 68 pairs with a
free row after each pair, 339 rows (1,281 um) from y = 120.96 um. The
derivative's partition leaves 877 um of height, so the stripes stand in
two columns of 68 stripes, the first holding groups 0 to 3 and the second
groups 4 to 7, each column 695.04 um wide with 20 um between them. A
column is 169 rows (638.82 um), from y = 120.96 um to 759.78 um. The west
top grows to 1,464.96 um to hold the two columns beside each other. The
read multiplexers reach across both columns: the farthest stripe is about
1.4 mm across and 0.64 mm up from the crossbar's corner, against 0.7 mm
and 1.28 mm in the product. A read port's row select now fans out over
both columns, so the read path becomes the top's worst (see Timing).

.. list-table::
   :header-rows: 1

   * - Figure
     - Product
     - Derivative
   * - west top
     - 750.24 um
     - 1,464.96 um
   * - partition
     - 1,605.12 um by 1,455.30 um
     - 1,605.12 um by 876.96 um
   * - east top
     - 99.84 um
     - 99.84 um
   * - die
     - 7,361.28 um by 1,534.68 um (11.30 mm2)
     - 8,076.00 um by 956.34 um (7.72 mm2)

No top signal passes over a partition, and the channels hold only the
crossing buses, the partition ties and power, as in the product.

Bus plan
~~~~~~~~

The crossing buses are the product's: lanes and results of 56 and 42 bits
on Metal5, the 18-bit configuration feedthrough on Metal3, and clock,
reset, scan and test from the south strip on Metal4, each one cycle a hop.
Only the band's height changes, so the pins move with it and each crossing
stays a straight wire across its channel. ``bus_plan_2k.rst`` is generated
from the routed databases.

Clock
~~~~~

The partition's tree is the product's: the builder's tree from the clock
pin, with the SRAMs clocked ahead of the read-data registers. The
macro's clock-to-output at the slow corner is 7.27 to 7.51 ns against 8.99
to 9.23 ns for the 2048x64, so the read path has about 1.7 ns more than in
the product and needs no schedule. The derivative partition's view gives a
latest clock path of 0.920 to 1.412 ns at the slow corner over its slew
range, against 0.931 to 1.417 ns in the product.

The top's trunk of release 1.5 runs by the same scripts, with the same taps.
The pin is at x = 4,038 um. The west trunk runs about 3.3 mm west to the
array and the east trunk about 4.0 mm east, both within the 6 mm that a
``sg13g2_buf_16`` drives without a repeater. The partitions' path is the
product's, so the slow target stays 1.80 ns. The product's own tops, as
built in run 23, keep 0.641 of their slow insertion at the typical corner
and 0.428 at the fast one, below the tables' typical ratios from which the
product's plan scaled its 1.20 ns. The derivative's targets are therefore
1.80, 1.15 and 0.77 ns at the slow, typical and fast corners, each held to
50 ps by release 1.5's measure.

Buffers are counted from the structure of release 1.5's builds (run 23),
since the plan's estimate missed by 50 and 112 buffers. The array takes 8
a stripe, 1,088, and the builder's tree from its tap to the 136 gates 25.
At fanout 7 the builder's trees below the west and east taps take about
one buffer for every 3.4 and 4.7 registers in the product (88 for 299, 52
for 242), and one for every 2.5 in the grade, whose spare flops stand
apart from other sinks (145 for 361). The root's tree takes 3 to 6, a
channel's 1 to 9, and the two trunk buffers, the taps and the four
partition buffers 10 in the product and 13 in the grade. The schedule
adds 12 and 20 pads and merges 8 and 11 small leaves. That counts 1,270
and 1,352, the figures of run 23. The derivative's placement gives its
taps 6,664 array sinks, 430 in the west top (with its spare flops), 207 in
the east top, 9 at the root and 4 in the channels. By the grade's ratios
that is 1,088 for the stripes, 25 for the array's tree, 172 and 44 below
the west and east taps, 6 at the root, 9 for three channel trees, 13 for
the trunk buffers, taps and partition buffers, and 20 pads less 11 merged
leaves, about 1,370 buffers, within the 1,400 limit. At most 10 cells lie between
the pin and any register.

Spares
~~~~~~

Both levels carry spare groups as in the grade's base, at most 2% of each
level's cells, with every standard cell within 100 um of a group as the
aim. The band of 181.44 um takes one row of groups. Its middle falls on a
row edge, so a group's middle stands half a row off it, and the reach rule
asks 20 groups (3,121 um2, 2.1% of the partition's cells, run 25). The
band is therefore held to 18 groups (2,809 um2, 1.89%), which leave its
farthest cell 99.7 um from a group. The top's tiles follow its own
regions: the wider west top, the east top, the root's gap and the
channels. A channel is too narrow to move a group across, so a group that
meets the partition ties moves north or south by a group's height.

Timing
~~~~~~

Every port budget, clock and mode is the product's. At 86.4 MHz the
partition's SRAM read has about 1.7 ns more than in the product with the
1024x64's clock-to-output. The top's die grows by 715 um. The standby
timer's ``ready`` register, held in the east top next to ``out_ready``,
takes its next state from the west top, about 7.9 mm away, and is the
top's worst path at placement, which the repair closes. In the routed top
the worst setup path at the slow corner is a read port's row select into
its sample register (+3.42 ns on the flow's extraction, run 25, against
+4.26 ns for the product's worst), since the select's OR tree drives both
columns and its slew is 0.84 ns. That leaves a margin of about 30% of
the period, so the selects are not buffered per column.

Static IR drop is shared out as in the product, 2.0% in the partition and
1.0% in the top. The partition's Metal5 straps are shorter with the
shorter macros, so its drop can only fall. The top's die is 1.10 times as
long and 0.62 times as tall, with the same TopMetal2 straps at the same
pitch, and the product read 0.076%, so the top stays far inside its limit.
The sign-off's figures are in the integration notes.

Idle power. With no sweep active the same cells switch as in the product:
the clock trunk, taps and partition gates, the write side of the alignment
buffer and the packet decoder. The east trunk is about 0.7 mm longer
(about 60 fF), which adds a few microwatts to the product's 4.49 mW of
37.39 mW (12.0%). The limit is 15% of the sustained run.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - First synthesis
     - Planned size
     - Sign-off bound (``cells``)
   * - ``irf_carrier_2k``
     - 4,376 cells (1,347 registers, 4 SRAMs)
     - 4,500 cells
     - 9,000 cells
   * - ``irf_top_2k``
     - 15,456 cells (7,233 registers)
     - 16,000 cells
     - 24,000 cells

The derivative has about 33,000 cells with 16 SRAMs, like the product.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen as of commit 7acd595, the first that holds
``short_range/``, together with the partition outline (1,605.12 um by
876.96 um) and the die (8,076.00 um by 956.34 um). The placed partition
read 48.58% and the routed one 52.25% at that outline, inside the
windows that the floorplan check holds each stage to. Later commits change
only the derivative's testbench, not its RTL. A later change to its
RTL needs a reason from a report, a review or a failing test.
