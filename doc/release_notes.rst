Release notes
=============

Release 1.6
-----------

Release 1.6 adds the short-range derivative, ``irf_top_2k`` with four
``irf_carrier_2k``, to release 1.5 (commit 698c8bf). It keeps 2,048 bins
of history in 1024x64 memories, holds both ECO functions in its RTL, runs
at 86.4 MHz, and its die is 8,076.00 um by 956.34 um against the
product's 7,361.28 um by 1,534.68 um (7.72 against 11.30 mm2). Runs 25 and
26 record its builds, run 27 its sign-off and the sum mask ECO's new leaf
cell, and run 28 the release run: one ``make signoff SIGNOFF_FLAGS=--release``
from a clean clone of commit 4544578 gave SIGNOFF PASS for seven of the
eight configurations and failed ``irf_top_2k`` on its mutant bar alone (25
of 30 against 26). The six survivors that no legal input shows are proved
by the project's mutant proofs, and ``irf_top_2k:mutants`` stands open in
``signoff/pending``.

What changed
~~~~~~~~~~~~

* The derivative's RTL, model and testbench are the history clear's copy
  of release 1.5 with the patches of ``short_range/`` and the wrapper
  ``irf_sram_1024x64`` (``doc/specification.rst``, Short-range
  derivative). ``DERIVATIVE=2k`` builds both levels with the product's
  flow and the settings of ``setup_2k.tcl``: a 48-row band in the
  partition and the alignment array in two columns in a wider west top.
* A header asking for more than 2,048 bins is rejected as a bad length,
  and ``out_ready`` rises 1,034 cycles after the reset's release
  (``doc/interface.rst``, Short-range derivative).
* The sum mask ECO's new leaf buffers copy the cell of their reference
  leaf. On release 1.5's tree the east leaf's ``sg13g2_buf_16`` had loaded
  a ``sg13g2_buf_4`` parent and made the ECO top's slow skew 0.102 ns; it
  is now 0.087 ns. This changes ``irf_top_sum_mask``'s layout (149 cells
  added and 340 nets routed, against 150 and 339). The other five released
  configurations keep run 24's DEF, netlist and SPEF.
* The shift simulation runs on the routed netlists of all five tops, the
  product's base top included.
* The mutant proofs cover every survivor of both partitions' draws, and
  their memory model now reads a free value (every partition proof before
  read zeros).

Release 1.5
-----------

Release 1.5 is release 1.4 (commit 38e9e00) with the top's clock
distribution designed as a trunk, in both grades. The partitions are not
touched: the DEF, netlist and SPEF of ``irf_carrier`` and
``irf_carrier_108`` have run 20's SHA-256. Runs 21 to 23 record the
trunk's builds, and run 24 the release run: one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of commit 5c2e6aa gave SIGNOFF
PASS for all six configurations, and exited 2 on one own check, the sum
mask ECO top's skew at the slow corner (0.102 ns against 0.1 ns), which
stands open in ``signoff/pending``.

What changed
~~~~~~~~~~~~

* Two buffers beside the clock pin drive a west and an east trunk on
  TopMetal2 and TopMetal1 to a few taps, and the tree builder works only
  below them (``doc/specification.rst``, Top clock distribution). The
  partition gates stand at their partitions' pins, each with a buffer
  that drives the pin, and each array gate drives a stripe of a driver and
  seven leaves. A schedule pads every branch to one insertion delay.
* The insertion delay at the port registers is 1.832, 1.174 and 0.785 ns
  at the slow, typical and fast corners in the 86.4 MHz top, and 1.809,
  1.162 and 0.788 ns in the 108 MHz top, 0.13 to 0.15 ns earlier than
  releases 1.2 and 1.4 (``doc/integration.rst``, Clock trunk). The chip's
  clock to the front end and the scan converter must be balanced to the
  new figures.
* Both ECOs are applied again by their own scripts on the new bases. The
  sum mask's script now walks through pairs of inverters to a signal's
  nearest copy, which the new base's timing repair put on one of its
  paths. The history clear's script is unchanged.
* The grid closes a 3 um TopMetal2 band beside each strap to signals
  (TM2.bR), and a diode stands beside each trunk sink.
* The top's LEF is release 1.4's but for its pins' antenna figures.
* Tests: the resets run's rejection just before a reset is restored with
  a word that is still rejected, the new run ``clear_bin0_only`` covers a
  cleared sweep whose only valid bin is bin 0, with the model following
  the specification there, and the mutant proofs ran on the history
  clear's RTL.

Release 1.4
-----------

Release 1.4 is release 1.3, the 108 MHz grade (commit ddf6b19), rebuilt
with spare cells in its base layers at both levels, and a metal-only ECO
on its routed top that adds ``CFG_CLEAR``, packet type 7. Run 20
(``runs/020-release-1.4.rst``) built every level of releases 1.2, 1.3 and
1.4 from a clean checkout of commit e40d4f4 with an empty build folder,
and one ``make signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS for
``irf_carrier``, ``irf_top``, ``irf_top_sum_mask``, ``irf_carrier_108``,
``irf_top_108`` and ``irf_top_108_clear``, with the release bars on
each. Runs
18 and 19 record the spare base and the ECO. The 86.4 MHz product is not
touched: the DEF, netlist and SPEF of ``irf_carrier``, ``irf_top`` and
``irf_top_sum_mask`` have the same SHA-256 as run 16's.

What changed
~~~~~~~~~~~~

* The grade's partition carries 17 spare groups and its top 77, each a
  scan flop, a mux, an XOR, a delay cell, AND2, OR2, a buffer, an inverter
  and two ties (``doc/specification.rst``, Spare cells). Everything else of
  the grade is release 1.3's: RTL, outline, pins, clock schedule and
  constraints.
* ``CFG_CLEAR`` outside a header gives no ``out_error`` and clears the
  history of every carrier for the sweep of the next accepted header
  (``doc/interface.rst``). The change is the patches in
  ``eco/history_clear/``, applied after release 1.2's, and the ECO
  ``eco/history_clear/eco.tcl``, which wires 13 spare gates and 4 spare
  flops and routes 40 nets on Metal2 to Metal5. No cell is added, removed,
  moved or resized, the top metals are unchanged, and the LEF is the
  base's.
* The masks that differ from the base are Metal2 to Metal5 and Via1 to
  Via4 (``make gds-xor``).
* Software that sent type 7 before must expect each such word outside a
  header to restart the history of the next sweep.

Open in release 1.4
~~~~~~~~~~~~~~~~~~~

* The grade's partition routes at 54.45% with its spares, over the 54%
  window (``floorplan-utilization-108``).
* 299 cells of the top, in the south strip under the partitions and one in
  a channel, lie beyond 100 um of a spare group (``spare-reach``).
* The top's clock tree has 1,565 buffers and 9 to 12 levels, and 0.340 ns
  of skew at the slow corner (the ``clock-metrics`` rows); the fast
  corner's skew is met.
* The top's global route leaves 2 tracks over on 2 gcell edges; detailed
  routing is clean (``grt-overflow``).

Release 1.3
-----------

Release 1.3 is a 108 MHz grade (9.259 ns) of release 1.2 (commit e5932d0),
for a 216 MHz ADC. Run 16 (``runs/016-release-1.3.rst``) built every
level of releases 1.2 and 1.3 from a clean checkout of commit ddf6b19 with
an empty build folder, and ``make signoff SIGNOFF_FLAGS=--release`` gave
SIGNOFF PASS for ``irf_carrier``, ``irf_top``, ``irf_top_sum_mask``,
``irf_carrier_108`` and ``irf_top_108``, with the release bars on each.
Runs 12 to 15 record the grade's closure.

What changed
~~~~~~~~~~~~

The function, the registers and the RTL are release 1.2's: the locked RTL
with ``eco/sum_mask/rtl.patch``. The grade is built in full from synthesis,
not as an ECO, into ``build/irf_carrier_108`` and ``build/irf_top_108``.
The die, the outline, the ports, the pins and their order are release
1.2's at both levels, held by the sign-off's ``frozen`` check.

* The constraints choose the grade by ``IRF_GRADE``: the functional period,
  the partition's link budgets (4.8 ns outside, in place of 6.0 ns) and the
  top's bound on the reset's release (9.0 ns). The link ports keep 4.6 ns
  in and 5.8 ns out.
* Each bank's read-data registers are clocked 1.44 ns after the SRAM clock
  pins at the slow corner by a delay chain after the bank's read gate,
  which the partition's tree stage sizes by measurement.
* The partition writes balance views beside its routed views, and the
  top's tree stage reads them, so the partitions' port registers line up
  with the top's.
* The top's insertion delay is 2.402, 1.505 and 0.997 ns at the slow,
  typical and fast corners (release 1.2: 2.073, 1.373 and 0.969 ns), and
  the clock-to-output arcs of ``out_*`` are up to 0.42 ns later at the slow
  corner. ``doc/integration.rst`` gives what the chip must allow for.
* Standard-cell power rises with the clock, from 37.91 to 48.22 mW at full
  load and from 4.82 to 6.09 mW with no sweep active (12.6%).

Release 1.2 is built and signed off as before, and its DEF, netlist and
SPEF are byte-identical to those built from e5932d0 at both levels and for
the ECO. The patched testbench gains ``exclude_standby``, a
``CFG_CONTROL`` write in the cycle of the standby clear (review row E2).

Open in release 1.3: the top's clock tree has 1,900 buffers against the
1,500 of release 1.1's target, 11 to 13 cells from the pin to a register,
and 0.382 ns of skew at the slow corner (``signoff/pending``).

Release 1.2
-----------

Release 1.2 is release 1.1 (commit c9a8cf2) with one functional ECO on its
routed top, built from commit f150427. Run 11
(``runs/011-release-1.2.rst``) built it from a clean checkout with an empty build
folder and signed it off with ``make signoff``, which gave SIGNOFF PASS for
``irf_carrier``, ``irf_top`` (release 1.1) and ``irf_top_sum_mask``
(release 1.2). ``signoff run --release`` gave SIGNOFF PASS for
``irf_top_sum_mask`` on the same build, and for ``irf_carrier`` and
``irf_top`` on the build of a first release clone of commit 0f28086, whose
DEF, netlist, SPEF, LEF, Liberty and GDS contents are the same. Run 10
(``runs/010-sum-mask-eco.rst``) records the ECO.

What changed
~~~~~~~~~~~~

``CFG_CONTROL`` bits 4 to 1 are ``sum_exclude[3:0]``. With bit 1 + c set,
carrier c is left out of the 16-bit sum on ``out_data[63:48]``, while its
value, its ``out_missing`` bit and the rest of the output word are
unchanged. The mask follows the other configuration registers: a write
changes the pending copy, and the mask applies from bin 0 to the end of the
first sweep whose header is accepted after the write, for all four carriers
in the same output cycle. Its reset value is 0, so every carrier is in the
sum.

Software that writes zeros into bits 4 to 1, which release 1.1 ignored,
sees no change. Software that wrote ones there now sees those carriers left
out of the sum.

The top's layout is release 1.1's with 145 cells added and none moved or
removed: sixteen mask registers on three new leaf buffers, the gates that
take the excluded carriers out of the adder's inputs, repeaters that carry
the mask from the configuration registers to the combiner, and fanout
buffers. Scan chain 0 grows from 1,804 to 1,820 flops. The pins, the pin
order, the outline and the LEF are unchanged. The Liberty views move: at
the slow corner the minimum period rises from 6.71 to 7.47 ns (the sum
path through the new gates), ``test_mode`` setup by 0.21 ns and the
clock-to-output arcs by up to 0.17 ns, since the new leaf buffers load the
tree above the leaves of the output registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - top cells added by the ECO
     - none
     - 145
   * - top clock buffers
     - 1,416
     - 1,419
   * - skew between exchanging top registers, slow / fast
     - 0.122 / 0.104 ns
     - 0.128 / 0.099 ns
   * - standard-cell power at full load, typical
     - 37.74 mW
     - 37.91 mW
   * - the same with no sweep active
     - 4.72 mW, 12.5%
     - 4.82 mW, 12.7%

What did not change
~~~~~~~~~~~~~~~~~~~

The partition, its layout and views, and the locked RTL, testbench and
constraints of release 1.1. The RTL, model and testbench of release 1.2 are
the patches in ``eco/sum_mask/`` on top of them. ``make views
BLOCK=irf_top`` still builds release 1.1's top, and ``make views
BLOCK=irf_top VARIANT=sum_mask`` builds release 1.2's from it.

Release 1.1
-----------

Release 1.1 is built from commit c9a8cf2. Run 9
(``runs/009-release-1.1.rst``) built it from a clean checkout with an empty
build folder and signed it off with ``make signoff``, which gave SIGNOFF
PASS at both levels. ``signoff run --release`` then gave SIGNOFF PASS at
both levels on the same build. Release 1.0 stays at commit 8a62530 (run
7). A checkout of that commit builds it with ``make signoff`` in an empty
build folder, as run 7 did; that build was not repeated for release 1.1.

What changed
~~~~~~~~~~~~

The top's clock tree now follows its gating. Each of the 136 gated groups
of the alignment array (128 rows and 8 write-data groups, a clock gate and
49 registers each) is placed in a stripe of its own with its gate, and the
scan chains run stripe by stripe. The tree builder's settings, the routed
hold margin and the output pin pitch changed with it, and new buffers and
diodes join the region of their loads. Run 8 (``runs/008-clock-tree.rst``)
records the cause, the trials and the figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - top clock buffers
     - 3,988
     - 1,416
   * - top clock wire at the tree
     - 574,022 um
     - 227,535 um
   * - levels from the clock port to a register
     - 15 to 18
     - 10 to 11
   * - cells added by hold repair, every stage
     - 6,352
     - 319
   * - top standard-cell area
     - 724,826 um2
     - 648,327 um2
   * - standard-cell power at full load, typical (clock network)
     - 37.83 mW (10.44 mW)
     - 37.74 mW (10.12 mW)
   * - standard-cell power with no sweep active (clock network)
     - 4.93 mW (2.70 mW), 13.0%
     - 4.72 mW (2.39 mW), 12.5%

What did not change
~~~~~~~~~~~~~~~~~~~

The RTL, the testbench (now locked), the constraints, the partition's
layout and views, the outline and the pins other than the output pins'
pitch. The hand-off views keep their names and formats.

Open
~~~~

Three targets of release 1.1 are missed and stand in ``signoff/pending``
with their best figures: the levels (11 against 10), the skew between the
top's registers that exchange data (0.122 ns at the slow corner and 0.104 ns at the fast one against 0.1 ns) and the
top's global-route overflow (one track on one edge against none). Run 8
gives what limits each.

Release 1.0
-----------

Release 1.0 is built from commit 8a62530. Later commits change only
documents and run records. Run 7 (``runs/007-release.rst``) built it from a
clean checkout with an empty build folder and signed it off with ``make
signoff``, which gave SIGNOFF PASS at both levels with every check of the
project's own passing. ``signoff run --release`` then ran at both levels on
the same build and gave SIGNOFF PASS, with nothing open.

The design is the one of the RTL freeze (commit 0ae475a). The runs behind
the release are run 5 (the outline at 52% and the first sign-off of both
levels), run 6 (the changed limits, ``scan_en`` timed in shift, the top's
hold repair on routed wires) and run 7.

Views
~~~~~

``make views BLOCK=irf_carrier`` and ``make views BLOCK=irf_top`` build, for
each level, the merged GDS, the abstract LEF, Liberty at the slow, typical
and fast corners, the netlist, the SPEF and one SDC for each of the
functional and shift modes. ``doc/integration.rst`` describes them and the
checks made on them.

Changes since run 5
~~~~~~~~~~~~~~~~~~~

- The shift mode times ``scan_en`` against the 40 ns clock, and the reset
  bypass of the test mode is a listed crossing of that mode.
- The top repairs hold again on its routed wires, to 0.15 ns. Hold at the
  fast corner rose from +0.016 to +0.089 ns, for 5,933 delay cells.
- The top has its own abstract LEF, Liberty views and hand-off SDCs.
- The testbench has two more runs, for the 256-sweep alias and a header in
  the cycle of the standby clear.
- Six surviving mutants are proved invisible at the ports (``make formal``).
- The project's own checks add the view checks and the strict antenna check
  on the merged top GDS.

Known weaknesses
~~~~~~~~~~~~~~~~

These stand in ``doc/verification.rst`` and the run records.

- Five surviving mutants are not proved: the initialization address order,
  the bypassed and the half-reset partition synchronizer, ``packet_valid``
  never reset and one inverted offset bit. Each is argued invisible at the
  ports.
- The partition's holding-register assertions fire in a four-state run if
  the clock runs before the first reset.
- The four-state check finds unknown outputs, not every missing reset.
- Scan shift is simulated with zero delay.
- Only offset 0 of a header against the standby clear is in the run list.
- The block is delivered without metal fill, and the density rules are not
  run.
- The whole design is about 33,000 cells against the requirements' estimate
  of about 64,000, because the planned units need no more.
