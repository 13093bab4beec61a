Run 10: the sum mask as an ECO on the routed top
=================================================

The ECO of release 1.2 on the routed top of release 1.1, as ``make
BLOCK=irf_top VARIANT=sum_mask views`` builds it from
``build/irf_top/6_final.odb``, and one sign-off of the result. The
partition, the locked RTL, testbench and constraints, and release 1.1's
database are unchanged. The figures come from the ECO's own log, the flow's
extraction of the finished database and the sign-off of
``signoff/irf_top_sum_mask.toml``.

.. image:: img/010-eco-die.png

The change
----------

``eco/sum_mask/eco.tcl`` makes the patched RTL's change on the routed
database and finds every object it starts from by query: the enable's
configuration registers and their decode of the control write, the bin 0
record of the combiner, the gate of each value bit in front of the adder,
and the repeaters that carry the crossbar's bin 0 flag across the die.

- Sixteen scan flops hold the mask's pending, header, sweep and combiner
  copies, each behind a 2-input multiplexer that holds or loads it. Their
  names are those that synthesis gives the patched RTL.
- Each value bit's gate now takes its carrier's present term less the
  exclusion (9 NOR2B gates, one for each net of the term), so it feeds the
  adder alone. The value output register gets a gate of its own with the
  term as it was (30 AND2 into D, and 18 NAND2 into the inverter that drove
  D alone).
- Each sweep copy reaches the combiner through eight ``sg13g2_buf_4``, one
  beside each repeater of the bin 0 flag, along the south strip.
- A new load goes on the copy of its signal nearest to where its cell
  landed that can take one more load within the fanout limit of 8. A copy
  over 100 um away feeds a new ``sg13g2_buf_2`` beside the load (21).
- The sixteen registers hang on three new leaf buffers (``sg13g2_buf_16``),
  each on the spare load of the parent of a reference register's leaf: the
  enable's pending register, the enable's sweep copy and stage 11 of the
  bin 0 record.
- The new registers follow the enable's pending register in scan chain 0,
  12 there, and stage 11 of the bin 0 record, 4 there. Chain 0 grows from
  1,804 to 1,820 flops.

Every start cell is locked while the new cells are legalized, fill is
removed first and put back at the end, and the wires of the 291 nets whose
pins changed are taken up and routed again by the incremental global route
and the detailed router. The incremental global route left 10 gcell edges
one track over their adjusted capacity, all with free tracks, and the
detailed route ended clean. The antenna check found nothing to repair.

.. code-block:: none

   eco: 27087 start cells locked
   eco: control write (low) on _08523_
   eco: 8 repeaters carry the bin 0 flag across
   eco: leaf clknet_eco_control beside clknet_leaf_81_clk_video, from clknet_8_10__f_clk_video
   eco: leaf clknet_eco_sweep beside clknet_leaf_70_clk_video, from clknet_8_9__f_clk_video
   eco: leaf clknet_eco_combiner beside clknet_leaf_118_clk_video, from clknet_9_2__f_clk_video
   eco: 9 present terms gated
   eco: 21 fanout buffers
   eco: 145 cells added
   eco: 291 nets routed again
   router markers left: 0
   antenna violations: 0
   scan chain 0: 1820 flops

.. list-table::
   :header-rows: 1

   * - Cells added
     - Count
   * - ``sg13g2_sdfrbpq_1`` mask registers
     - 16
   * - ``sg13g2_mux2_1`` hold or load
     - 16
   * - ``sg13g2_nor2b_1`` present term less the exclusion
     - 9
   * - ``sg13g2_and2_1``, ``sg13g2_nand2_1`` output register gates
     - 30, 18
   * - ``sg13g2_buf_4`` mask repeaters
     - 32
   * - ``sg13g2_buf_2`` fanout buffers
     - 21
   * - ``sg13g2_buf_16`` leaf buffers
     - 3
   * - total
     - 145

The east end and the west top's configuration registers have little free
space, so legalization put 62 of the new cells more than 20 um from their
reference cells, the farthest (an output register gate) 418 um up the east
strip. The new cells are drawn in green.

.. image:: img/010-eco-west.png

.. image:: img/010-eco-east.png

The sign-off's ``frozen`` check compares the result with release 1.1's
routed top:

.. code-block:: none

   PASS  frozen       7 of 7 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass clock_tree: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: clock_tree: frozen.except allows 19 changes
   figures: cells_added=145 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=340

The sign-off counts 340 rerouted nets against the script's 291, since the
router also moved wires of neighbouring nets.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Trial
     - Result
   * - new registers, resets and scan enables on the nets of their
       reference registers
     - Leaves of 12 and 16 loads, and reset and ``scan_en`` nets of up to
       20, over the fanout limit of 8.
   * - loads joined before legalization, to the nearest copy
     - One sweep copy took a fanout buffer at the combiner straight from
       its output, since the repeaters were joined later: a 6.6 mm wire,
       7.8 ns of slew and -0.016 ns of setup.
   * - each register on the nearest existing leaf with a load to spare
     - The sign-off's ``clocks`` check failed on 8 clock pins, 181.6 ps of
       slew at the typical corner against 150 ps, from leaves up to 300 um
       away once legalization had moved the registers.
   * - existing leaves: the nearest to each register after legalization;
       the nearest to the reference register, with the register moved to
       the leaf buffer; the one whose arrival is nearest the reference
       register's
     - Skew at the slow corner 0.138, 0.248 and 0.149 ns, against release
       1.1's 0.122 ns. Each added load made its leaf 11 to 72 ps later
       (leaf 82 took two and moved 72 ps), which moved registers of release
       1.1 away from those they exchange data with.
   * - a new leaf per group, ``sg13g2_buf_4``
     - 0.202 ns at the slow corner: too weak for eight registers spread
       over 200 um.
   * - a new leaf per group, ``sg13g2_buf_8`` (the leaf buffer's copy)
     - 0.128 ns slow, 0.101 ns fast.
   * - a new leaf per group, ``sg13g2_buf_16`` (kept)
     - 0.128 ns slow, 0.099 ns fast.
   * - a buffer and a net of one name (``eco_fanout_0``)
     - The sign-off's netlist reader stopped in ``frozen``. Nets are named
       apart from cells.

The slow-corner skew stays above release 1.1's: the new control leaf loads
the parent of leaf 77, whose ``header_threshold`` registers then sit 0.128
ns after the decoder's ``header_accepted``. The row in ``signoff/pending``
gives the new figures.

Timing and figures
------------------

No hold or slew repair was needed after the route: the finished database
shows no slew, capacitance or fanout violation, and its worst hold slack is
+0.144 ns at the fast corner. The release asked for the new registers on an
existing leaf beside the combiner's registers. That was tried and gave up
for the three new leaf buffers above, which the ``frozen`` check's list of
exceptions names.

Flow extraction of the finished database (the routed top's own report):

.. list-table::
   :header-rows: 1

   * - Worst slack (ns)
     - Release 1.1
     - Release 1.2
   * - setup, slow
     - +4.163
     - +4.100
   * - hold, slow
     - +0.409
     - +0.413
   * - setup, fast
     - +4.929
     - +4.910
   * - hold, fast
     - +0.140
     - +0.144

The project's checks on the hierarchy of release 1.2:

.. code-block:: none

   flat func slow: setup worst slack 1.751 ns, tns 0.000 ns
   flat func fast: hold worst slack 0.055 ns, tns 0.000 ns
   flat shift slow: setup worst slack 5.140 ns, tns 0.000 ns
   flat shift fast: hold worst slack 0.055 ns, tns 0.000 ns
   scan chain 0: 1820 flops, 256 bits shifted through, PASS
   scan irf_top: PASS in 1 s
   xprop rtl: PASS in 0 s
   xprop gates: PASS in 1 s
   idle power: sustained window 71585 to 593052 ns, standard cells 37.910 mW, SRAMs 154.480 mW left out
   idle power: sustained, 145 named cells 0.1089 mW
   idle power: idle window 24074 to 371294 ns, standard cells 4.823 mW, SRAMs 0.025 mW left out
   idle power: idle, 145 named cells 0.0882 mW
   idle power: idle over sustained 12.7%, limit 15%
   bus plan: PASS
   liberty: PASS irf_top slow, 164 ports, 327 figures compared, worst +0.001 ns on in_data[5] setup (0.050 allowed)
   clock buffers: 1419, limit 1500, PASS
   clock levels: 10 to 11, limit 10, OPEN, listed: ...
   hold cells: 319, limit 1000, PASS
   clock skew slow: 0.1283 ns, limit 0.1 ns, OPEN, listed: ...
   clock skew fast: 0.0985 ns, limit 0.1 ns, PASS
   header_exclude_reset     irf_top      PASS     25s  ok
   gate run +test=exclude: PASS in 3 s
   gate run +test=exclude_timing: PASS in 2 s
   gate-runs-bad: release 1.1's top fails the exclusion run: MISMATCH exclude: cycle 2734: sweep 1 bin 0: ...

Against release 1.1 (run 9), the top's standard-cell area rises by 2,583
um2 (0.4%), all of it in the new cells, since no cell was resized. The
standard-cell power of both levels rises by 0.17 mW at full load and 0.10
mW with no sweep active, of which the new cells take 0.11 and 0.09 mW (the
clock leaves and the mask registers run on the ungated clock). The rest,
0.06 and 0.01 mW, is the extra load on the cells that drive them.

Equivalence: the routed netlist of release 1.2 is proved equal to the
patched RTL. Against release 1.1's RTL the check ends without a proof (exit
2) with the 16 mask registers unmatched, as ``make equiv-unpatched
VARIANT=sum_mask`` requires.

Not run in this run: metal density, and the hand-off SDC files in a second
tool. ``make antenna-strict`` on the ECO's GDS and the whole ``make signoff``
ran in the release run of release 1.2.
