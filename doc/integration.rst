Integration notes
=================

``irf_top`` is handed over as a hard block of 7,361.28 um by 1,534.68 um.
It holds four copies of the hardened partition ``irf_carrier`` with four
2048 x 64 SRAMs each, and is clocked by one clock, ``clk_video``, at
86.4 MHz in functional use and 25 MHz in scan shift. This is release 1.2,
release 1.1 with the ECO that adds ``sum_exclude`` (``doc/interface.rst``).
The top's figures below come from run 10 (``runs/010-sum-mask-eco.rst``)
where the ECO changed them, and otherwise from run 8
(``runs/008-clock-tree.rst``). The partition's come from run 6
(``runs/006-closure.rst``), whose layout is unchanged.

Hand-off views
--------------

``make views BLOCK=irf_carrier`` and ``make views BLOCK=irf_top`` build
every view of release 1.1 from the sources, the partition first, and
``make views BLOCK=irf_top VARIANT=sum_mask`` builds release 1.2's top from
release 1.1's routed top. ``make signoff`` builds all of them. Release 1.2
hands off the partition's views and the views of
``build/irf_top_sum_mask``.

.. list-table::
   :header-rows: 1

   * - View
     - ``irf_top``
     - ``irf_carrier``
   * - GDS
     - ``build/irf_top_sum_mask/6_final.gds``, partitions and SRAMs merged in
     - ``build/irf_carrier/6_final.gds``, SRAMs merged in
   * - abstract LEF
     - ``build/irf_top_sum_mask/6_final.lef``
     - ``build/irf_carrier/6_final.lef``
   * - Liberty, slow, typical, fast
     - ``build/irf_top_sum_mask/6_final_{slow,typ,fast}.lib``
     - ``build/irf_carrier/6_final_{slow,typ,fast}.lib``
   * - netlist
     - ``build/irf_top_sum_mask/6_final.v``
     - ``build/irf_carrier/6_final.v``
   * - SPEF (nominal extraction rules)
     - ``build/irf_top_sum_mask/6_final.spef``
     - ``build/irf_carrier/6_final.spef``
   * - SDC, functional and shift
     - ``build/irf_top_sum_mask/6_final.{func,shift}.sdc``
     - ``build/irf_carrier/6_final.{func,shift}.sdc``

The corners are those of the PDK's libraries: slow 1.08 V and 125 C,
typical 1.20 V and 25 C, fast 1.32 V and -40 C.

The SDC files stand alone. Each is the sign-off constraint set of its mode
(``constraints/irf_top.sdc`` with ``SIGNOFF_MODE`` set to ``func`` or
``shift``), read on the finished layout with propagated clocks and written
back with every value resolved. The port budgets in ``constraints/``
count from the mean clock arrival at the block's registers, and the written
files express that as ``-reference_pin`` on the register whose arrival lies
nearest the mean. They keep the block's own port drivers and loads, which
the chip replaces with its own.

Each Liberty view comes from its own session with one corner loaded, from
the layout flow's constraints (the functional clock, ``test_mode`` and
``scan_en`` free) without the input driving cell, so that no arc includes
the driver. The views carry the block's own port timing, not the link
budgets of 4.6 ns and 5.8 ns, which belong to the chip. Their setup and
hold tables already hold the sign-off's 5% on-chip-variation derates of
the paths inside the block. The clock-to-output arcs do not, so the chip's
own derates apply to them.

Checks on the views
~~~~~~~~~~~~~~~~~~~

``make view-checks`` runs two small checks. The abstract LEF of each level
is compared with the DEF it came from: size, every pin's direction, layer
and shape, supply pins, and obstructions on every layer that the DEF uses.
Each Liberty view is timed in a wrapper against the block itself at the
same corner, with zero port delays at the clock pin, and every
port-to-register setup and hold figure and every register-to-port arrival
must lie within 50 ps or 5% of the port's delay. In run 8 both LEFs
passed, and the 6 Liberty views lay within 2 ps of their blocks (477
figures a corner for the partition and 327 for the top).

Not checked on the views: pin capacitance, minimum period and pulse width
in the Liberty files, antenna figures in the LEFs, and the hand-off SDC
files in a tool other than the one that wrote them. The GDS, the netlist
and the SPEF are the files that the sign-off judges.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Place (um)
   * - ``in_data[63:0]``, ``in_valid``
     - west
     - Metal3
     - y = 686.07 to 927.99, 3.78 um apart
   * - ``out_data[63:0]``, ``out_error``, ``out_first``,
       ``out_missing[3:0]``, ``out_ready``, ``out_valid``
     - east
     - Metal3
     - y = 538.65 to 1,075.41, 7.56 um apart
   * - ``clk_video``, ``rst_n``, ``test_mode``, ``scan_en``
     - south
     - Metal4
     - x = 3,678.00 to 3,686.64
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - south
     - Metal4
     - x = 365.04 to 6,470.64
   * - ``VDD``, ``VSS``
     - whole die
     - TopMetal2
     - 19 straps each, 12 um wide at an 80 um pitch, east to west

The block's obstructions cover the whole die on Metal1 to TopMetal2, so the
chip routes to the pins at the edges and routes no wire across the block.

Power
-----

The chip feeds ``VDD`` and ``VSS`` on the TopMetal2 straps, which run the
full width of the die and end at its east and west edges, from its own
TopMetal2 ring or from bumps on the straps. The partitions' TopMetal1
straps join them inside the block. The requirements
allow 3% of static IR drop on each rail from the chip's supply to the
cells. The block's own share is bounded by the sign-off at 1.0% in the top
and 2.0% inside a partition. Measured on the workload of the testbench
(the top in run 8, the partition in run 6), with the sign-off's default
feed over every TopMetal2 strap:

.. list-table::
   :header-rows: 1

   * - Rail
     - Top
     - Partition
     - Block
     - Left to the chip
   * - ``VDD``
     - 0.051%
     - 0.071%
     - 0.122%
     - 2.878%
   * - ``VSS``
     - 0.057%
     - 0.051%
     - 0.108%
     - 2.892%

Power at the typical corner on the workload of the testbench is
200.5 mW for the whole block, of which 48.1 mW is each
partition's.

Changes in release 1.2
----------------------

The pins, their order and the outline are release 1.1's, and the abstract
LEF is the same file. The netlist, SPEF and GDS carry the ECO's 145 cells.
The Liberty views keep every arc, and some of their figures move, at the
slow corner most:

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow
     - Fast
   * - minimum period of ``clk_video``
     - 6.705 to 7.474 ns
     - up by 0.294 ns
   * - ``test_mode`` setup
     - up by 0.211 ns
     - up by 0.079 ns
   * - clock to ``out_ready``, ``out_data``, ``out_missing``
     - up by at most 0.166 ns
     - up by at most 0.021 ns

The minimum period is the sum path, which now passes the gates that take
the excluded carriers out of the adder's inputs (4.100 ns of slack at the
slow corner at 86.4 MHz). The new leaf buffers of the mask registers load
the tree above the leaves of some output registers, which moves their
clock-to-output arcs. The setup and hold arcs of ``in_*`` move by less than
0.01 ns. The port timing table under Clocking is release 1.1's (run 8), and
the ``out_*`` figures of release 1.2 lie up to the amounts above later.
Scan chain 0 has 16 more flops.

Clocking
--------

``clk_video`` is the block's only clock. Its root pin is on the south edge,
at x = 3,680 um. From release 1.5 the top's clock is distributed by a
trunk, described under Clock trunk (release 1.5) with its insertion delays.
Up to release 1.4 the pin drives one ``sg13g2_buf_16`` beside it, and from
there the top's tree has three kinds of branch:

* The west branch runs 3.3 mm along the south strip to the west top. Its
  leaf buffers drive the 136 clock gates of the alignment array and the
  west top's own registers. Each gate, with the 49 registers behind it,
  stands in a stripe of its own across the array, and drives a buffer
  beside it, a stripe driver and seven leaf buffers along the stripe.
* The east branch runs to the combiner and the output registers in the
  east strip.
* The four partition clock gates stand beside the root, gated together
  between sweeps. Each drives its own branch of two to three
  ``sg13g2_buf_16`` to its partition's clock pin, where the partition's own
  tree takes over.

The tree builder balances each partition pin by the insertion delay of the
partition's Liberty view, so the partitions' registers line up with the
top's. In ``test_mode`` every clock gate is transparent. The top's tree has
1,419 buffers, three of them the leaf buffers that release 1.2 adds for its
mask registers, and puts 10 to 11 cells between the pin and a register.

Insertion delay from the pin, as the sign-off measures it: the mean
arrival at the registers that launch or capture at the ports, and the range
over all 7,213 registers of the top (late arrivals, with the sign-off's
derates):

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean at the port registers (ns)
     - All registers of the top (ns)
   * - slow
     - 2.069
     - 2.003 to 2.181
   * - typical
     - 1.370
     - 1.305 to 1.451
   * - fast
     - 0.967
     - 0.898 to 1.026

Port timing at the clock pin, as the Liberty views carry it, worst bit of
each group:

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``in_*``
     - latest arrival after the clock edge
     - 11.61
     - 11.68
     - 11.73
   * - ``in_*``
     - earliest change after the clock edge (hold)
     - 1.25
     - 0.87
     - 0.67
   * - ``out_*``
     - last change after the clock edge
     - 2.99
     - 1.93
     - 1.34
   * - ``out_*``
     - first change after the clock edge
     - 2.47
     - 1.61
     - 1.12

These figures leave out the clock uncertainty. The latest arrival of
``in_*`` exceeds the period, because the capturing registers are clocked
about one insertion delay after the pin. In the sign-off constraints the
front end's 4.6 ns and the scan converter's 5.8 ns count from the mean
arrival at the port registers, and both links meet them in every mode and
corner.

Hold at the link ports is the margin that the chip must keep. The sign-off
holds the block to a minimum input delay of 0.0 ns from the mean arrival,
and ``in_*`` then meet hold at the fast corner. Relative to the clock pin,
``in_*`` must not change until 0.67 ns after the clock edge at the fast
corner (1.25 ns at the slow one), and ``out_*`` change no earlier than
1.12 ns after it. The chip's clock to the front end and the scan converter
must be balanced to the block's insertion delay above, or these margins
taken from its own hold budget.

Reset
-----

``rst_n`` is active low and asynchronous in assertion. Its minimum low time
is 3 cycles of ``clk_video``, which must run during the reset. Assertion
clears every control register of the top and the partitions at once,
without a clock. The top releases its reset through a two-stage
synchronizer and each partition through its own, so every level leaves
reset on the same edge. During reset and until ``out_ready`` rises, the
block ignores input beats, decodes no packet, and holds ``out_valid`` and
``out_ready`` low. After release each partition writes zero history into
its SRAMs for 2,048 cycles. ``out_ready`` is first seen high exactly 2,058
cycles after the first rising edge of ``clk_video`` at which ``rst_n`` is
high, and the front end may send from that cycle on.

In ``test_mode`` both synchronizers are bypassed, so ``rst_n`` acts
straight from the pin. The pin's path to every register is bounded at
10 ns in the top and 5 ns inside a partition.

Scan
----

Every register is on one of 12 chains. No chain crosses a partition
boundary.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan-in and scan-out
     - Registers
     - Place
   * - 0 to 3
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 1,820, 1,804, 1,804, 1,801
     - top
   * - 4, 5
     - ``scan_in[5:4]``, ``scan_out[5:4]``
     - 678 each
     - ``u_carrier0``
   * - 6, 7
     - ``scan_in[7:6]``, ``scan_out[7:6]``
     - 678 each
     - ``u_carrier1``
   * - 8, 9
     - ``scan_in[9:8]``, ``scan_out[9:8]``
     - 678 each
     - ``u_carrier2``
   * - 10, 11
     - ``scan_in[11:10]``, ``scan_out[11:10]``
     - 678 each
     - ``u_carrier3``

The shift mode's timing assumes this protocol. ``test_mode`` is set high
before the test and held there, and ``rst_n`` is held high through every
shift and capture cycle, because in ``test_mode`` it clears the registers
straight from the pin. ``scan_en`` is high for every shift cycle
and low for the capture cycles, and changes only between edges of the
40 ns shift clock. The sign-off times the ``scan_en`` tree against that
clock, with both inputs of every scan flop, and the tester's inputs and
outputs against 4.0 ns of the period on each side. While ``scan_en`` is high
the SRAMs are disabled and keep their contents, so a capture cycle reads
what the last functional write left. Scan chains, their lengths and order
are traced and shifted in the routed netlists by ``make scan-sim``.

Partition budgets
-----------------

Every partition port except the clock, reset and test pins is launched and
captured by a register inside the partition. The outside of each crossing
is a register in the neighbouring partition or in the top and a 30 um wire
across a channel, so it is given 6.0 ns of the 11.574 ns period, and the
partition keeps the rest.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``lane_*``, ``res_*``, ``cfg_*``
     - 0.1 ns, 6.0 ns
     - -0.1 ns, 6.0 ns
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - 0.1 ns, 6.0 ns
     - -0.1 ns, 6.0 ns
   * - ``rst_n``
     - bounded by a 5.0 ns maximum delay, no hold check
     -

Delays count from the mean clock arrival at the partition's registers. The
top's tree balances each partition branch against that insertion delay.
The bus plan as built is in ``doc/bus_plan.rst``, which ``make bus-plan``
writes from the routed top.

108 MHz grade (release 1.3)
---------------------------

Release 1.3 is the same block for a 216 MHz ADC, with ``clk_video`` at
108 MHz (9.259 ns) in functional use and 25 MHz in scan shift. It has
release 1.2's function and registers and is a drop-in for it: the die, the
outline, the ports, the pins and their order are the same, at the top and
at the partition. ``make views BLOCK=irf_top GRADE=108`` builds both levels
from the sources, and the views lie in ``build/irf_top_108`` and
``build/irf_carrier_108`` under the names of the table under Hand-off
views. The figures below come from run 14 (``runs/014-balance-views.rst``).

The front end's 4.6 ns and the scan converter's 5.8 ns stay as they are,
and now take a larger share of the period. Inside the block the
partition's link ports give the outside 4.8 ns of the 9.259 ns period
instead of 6.0 ns, on both sides, and the scan and test ports keep 6.0 ns.

The top's tree is rebuilt, and its insertion delay, as the sign-off
measures it at the port registers, differs from release 1.2's:

.. list-table::
   :header-rows: 1

   * - Corner
     - Release 1.2 (ns)
     - 108 MHz grade (ns)
   * - slow
     - 2.073
     - 2.402
   * - typical
     - 1.373
     - 1.505
   * - fast
     - 0.969
     - 0.997

The chip's clock to the front end and the scan converter must be balanced
to these figures, or the difference taken from its own budgets. The
Liberty views keep every arc. Read as the largest entry of each table,
these move against release 1.2's:

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow
     - Fast
   * - minimum period of ``clk_video``
     - 7.474 to 7.159 ns
     - 3.235 to 3.182 ns
   * - ``in_*`` hold
     - up by at most 0.15 ns
     - down by 0.05 ns
   * - ``in_*`` setup
     - up by 0.02 ns
     - up by 0.09 ns
   * - clock to ``out_*``
     - up by at most 0.42 ns
     - up by at most 0.19 ns

The partition clocks its 256 read-data registers later on purpose, to fit
the SRAM read into the shorter period: about 0.95 ns at the slow corner and
0.4 ns at the fast corner later than release 1.2's tree does. Its Liberty views
therefore give a latest clock tree path of about 1.99 ns at the slow
corner, where release 1.2's give 1.01 ns. A tree builder that balances the
partition by that path clocks its port registers early. The top's own tree
is balanced by the balance views ``6_final_balance_{slow,fast}.lib``, the
same models with that delay left out, and a chip that places the partition
itself must do the same.

Standard-cell power at the typical corner with 108 MHz activity is
48.22 mW at full load and 6.09 mW with no sweep active (12.6%), against
37.91 mW and 4.82 mW in release 1.2. The standby clear comes after 2^20
cycles without a trigger, which is 9.71 ms at 108 MHz.

Spare cells and history clear (release 1.4)
-------------------------------------------

From release 1.4 the 108 MHz grade carries spare cells in its base layers
at both levels, and its top adds ``CFG_CLEAR`` (packet type 7) by a
metal-only ECO on those spares. ``make views BLOCK=irf_top GRADE=108``
builds the spare base, and ``make views BLOCK=irf_top GRADE=108
VARIANT=clear`` the ECO in ``build/irf_top_108_clear``. The 86.4 MHz grade
has neither.

A spare group holds one scan flop (``sg13g2_sdfrbpq_1``), one each of
``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_dlygate4sd1_1``,
``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_buf_1`` and
``sg13g2_inv_1``, and two ``sg13g2_tielo`` that hold every input low. The
instances are named ``spare_N_KIND`` (KIND: ``flop``, ``mux2``, ``xor2``,
``delay``, ``and2``, ``or2``, ``buf``, ``inv``, ``tie0``, ``tie1``), and
the gates and ties are dont_touch. Each spare flop is clocked from the
level's ``clk_video`` tree, reset by the level's synchronized reset and
stitched into a scan chain. A chip-level ECO that reads the views from DEF
must set dont_touch on the gates again.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Where
   * - partition
     - 17
     - one row along the middle of the logic band, 94 um apart
   * - top
     - 77
     - 60 in the west strip (5 columns of 12), 9 in the east strip, 7 in
       the channels between the partitions, 1 at the clock root

Every cell of the logic regions lies within 100 um of a group. The top's
south strip under the partitions has none (signoff/pending,
``spare-reach``).

The spare base's tree is built anew. Its insertion delay at the port
registers, as the sign-off measures it, is 2.089, 1.363 and 0.940 ns at the
slow, typical and fast corners (release 1.3: 2.402, 1.505 and 0.997 ns;
release 1.2: 2.073, 1.373 and 0.969 ns). The ECO leaves the tree as it is.
The partition's read schedule picks release 1.3's chain again, with a
lead of 1.387 ns at the slow corner and 0.571 ns at the fast corner (flow
figures), and the balance views are written as before.

The release 1.4 top is the base top with new wiring on Metal1 to Metal5
and Via1 to Via4 only. Its LEF is byte-identical to the base's, its pins
and outline are the same, and 17 spares are in use: 4 AND2, 4 OR2, 5 MUX2
and 4 flops in the west strip (``spare_44`` to ``spare_57``). The masks
that differ from the base's are Metal2, Metal3, Metal4, Metal5 and Via1 to
Via4 (``make gds-xor``). ``CFG_CLEAR`` outside a header gives no
``out_error`` and clears the history of the next accepted sweep in all four
carriers (``doc/interface.rst``). Software that sent type 7 before release
1.4 must stop doing so, or expect each such word to restart the history of
the next sweep.

Clock trunk (release 1.5)
-------------------------

From release 1.5 both grades' tops carry their clock from the pin on a
trunk of fixed shape, and the tree builder works only below its taps
(``doc/specification.rst``, Top clock distribution). The partitions are
unchanged.

* Two ``sg13g2_buf_16`` beside the pin drive the west and east trunk nets,
  2 um wide on TopMetal2 along the south strip and 1.64 um on TopMetal1 up
  into the strips, with no repeater. The root's registers hang on their
  own tap on the pin.
* The west trunk feeds the alignment array's tap, the west strip's tap and
  the gates of ``u_carrier0`` and ``u_carrier1``. The east trunk feeds the
  east strip's tap and the gates of ``u_carrier2`` and ``u_carrier3``, and
  in the 108 MHz grade a tap at the foot of each channel for its spare
  flops.
* Each partition gate stands just below its partition's clock pin, with
  one ``sg13g2_buf_8`` beside it that drives the pin.
* Each of the 136 array gates drives one ``sg13g2_buf_8`` beside it and
  seven ``sg13g2_buf_4`` leaves of seven registers along its stripe.
* Delay cells ahead of the taps and between each partition gate and its
  buffer bring every branch to one insertion delay at the slow corner.

The grid closes a 3 um band of TopMetal2 beside each of its straps to
signals, so that every TopMetal2 wire of the block keeps 5 um from them.

Insertion delay from the pin: the mean arrival at the 481 registers that
capture ``in_*`` or launch ``out_*``, each midway between its early and
late arrival as the port budgets take it, on the extracted layouts of run
32 (release 1.7), one corner at a time. The ECO tops differ from their
bases by at most 4 ps. Release 1.5's layouts (run 23) are given beside
them.

.. list-table::
   :header-rows: 1

   * - Corner
     - 86.4 MHz (ns)
     - 108 MHz (ns)
     - Release 1.5, 86.4 MHz (ns)
     - Release 1.5, 108 MHz (ns)
   * - slow
     - 1.758
     - 1.793
     - 1.832
     - 1.809
   * - typical
     - 1.124
     - 1.149
     - 1.174
     - 1.162
   * - fast
     - 0.749
     - 0.767
     - 0.785
     - 0.788

The sign-off's own clock latency figure, at the slow corner, is 1.809 ns
for the 86.4 MHz top and 1.864 ns for the 108 MHz top (release 1.5: 1.907
and 1.897). It is not the midway mean of the table. The chip's clock to
the front end and the scan converter must be balanced to the table's
figures, which for the 86.4 MHz top are 36 to 74 ps earlier than release
1.5's. Read as the largest rising entry of each table, the 86.4 MHz top's
Liberty views move against release 1.5's as follows. The setup of
``in_*`` grows by 0.40 ns at the slow corner and the clock to ``out_*``
by 0.32 ns, which the port budgets still hold (sign-off ``sdc`` and
``slack``, run 32).

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow (ns)
     - Fast (ns)
   * - ``in_*`` hold
     - 1.620 to 1.537
     - 0.760 to 0.733
   * - ``in_*`` setup
     - 0.782 to 1.184
     - 0.332 to 0.482
   * - clock to ``out_*``
     - 4.325 to 4.647
     - 1.887 to 2.008

The top's LEF is the same as release 1.4's but for the antenna figures of
its pins (400 lines in the 86.4 MHz top, 451 in the grade), which follow
the new wiring.

Short-range derivative (release 1.6)
------------------------------------

``irf_top_2k`` and ``irf_carrier_2k`` are the short-range derivative, with
2,048 bins of history in 1024x64 memories (``doc/specification.rst``,
Short-range derivative). ``make views BLOCK=irf_carrier DERIVATIVE=2k`` and
``make views BLOCK=irf_top DERIVATIVE=2k`` build their views in
``build/irf_carrier_2k`` and ``build/irf_top_2k``, with the same files as
the product's. Every view names its cell ``irf_top_2k`` or
``irf_carrier_2k``, so the views of both products can share one library.
The top's GDS holds the derivative's partition as ``irf_carrier_2k`` and
its sixteen macros as ``RM_IHPSG13_1P_1024x64_c2_bm_bist``.

The ports, modes, clocks and port budgets are the product's. The figures
that differ are in ``doc/interface.rst``, Short-range derivative: sweeps
of 512 to 2,048 bins, ``out_ready`` 1,034 cycles after the reset's release,
and ``CFG_CLEAR`` accepted.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``irf_top``
     - ``irf_top_2k``
   * - die
     - 7,361.28 um by 1,534.68 um
     - 8,076.00 um by 956.34 um
   * - partition
     - 1,605.12 um by 1,455.30 um
     - 1,605.12 um by 876.96 um
   * - ``in_data[63:0]``, ``in_valid``, west, Metal3
     - y = 686.07 to 927.99
     - y = 397.11 to 639.03
   * - ``out_*``, east, Metal3
     - y = 538.65 to 1,075.41
     - y = 249.69 to 786.45
   * - ``clk_video``, ``rst_n``, ``test_mode``, ``scan_en``, south, Metal4
     - x = 3,678.00 to 3,686.64
     - x = 4,035.12 to 4,043.76
   * - ``scan_in[11:0]``, ``scan_out[11:0]``, south, Metal4
     - x = 365.04 to 6,470.64
     - x = 722.64 to 7,185.36
   * - ``VDD``, ``VSS`` straps on TopMetal2, 12 um at an 80 um pitch
     - 19 each
     - 12 each

Insertion delay from the pin, by the measure of Clock trunk (release 1.5)
above, on the extracted layouts of run 32 (release 1.7), with release
1.6's layout of run 26 beside it:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``irf_top_2k`` (ns)
     - target (ns)
     - ``irf_top`` (ns)
     - ``irf_top_2k``, release 1.6 (ns)
   * - slow
     - 1.788
     - 1.80
     - 1.758
     - 1.838
   * - typical
     - 1.143
     - 1.15
     - 1.124
     - 1.147
   * - fast
     - 0.763
     - 0.77
     - 0.749
     - 0.793

The bus plan as built is ``doc/bus_plan_2k.rst``. The crossings are the
product's, each one cycle a hop, with the band's pins 27.51 um into the
band as in the product.

Layout status
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Status
   * - DRC and LVS
     - clean at both levels with the PDK's decks, extra rules included
   * - antennas
     - clean in the router's check at both levels, and in the PDK's deck
       made strict (a driver counts only from the metal that joins it) on
       the merged top GDS
   * - metal fill and density
     - no metal fill is drawn, and the density rules are not run. The chip
       fills the block's area with the rest of the die and runs the density
       rules there.
   * - seal ring, pads
     - none, the block has neither

The chip must also keep its own wires off the block, and keep TopMetal2
lines wider than 5 um at least 5 um from the block's straps where they run
side by side for over 50 um.
