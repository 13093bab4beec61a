Release notes
=============

Release 1.7
-----------

Release 1.7 mends the freshness of bins that are missing for many sweeps,
in every partition and configuration, and is laid out again at both
levels of all eight configurations. It follows release 1.6.1 (commit
b8e92bd). Run 31 records the fix and its layouts, and run 32 is the
release run: one ``make signoff SIGNOFF_FLAGS=--release`` from a clean
clone of commit 25e877d (``runs/032-release-1.7.rst``). No configuration
is signed off in this release: the three partitions fail ``mutants`` alone
(24 of 30 against 26), and the five tops fail ``levels``, which asks each
partition to have passed. The derivative top also fails its mutant bar,
as in release 1.6, and four tops fail ``record`` on setup slack rows of
``runs/signoff.csv`` that were renewed after the run. Every other check
passes at every level, DRC and LVS included.

What changed
~~~~~~~~~~~~

* A missing bin's slot marks its history entry: zero history and the
  previous sweep's number as the tag, so the next sweep finds it stale
  however many sweeps the bin has been missing. Up to release 1.6.1 a bin
  missing for exactly 256 sweeps in a row, or since reset, was ranked
  against old history or initialization zeros through the 8-bit tag, and
  own echoes were removed (``doc/specification.rst``, Memories and bank
  schedule, Freshness). The tag stays 8 bits, and throughput, latency and
  the bank schedule are unchanged. The partition has 4,474 cells, 60 more.
* The testbench expects those bins stale (``alias``, ``standby``) and
  holds both failing cases of the fix: 262 back-to-back sweeps with the
  near range missing for the first 256, and a long sweep after 255 short
  ones. Both fail on release 1.6.1's RTL. The model keeps the full sweep
  number of each bin's last write.
* Partition inputs take ``sg13g2_buf_2`` behind each pin, since a
  feedthrough wire across the partition loaded the smallest buffer past
  its 0.3 pF at sign-off. Each trunk diode stands beside its sink, and
  the derivative top's spare groups go only to tiles with two cells or
  more within reach (79 groups, 1.93% of the cells, run 32).
* The sum mask ECO finds its control-write decode through a pair of
  inverters that timing repair may put on the way, and runs on the new
  base as before. Both ECOs rebuild their tops on the new bases; no ECO
  script or patch became unneeded.
* The interface states that unassigned payload bits of ``HDR_ORDER``,
  ``CFG_THRESHOLD`` and ``CFG_RANK`` are ignored, that ``out_missing`` is
  zero while ``out_valid`` is low, and how the 86.4 MHz grade clears
  history after a range change (``doc/interface.rst``, History clear).
* The top's insertion delay at the port registers is 1.758 / 1.124 /
  0.749 ns (slow, typical, fast) in the 86.4 MHz top, against 1.832 /
  1.174 / 0.785 ns before, and its Liberty views change with the layout
  (``doc/integration.rst``).

Open after release 1.7
~~~~~~~~~~~~~~~~~~~~~~

* ``irf_carrier*:mutants``: six of each partition's thirty mutants
  change no port of ``irf_top`` for an allowed input, two more than the
  bar allows (``doc/verification.rst``, Surviving mutants). By reasoning,
  a testbench of the partition's own ports would see three of them (5, 6
  and 29); the project has none.
* ``clock-metrics-skew``: the top's slow skew is 0.119 ns at the product's
  ECO top and 0.108 ns at the grade's tops against 0.1 ns, between the
  alignment array's rows and the read ports.
* ``irf_top_2k:mutants``, ``floorplan-utilization-108``, ``spare-reach``
  and ``grt-overflow`` stay open with new figures.

Release 1.6.1
-------------

Release 1.6.1 is release 1.6 (commit 17d2283) with no change to any
design: the RTL, constraints and layout scripts of all eight
configurations are as they were, and each rebuilt in run 30 with run 28's
DEF, netlist and SPEF (SHA-256). Run 30 is the release run: one ``make
signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit c5e5f54, in
101 minutes. It gave SIGNOFF PASS for the seven configurations that passed
in run 28 (``irf_carrier_2k`` now with 30 checks, its goals included) and
failed ``irf_top_2k`` on its mutant bar alone (25 of 30), with both
derivative levels' die-area goals met and every own check passing
(``runs/030-release-1.6.1.rst``).

What changed
~~~~~~~~~~~~

* The derivative's locked limits hold ``die_area_um2`` of both levels to
  the outline fixed at its RTL freeze (7acd595): 1,605.12 x 876.96 um for
  the partition (1.408 mm2) and 8,076.00 x 956.34 um for the die
  (7.723 mm2). Both goals are met.
* The pending row ``irf_top_2k:mutants`` now gives the sign-off's own
  verdict for each survivor and the proofs on the sign-off's terms
  (``formal/zero_start.py``, run 29): three survivors (18, 23, 27) change
  no output from a start of zeros under any inputs and should have been
  replaced by the sign-off, which leaves the bar at 25 of 27 (92.6%); two
  (14, 15) are plain misses that no input allowed by the specification
  shows at the ports (``doc/verification.rst``, Mutants on the sign-off's
  terms).
* Two of the derivative's proof variants (``first_read_during_init_2k``,
  ``reset_sync_bypassed_partition_2k``) assumed the product's 2,056 cycles
  to ready; they now assume the derivative's 1,032 and pass.
  ``make formal-2k`` runs the derivative's proofs and the derivative's own
  checks run it.
* Release 1.6's notes below count six survivors of the derivative top's
  mutants: five are in the draw that the bar counts (14, 15, 18, 23, 27)
  and one (103) in the control draw, whose bar (70%) is met.
* The README is rewritten as a short hand-off page with one table of the
  targets against run 30's figures. Every earlier release's table and
  text moved here, each under its release as "Targets and results".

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

Targets and results of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 adds the short-range derivative of release 1.5 (commit
698c8bf) for harbour and coastal sets: ``irf_top_2k`` and
``irf_carrier_2k``, 2,048 bins of history in 1024 x 64 SRAMs, release
1.5's function with both ECOs in its RTL, at 86.4 MHz
(``doc/specification.rst``, Short-range derivative). ``make views
BLOCK=irf_top DERIVATIVE=2k`` builds it. The sum mask ECO's new leaves take
their reference leaf's cell, which closes the ECO top's skew, and the other
five released configurations are unchanged.

Targets of release 1.6, measured by the project's own scripts on the
layouts of run 26, by the sign-off of run 27 and by the release run, run
28 (commit 4544578, ``runs/028-release-1.6.rst``), which rebuilt the same
layouts:

.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - Target
     - Limit
     - Measured
     - Status
   * - sign-off of all eight configurations, one ``make signoff`` from
       a clean clone (run 28)
     - SIGNOFF PASS with ``--release``; ``signoff lock``
     - SIGNOFF PASS: ``irf_carrier`` (30 checks), ``irf_top`` (31),
       ``irf_top_sum_mask`` (32), ``irf_carrier_108`` (31),
       ``irf_top_108`` (32), ``irf_top_108_clear`` (32),
       ``irf_carrier_2k`` (29); ``irf_top_2k`` SIGNOFF FAIL on
       ``mutants`` alone (30 checks pass, 25 of 30 mutants); lock PASS
     - met but the derivative top's mutants
   * - released configurations
     - DEF, netlist, SPEF as run 24
     - 18 of 18 equal in a clean rebuild (run 26); the sum mask ECO top
       then changes by its own fix, below
     - met but the sum mask top, by intent
   * - flat timing, extracted, func and shift
     - setup, hold, boundary hold at least 0
     - func +2.258 / +0.078 / +0.145 ns, shift +4.313 / +0.078 ns; shift
       simulation 12 of 12 top chains and 2 of 2 partition chains on the
       routed netlists
     - met
   * - latency, throughput
     - 23 cycles plus the slot offset; 100% with 2,048 and 512 bins back
       to back
     - 19 cycles at every carrier; 100%, ``short_back_to_back`` included
     - met
   * - idle standard-cell power
     - 15% of full load
     - 5.099 of 38.160 mW, 13.4%
     - met
   * - static IR drop, partition / top
     - 2.0% / 1.0%
     - 0.072% / 0.086% (run 27)
     - met
   * - partition utilization, with spares
     - 50 to 54%
     - 52.25%
     - met
   * - floorplan
     - channels 40 um; feedthroughs level; no top signal over a
       partition
     - 30.24 um; 102 east pins level with their west partners; closed
       to signals up to TopMetal2
     - met
   * - top clock buffers, levels
     - 1,400 and the estimate (about 1,370); 10
     - 1,343; 6 to 9
     - met
   * - top clock skew, slow / fast
     - 0.1 ns
     - 0.064 / 0.033 ns
     - met
   * - insertion at the port registers, slow / typical / fast
     - 1.80 / 1.15 / 0.77 ns within 50 ps
     - 1.838 / 1.147 / 0.793 ns; the sign-off's clock latency 1.850 ns
     - met
   * - global-route overflow, partition / top
     - aim 0
     - 7 tracks on 7 edges / 1 track on 1 edge; detailed routing clean
     - aim open
   * - spares, partition / top
     - 2% of the level's cells; reach 100 um as the aim
     - 18 groups, 1.89%, 99.7 um / 82 groups, 2.00%, 218 cells of the
       south strip up to 912 um
     - met; top reach open
   * - equivalence, four-state reset
     - proved; pass
     - both routed netlists proved equal to the derivative's RTL; pass
     - met
   * - coverage and mutants, ``irf_carrier_2k`` / ``irf_top_2k``
     - 90%; 85% and 70%
     - lines 100% / 100%, branches 98.4% / 99.4%; mutants 26 of 30 and
       17 of 20 / 25 of 30 and 19 of 20
     - the top's mutants open
   * - partition mutants
     - survivors caught or proved
     - ``irf_carrier`` and ``irf_carrier_2k`` 26 of 30, 17 of 20; all
       seven survivors of each proved by ``formal/run.sh``
     - met
   * - die, partition, SRAM, standard cells
     - against release 1.5
     - die 7.72 against 11.30 mm2; partition 1.408 against 2.336 mm2;
       SRAM 1.056 against 1.967 mm2 a partition; standard cells
       151,722 against 148,046 um2 a partition and 653,565 against
       639,093 um2 at the top
     - reported
   * - power at the workload, sign-off
     - against release 1.5
     - partition 38.15 against 48.12 mW; top with partitions 161.06
       against 200.22 mW
     - reported
   * - sum mask ECO top's skew, slow
     - 0.1 ns
     - 0.0868 ns (was 0.1020); SIGNOFF PASS, 32 checks (run 27)
     - met

The open rows stand in ``signoff/pending``. The derivative's top fails the
mutant bar because six of the sign-off's thirty mutants change nothing at
the ports for a legal input; ``irf_top_2k:mutants`` gives each, and
``doc/verification.rst`` the reasons and proofs. The row's reason starts
with ``tool:``, since the sign-off's own equivalence step leaves them in
its count, and the project's mutant proofs stand in for the sign-off
there.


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

Targets and results of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is release 1.4 with the top's clock distribution designed as a
trunk, in both grades: two buffers at the pin drive TopMetal2 and
TopMetal1 trunks to a few taps and to the partition gates, which now stand
at their partitions' pins, and the tree builder works only below the taps
(``doc/specification.rst``, Top clock distribution). Both tops are rebuilt
from the clock tree on, and both ECOs applied again by their own scripts.
The partitions are untouched: their DEF, netlist and SPEF have run 20's
SHA-256.

Targets of release 1.5, measured by the project's own scripts on the
layouts of run 23, and by the release run, run 24:

.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - Target
     - Limit
     - Measured
     - Status
   * - top clock buffers: ``irf_top``, ``irf_top_sum_mask``,
       ``irf_top_108``, ``irf_top_108_clear``
     - 1,400, and within the plan's estimate (about 1,220 and 1,240)
     - 1,270, 1,273, 1,352, 1,352 (run 23); the ECOs add only their leaves
       (3 and 0)
     - met; estimate exceeded by 50 and 112
   * - cells from the pin to any register of the top
     - 10
     - 6 to 9, 6 to 9, 5 to 10, 5 to 10 (run 23)
     - met
   * - skew between registers that exchange data, slow / fast
     - 0.1 ns
     - 0.091 / 0.056, 0.102 / 0.056, 0.097 / 0.067, 0.097 / 0.067 ns
       (run 24)
     - met but the sum mask ECO top at the slow corner, open
   * - insertion at the port registers, slow / typical / fast, midway
       arrival
     - plan's 1.80 / 1.20 / 0.78 ns within 50 ps; grades within 50 ps; an
       ECO moves it 10 ps at most
     - 1.832 / 1.174 / 0.785 and 1.809 / 1.162 / 0.788 ns; grades 23 / 12 /
       3 ps apart; ECOs +1 ps (run 23). The sign-off's own figure is 1.907
       and 1.897 ns at the slow corner
     - met
   * - top global-route overflow
     - the trunk adds none; aim 0
     - 1 track on 1 gcell edge in each top, away from the trunk, as in
       release 1.4; detailed routing clean (run 23)
     - met; aim open
   * - standard-cell power at full load / idle, ECO product and grade
     - 37.91 / 4.82 and 49.07 / 6.77 mW; idle 15%
     - 37.39 / 4.49 mW (12.0%) and 48.78 / 6.67 mW (13.7%) (run 23)
     - met
   * - top clock network power at full load / idle
     - reported
     - product 2.714 / 2.467 mW before, 2.247 / 2.157 mW after; grade
       3.960 / 3.646 mW before, 3.645 / 3.535 mW after (run 23)
     - reported
   * - partition views
     - unchanged
     - DEF, netlist, SPEF of both partitions as run 20 (6 of 6 SHA-256)
     - met
   * - top LEF
     - release 1.4's, or the differences listed
     - the same but for the antenna figures of the pins (400 and 451
       lines)
     - listed
   * - flat setup / hold fast / across boundaries, 86.4 MHz and 108 MHz
     - releases 1.2 and 1.4: +1.751 / +0.055 / +0.171 and +0.456 / +0.093
       / +0.173 ns
     - +1.751 / +0.055 / +0.200 and +0.456 / +0.086 / +0.215 ns (run 23)
     - met but the grade's flat hold, 7 ps lower
   * - scan shift at 25 MHz, flat setup slow / hold fast
     - releases 1.2 and 1.4: +5.140 / +0.055 and +3.073 / +0.093 ns
     - +5.237 / +0.055 and +3.138 / +0.086 ns; every chain shifts (12 of
       12)
     - met but the grade's hold, 7 ps lower
   * - static IR drop, ECO product and grade
     - releases 1.2 and 1.4: 0.065% and 0.095%; limit 1.0%
     - 0.084% and 0.093% (``irf_top`` 0.076%)
     - the product's 0.019 points higher
   * - history clear ECO on the new base
     - frozen 9 of 9; cells 0 added, removed, moved, resized; 200 nets
     - PASS; 0, 0, 0, 0; 40 nets; GDS XOR 8 mask pairs, all Metal2 to
       Metal5 and Via1 to Via4
     - met
   * - directed runs: ``CFG_CLEAR`` on the ECO netlist, on the base
     - pass; must fail
     - 6 of 6 pass, ``clear_bin0_only`` included; all fail on the base
     - met

The release run, run 24 (commit 5c2e6aa, ``runs/024-release-1.5.rst``),
rebuilt every layout byte for byte as run 23 had them and signed them off:

.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - Target
     - Limit
     - Measured
     - Status
   * - sign-off of all six configurations
     - SIGNOFF PASS with ``--release``; ``signoff lock``
     - SIGNOFF PASS: ``irf_carrier`` (30 checks), ``irf_top`` (31),
       ``irf_top_sum_mask`` (32), ``irf_carrier_108`` (31),
       ``irf_top_108`` (32), ``irf_top_108_clear`` (32), in one ``make
       signoff`` from a clean clone; lock PASS
     - met
   * - sign-off setup slow / hold fast: ``irf_top``, ``irf_top_sum_mask``,
       ``irf_top_108``, ``irf_top_108_clear``
     - 0 ns
     - +4.359 / +0.128, +3.485 / +0.129, +1.566 / +0.124, +1.567 / +0.124
       ns
     - met
   * - sum mask ECO: frozen; cells added, moved; nets rerouted
     - pass; 200, 0; 1,000
     - PASS; 150, 0; 339
     - met

The release run's ``make signoff`` exited 2: every sign-off passed, and
the own check ``clock-metrics`` failed on the sum mask ECO top's skew at
the slow corner, 0.102 ns, which now stands open in ``signoff/pending``.
The buffer estimate's miss and the overflow's aim stay open too, and three
figures of the earlier tables are slightly worse than before: the grade's
flat and shift hold (7 ps) and the product's IR drop. The top's port
timing in its Liberty views moved with the insertion delay
(``doc/integration.rst``, Clock trunk).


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

Targets and results of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is the 108 MHz grade rebuilt with spare cells at both levels
(the base, ``make views BLOCK=irf_top GRADE=108``), and a metal-only ECO on
the base's routed top that adds ``CFG_CLEAR``, packet type 7, a history
clear that the radar sends when its range scale changes (``make views
BLOCK=irf_top GRADE=108 VARIANT=clear``, in ``build/irf_top_108_clear``).
The ECO wires 17 spare cells and routes 40 nets on Metal2 to Metal5; no
cell is added, moved or resized, and the top metals and the LEF are the
base's. The 86.4 MHz product is untouched: its DEF, netlist and SPEF have
the same SHA-256 as run 16's at all three levels.

Targets of release 1.4, from the release run, run 20 (commit e40d4f4,
``runs/020-release-1.4.rst``), with the layouts of runs 18 and 19:

.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - Target
     - Limit
     - Measured
     - Status
   * - sign-off, ``irf_carrier_108``, ``irf_top_108``, ``irf_top_108_clear``
     - SIGNOFF PASS, also with ``--release``; ``signoff lock``
     - SIGNOFF PASS for all three with ``--release`` (31, 32 and 32 checks), and for release 1.2's three, in one ``make signoff`` from a clean clone (run 20); lock PASS
     - met
   * - setup slow / hold fast, sign-off: partition, top, ECO top
     - 0 ns
     - +0.449 / +0.081, +1.585 / +0.126, +1.586 / +0.126 ns
     - met
   * - spare area, partition / top
     - 0.5 to 2% of the level's cells
     - 1.74% / 1.84% routed (1.91% of the placed partition in CI)
     - met
   * - spare reach
     - every cell within 100 um of a full group
     - partition 98.9 um; top's logic regions 98.5 um, but 299 cells of the
       south strip and a channel up to 1,080 um
     - open
   * - partition utilization, routed; channels
     - 50 to 54%; 40 um at most
     - 54.45%; 30.24 um
     - open; met
   * - ECO frozen: ports, pins, pin order, outline, base layers, TopMetal1,
       TopMetal2 and their vias, no cell excepted
     - pass
     - 9 of 9
     - met
   * - ECO cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 200
     - 0, 0, 0, 0; 40
     - met
   * - GDS layers that differ, base to ECO
     - Metal1 to Metal5 and their vias at most
     - Metal2, Metal3, Metal4, Metal5, Via1 to Via4 (``make gds-xor``)
     - met
   * - setup at 9.259 ns slow OCV, flat; hold fast, flat; across boundaries
     - 0 ns
     - +0.456 ns; +0.093 ns; +0.173 ns, base and ECO alike
     - met
   * - scan shift at 25 MHz flat, shift through every chain; four-state reset
     - pass
     - +3.073 / +0.093 ns, 12 of 12 chains; pass
     - met
   * - equivalence: ECO netlist with both patches; with release 1.2's RTL
     - proved; must not prove, naming the clear logic
     - proved; not equivalent, ``out_error`` differs and the difference is
       traced to the ``eco_clear`` spares
     - met
   * - ``CFG_CLEAR`` runs in RTL, on the ECO's netlist, on the base's
     - pass, pass, must fail
     - 11 of 11 RTL runs, 5 of 5 on the ECO, all 5 fail on the base
     - met
   * - latency, throughput, idle power at 108 MHz activity
     - 19 cycles, 100%, at most 15%
     - 19 for every carrier, 100%, 6.77 of 49.07 mW (13.8%)
     - met
   * - static IR drop, top
     - 1.0%
     - 0.095%
     - met
   * - top LEF; bus plan
     - equal to the base's
     - byte-identical; equal
     - met
   * - top clock buffers; levels; skew slow / fast
     - 1,500; 10; 0.1 ns
     - 1,565; 9 to 12; 0.340 / 0.072 ns
     - open; open; open / met
   * - top global-route overflow
     - none
     - 2 tracks on 2 gcell edges, detailed routing clean
     - open

The open rows stand in ``signoff/pending`` with their causes. The spares
take 0.93 points of the partition's utilization and the rebuild's repair
0.50, where release 1.3 left 0.98, and at the top full reach in the south
strip would need 36 more groups, which the 2% limit does not allow. The
top's insertion delay is 2.089, 1.363 and 0.940 ns at the slow, typical and
fast corners, close to release 1.2's (``doc/integration.rst``).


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

Targets and results of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is the 108 MHz grade of release 1.2, for a 216 MHz ADC: the
same RTL (release 1.2's patched copy) and function, built in full from
synthesis at 9.259 ns in ``build/irf_carrier_108`` and ``build/irf_top_108``
(``make views BLOCK=irf_top GRADE=108``), and a drop-in for release 1.2 in
the same die, outline, pins and pin order. The constraints take the grade
from ``IRF_GRADE``. The partition clocks its read-data registers 1.44 ns
after the SRAM clock pins at the slow corner through a delay chain after
each read gate, and the top's tree balances the partitions by their
balance views (``doc/specification.rst``, 108 MHz grade). Release 1.2
stays the 86.4 MHz product and is built and signed off as before; its DEF,
netlist and SPEF are byte-identical to those built from e5932d0.

Targets of the 108 MHz grade, on its own hierarchy, from the release run,
run 16 (commit ddf6b19, ``runs/016-release-1.3.rst``), whose layouts are
those of run 14 (``runs/014-balance-views.rst``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - Target
     - Limit
     - Measured
     - Status
   * - sign-off, ``irf_carrier_108``, ``irf_top_108``
     - SIGNOFF PASS, also with ``--release``
     - SIGNOFF PASS for both, and for release 1.2's three, in one ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone (run 16)
     - met
   * - setup at 108 MHz, slow corner, OCV, flat across both levels
     - 0 ns
     - +0.451 ns (partition +0.444, top +1.677)
     - met
   * - hold, fast corner, flat
     - 0 ns
     - +0.045 ns (partition +0.052, top +0.121)
     - met
   * - hold across partition boundaries, fast corner
     - 0 ns
     - +0.164 ns at least
     - met
   * - scan shift at 25 MHz, setup and hold, flat; shift through every chain
     - 0 ns; pass
     - +3.496 ns, +0.045 ns; all 12 chains pass
     - met
   * - link ports
     - 4.6 ns in, 5.8 ns out
     - held by the sign-off ``sdc`` check, met in ``slack``
     - met
   * - latency, input to output port beyond the offset
     - at most 23 cycles, equal for all carriers
     - 19 cycles for every carrier
     - met
   * - throughput
     - one bin per carrier per cycle
     - 100%
     - met
   * - standard-cell power with no sweep active, 108 MHz activity
     - at most 15% of full load
     - 6.09 of 48.22 mW, 12.6% (release 1.2: 4.82 of 37.91 mW)
     - met
   * - static IR drop
     - partition 2.0%, top 1.0%
     - partition 0.083%, top 0.061%
     - met
   * - partition utilization, routed; channels
     - 50 to 54%; at most 40 um
     - 53.02%; 30.24 um
     - met
   * - TopMetal2 spacing (TM2.bR); four-state reset
     - pass
     - both pass (``make check-floorplan``, ``make xprop``)
     - met
   * - clock-tree slew
     - every corner and mode
     - the constraints set no clock slew limit, so the sign-off's
       ``electrical`` (every corner) and ``clocks`` (75.96 ps at the top's
       register clock pins, typical) hold it; no script of the project's
       own
     - met
   * - top clock buffers; hold-repair cells at the top
     - 1,500; 1,000
     - 1,900; 376
     - open; met
   * - cells from the clock port to a register of the top; skew slow / fast
     - 10; 0.1 ns
     - 11 to 13; 0.382 / 0.243 ns
     - open
   * - equivalence of the grade's final netlists with release 1.2's RTL
     - proof
     - both levels equivalent (``make equiv-final GRADE=108``)
     - met

The open rows stand in ``signoff/pending``. On the grade's netlist the
tree builder rooted the top's tree away from the clock pin and reached the
array through a node in its middle, so the tree has 480 more buffers and
three more levels than run 12's, which the same settings built on release
1.2's flow. Three trials did not bring it back (runs 14, 15 and 17). The top's insertion delay is 2.402, 1.505 and
0.997 ns at the slow, typical and fast corners, against 2.073, 1.373 and
0.969 ns in release 1.2, and ``doc/integration.rst`` gives what the chip
must allow for.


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

Targets and results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is release 1.1 with one functional ECO: ``CFG_CONTROL`` bits 4
to 1 become ``sum_exclude``, which leaves chosen carriers out of the sum on
``out_data[63:48]`` (``doc/interface.rst``). The locked RTL, testbench and
constraints of release 1.1 are unchanged. The change is a set of patches in
``eco/sum_mask/`` that ``make patched`` applies to a copy of them, and
``eco/sum_mask/eco.tcl``, which makes it on the routed top of release 1.1
as ``make`` rebuilds it. The partition is untouched.

The first table gives each target of the requirements on the hierarchy of
release 1.2, from the release run, run 11 (commit f150427,
``runs/011-release-1.2.rst``), which rebuilt both levels of release 1.1 and the
ECO from a clean checkout with an empty build folder.

.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - Target
     - Limit
     - Measured
     - Status
   * - sign-off, ``irf_carrier``, ``irf_top``, ``irf_top_sum_mask``
     - SIGNOFF PASS, also with ``--release``
     - SIGNOFF PASS for all three in one ``make signoff``, and with
       ``--release`` (``runs/011-release-1.2.rst`` says on which build)
     - met
   * - setup at 86.4 MHz, slow corner, OCV, flat across both levels
     - 0 ns
     - +1.751 ns (partition +1.744, top +3.981)
     - met
   * - hold, fast corner, flat
     - 0 ns
     - +0.055 ns (partition +0.077, top +0.135)
     - met
   * - hold across partition boundaries, fast corner
     - 0 ns
     - +0.171 ns at least
     - met
   * - scan shift at 25 MHz, setup and hold, flat
     - 0 ns
     - +5.140 ns, +0.055 ns
     - met
   * - input and output delays
     - 4.6 ns in, 5.8 ns out
     - held by the sign-off ``sdc`` check
     - met
   * - partition utilization, routed
     - 52% (50 to 54%)
     - 52.07%
     - met
   * - partition outline and die
     - 1,605.12 x 1,455.30 um, 7,361.28 x 1,534.68 um
     - both, held by the sign-off's goals
     - met
   * - channels between partitions
     - at most 40 um
     - 30.24 um
     - met
   * - static IR drop, per rail
     - 3% (partition 2.0%, top 1.0%)
     - partition 0.071%, top 0.065%
     - met
   * - latency, input to output port beyond the offset
     - at most 23 cycles, equal for all carriers
     - 19 cycles for every carrier
     - met
   * - throughput
     - one bin per carrier per cycle
     - 100%
     - met
   * - standard-cell power with no sweep active
     - at most 15% of full load
     - 12.7%
     - met
   * - mutants caught, partition and top of release 1.2
     - 85% of 30 and 70% of 20
     - 26 and 17, 26 and 19, and 7 survivors proved
     - met
   * - coverage of lines and branches
     - 90%
     - 100% and 98.4% (partition), 100% and 99.3% (top)
     - met

Release 1.2's own targets:

.. list-table::
   :header-rows: 1
   :widths: 40 24 22 14

   * - Target of release 1.2
     - Limit
     - Measured
     - Status
   * - ECO netlist proved equal to the patched RTL
     - proof
     - equivalent (``make equiv-final VARIANT=sum_mask``)
     - met
   * - the same check fails on release 1.1's RTL
     - no proof
     - undecided, mask registers unmatched
     - met
   * - cells moved
     - 0
     - 0
     - met
   * - cells added
     - at most 200
     - 145
     - met
   * - cells removed
     - at most 50
     - 0
     - met
   * - nets rerouted
     - at most 1,000
     - 340
     - met
   * - pins, pin order, outline, placement, clock tree of release 1.1
     - unchanged but the listed new cells
     - held by the sign-off's ``frozen``
     - met
   * - LEF of the top
     - unchanged
     - the same file
     - met

The figures of release 1.1's own targets (run 8, ``runs/008-clock-tree.rst``)
on release 1.2, against run 9:

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 14 16

   * - Target of release 1.1
     - Release 1.1
     - Release 1.2
     - Limit
     - Status
   * - top clock buffers
     - 1,416
     - 1,419
     - 1,500
     - met
   * - cells from the clock port to a register of the top
     - 10 to 11
     - 10 to 11
     - 10
     - open
   * - skew between the top's registers that exchange data, slow / fast
     - 0.122 / 0.104 ns
     - 0.128 / 0.099 ns
     - 0.1 ns
     - open (slow)
   * - cells added by hold repair at the top, every stage
     - 319
     - 319
     - 1,000
     - met
   * - top hold, fast corner
     - +0.134 ns
     - +0.135 ns
     - +0.05 ns
     - met
   * - top standard-cell area
     - 648,327 um2
     - 650,910 um2, all of the 2,583 um2 added in the ECO's 145 new cells
     - 1% over 1.1 plus the new cells
     - met
   * - standard-cell power at full load, typical, both levels
     - 37.74 mW
     - 37.91 mW, of which the new cells 0.11 mW
     - 1% over 1.1 plus the new cells
     - met
   * - the same with no sweep active
     - 4.72 mW, 12.5%
     - 4.82 mW, of which the new cells 0.09 mW, 12.7%
     - 1% over 1.1 plus the new cells, and 15% of full load
     - met
   * - top global-route overflow
     - 1 track on 1 edge
     - 10 edges of one track in the ECO's incremental route
     - none
     - open

The open rows stand in ``signoff/pending`` with what limits each. The ECO
puts its sixteen registers on three new leaf buffers rather than on
existing leaves, which made those leaves up to 72 ps later, and the one that
shares its parent with the configuration registers' leaf still moves the
slow-corner skew from 0.122 to 0.128 ns (run 10,
``runs/010-sum-mask-eco.rst``). Not run: metal density, since the block is
delivered without metal fill and the chip fills it. The testbench's known
weaknesses, the surviving mutants that are argued rather than proved, and
what each check leaves out are listed in ``doc/verification.rst`` and the
run records.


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

Building release 1.1
~~~~~~~~~~~~~~~~~~~~

Release 1.1 is built without the ECO by ``make views BLOCK=irf_top`` (and
``make views BLOCK=irf_carrier`` for the partition), which never reads
``eco/``, and ``signoff run signoff/irf_top.toml`` signs it off as before.
Its figures are in ``runs/009-release-1.1.rst`` and
``doc/release_notes.rst``.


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
