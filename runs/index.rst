Runs
====

Each row is one layout run that decided something. Slack is in ns at the
slow corner (setup) and the fast corner (hold), with the clocks as the stage
had them. Area is the placed standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - db77dd3
     - ``irf_carrier``
     - detailed placement
     - +1.326
     - 0
     - -0.68 (ideal clocks, unrepaired)
     - not routed
     - not routed
     - 138,974
     - ``001-carrier-placement.rst``
   * - 2
     - 4809f63
     - ``irf_carrier``
     - sign-off (full)
     - +1.743
     - 0
     - +0.083
     - 2 (global route)
     - 0
     - 148,207
     - ``002-carrier-signoff.rst``
   * - 3
     - 7d1d230
     - ``irf_carrier``
     - sign-off (SIGNOFF PASS)
     - +1.743
     - 0
     - +0.083
     - 2 (global route)
     - 0
     - 148,207
     - ``003-carrier-signoff-pass.rst``
   * - 4
     - 2a635b3
     - ``irf_top``
     - sign-off (full)
     - +4.006
     - 0
     - +0.035
     - 19 edges over the adjusted capacity
     - 0
     - 668,882
     - ``004-top-back-end.rst``
   * - 5
     - 1e02a47
     - ``irf_carrier``
     - sign-off (SIGNOFF PASS)
     - +1.744
     - 0
     - +0.077
     - 4 edges over the adjusted capacity
     - 0
     - 148,046
     - ``005-outline-and-signoff.rst``
   * - 5
     - 1e02a47
     - ``irf_top``
     - sign-off (SIGNOFF PASS)
     - +4.250
     - 0
     - +0.016
     - 54 edges over the adjusted capacity, with free tracks
     - 0
     - 667,075
     - ``005-outline-and-signoff.rst``
   * - 6
     - 8f5df8a
     - ``irf_carrier``
     - sign-off (failed crossings in shift)
     - +1.744
     - 0
     - +0.077
     - 4 edges over the adjusted capacity
     - 0
     - 148,046
     - ``006-closure.rst``
   * - 6
     - 8f5df8a
     - ``irf_top``
     - sign-off (failed crossings in shift, levels)
     - +4.194
     - 0
     - +0.089
     - 11 edges, 8 short of tracks
     - 0
     - 724,826
     - ``006-closure.rst``
   * - 7
     - 8a62530
     - ``irf_carrier``
     - release (SIGNOFF PASS, ``--release`` PASS)
     - +1.744
     - 0
     - +0.077
     - 4 edges over the adjusted capacity
     - 0
     - 148,046
     - ``007-release.rst``
   * - 7
     - 8a62530
     - ``irf_top``
     - release (SIGNOFF PASS, ``--release`` PASS)
     - +4.194
     - 0
     - +0.089
     - 11 edges, 8 short of tracks
     - 0
     - 724,826
     - ``007-release.rst``
   * - 8
     - 1f231d8
     - ``irf_top``
     - sign-off (SIGNOFF PASS, figures recorded)
     - +4.335
     - 0
     - +0.134
     - 1 track on 1 edge
     - 0
     - 648,327
     - ``008-clock-tree.rst``
   * - 9
     - c9a8cf2
     - ``irf_carrier``
     - release (SIGNOFF PASS, ``--release`` PASS)
     - +1.744
     - 0
     - +0.077
     - 4 edges over the adjusted capacity
     - 0
     - 148,046
     - ``009-release-1.1.rst``
   * - 9
     - c9a8cf2
     - ``irf_top``
     - release (SIGNOFF PASS, ``--release`` PASS)
     - +4.335
     - 0
     - +0.134
     - 1 track on 1 edge
     - 0
     - 648,327
     - ``009-release-1.1.rst``
   * - 10
     - 4fcb299
     - ``irf_top_sum_mask``
     - ECO on run 9's routed top, SIGNOFF PASS
     - +3.981
     - 0
     - +0.135
     - 10 edges of one track, incremental
     - 0
     - 650,910
     - ``010-sum-mask-eco.rst``
   * - 11
     - f150427
     - ``irf_carrier``, ``irf_top``, ``irf_top_sum_mask``
     - release 1.2 (SIGNOFF PASS for all three)
     - +1.744, +4.335, +3.981
     - 0
     - +0.077, +0.134, +0.135
     - as runs 8 and 10
     - 0
     - 148,046, 648,327, 650,910
     - ``011-release-1.2.rst``
   * - 12
     - 8c10f4d
     - ``irf_carrier_108``, ``irf_top_108``
     - 108 MHz grade on release 1.2's flow, routed, no sign-off
     - -0.516, +1.623
     - -48.740 (100 worst ends), 0
     - +0.041, +0.106
     - 7 edges, 2 edges
     - not run
     - not read
     - ``012-grade-108-first-build.rst``
   * - 13
     - 61452be
     - ``irf_carrier_108``, ``irf_top_108``
     - read schedule in the partition, routed; top's tree only
     - +0.442 (partition)
     - 0
     - +0.043 (partition)
     - 7 edges (partition)
     - not run
     - not read
     - ``013-read-schedule.rst``
   * - 14
     - 61452be
     - ``irf_carrier_108``, ``irf_top_108``
     - balance views; partition SIGNOFF PASS (with its record), top signed off in part
     - +0.444, +1.677
     - 0
     - +0.052, +0.121
     - 7 edges, 3 edges
     - 0 (partition), not run (top)
     - 150,746, 661,790
     - ``014-balance-views.rst``
   * - 15
     - 61452be
     - ``irf_top_108``
     - partition gates on a root buffer of their own, routed, not kept
     - +1.843
     - 0
     - +0.100
     - 1 edge
     - not run
     - not read
     - ``015-partition-root.rst``
   * - 16
     - ddf6b19
     - all five configurations
     - release 1.3 with release 1.2 (SIGNOFF PASS for all five, with ``--release``)
     - +1.744, +4.335, +3.981, +0.444, +1.677
     - 0
     - +0.077, +0.134, +0.135, +0.052, +0.121
     - as runs 8, 10 and 14
     - 0
     - 148,046, 648,327, 650,909, 150,746, 661,788
     - ``016-release-1.3.rst``
   * - 17
     - f19f075
     - ``irf_top_108``
     - the whole tree behind a root buffer at the pin; stopped at the tree stage's placement check, not kept
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not read
     - ``017-root-at-pin.rst``
   * - 18
     - 12ecf7d
     - ``irf_carrier_108``, ``irf_top_108``
     - the grade rebuilt with 17 and 77 spare groups; partition at 54.45%, top reach open in the south strip
     - +0.448, +1.779 (flow)
     - 0
     - +0.083, +0.137 (flow)
     - 0, 2 tracks on 2 edges
     - 0
     - 154,806, 666,188
     - ``018-spare-base.rst``
   * - 19
     - cb92c9f
     - ``irf_top_108_clear``
     - CFG_CLEAR as a metal-only ECO: 17 spares, 40 nets, no cell changed, top metals unchanged
     - +1.780 (flow)
     - 0
     - +0.137 (flow)
     - not run (incremental)
     - 0
     - 666,188
     - ``019-history-clear-eco.rst``
   * - 20
     - e40d4f4
     - all six configurations
     - release 1.4 with releases 1.2 and 1.3 (SIGNOFF PASS for all six, with ``--release``)
     - +1.744, +4.335, +3.981, +0.449, +1.585, +1.586
     - 0
     - +0.077, +0.134, +0.135, +0.081, +0.126, +0.126
     - as runs 8, 10, 18 and 19
     - 0
     - 148,046, 648,327, 650,909, 154,806, 666,188, 666,188
     - ``020-release-1.4.rst``
   * - 21
     - 0844948 and uncommitted trunk scripts
     - ``irf_top``, ``irf_top_108``
     - first trunk builds: the schedule measured on global routes read the trunk 0.5 ns late; target set to 1.80 ns; trunk rule with a width on every layer and TopMetal2 bands
     - +4.2, +1.8 (flow)
     - 0
     - +0.11 (flow)
     - 1 track on 1 edge
     - 0
     - not recorded
     - ``021-trunk-first-builds.rst``
   * - 22
     - 0844948 and uncommitted trunk scripts
     - ``irf_top``, ``irf_top_108``
     - schedule trials: leaf merge and sizing, trunk diodes, offsets dropped for global-route measures; both tops pass the clock metrics
     - +4.258, +1.824 (flow)
     - 0
     - +0.111, +0.105 (flow)
     - 1 track on 1 edge each
     - 0
     - not recorded
     - ``022-trunk-schedule.rst``
   * - 23
     - a118163, 7a6adce
     - ``irf_top``, ``irf_top_sum_mask``, ``irf_top_108``, ``irf_top_108_clear``
     - the trunk bases and both ECOs on them; clock metrics pass on all four; insertion 1.832 / 1.174 / 0.785 and 1.809 / 1.162 / 0.788 ns
     - +4.258, +3.769, +1.824, +1.824 (flow)
     - 0
     - +0.111, +0.114, +0.105, +0.105 (flow)
     - 1 track on 1 edge each
     - 0
     - 636,438, 639,093, 653,797, 653,797
     - ``023-trunk-base.rst``
   * - 24
     - 5c2e6aa
     - all six configurations
     - release 1.5 with releases 1.2 to 1.4 (SIGNOFF PASS for all six with ``--release``; own clock metrics open on the sum mask top's slow skew, 0.102 ns)
     - +1.744, +4.359, +3.485, +0.449, +1.566, +1.567
     - 0
     - +0.077, +0.128, +0.129, +0.081, +0.124, +0.124
     - as run 23
     - 0
     - 148,045, 636,438, 639,093, 154,806, 653,797, 653,797
     - ``024-release-1.5.rst``
   * - 25
     - 698c8bf (working tree)
     - ``irf_carrier_2k``, ``irf_top_2k``
     - first builds of the short-range derivative: band at 49 and 48 rows, two-column array; routed clean, bench fails on the ready delay
     - +1.023, +3.421 (flow)
     - 0
     - +0.073, +0.103 (flow)
     - 2 tracks on 2 edges at the top
     - 0
     - 141,048 (49 rows), 643,990
     - ``025-short-range-first-builds.rst``
   * - 26
     - 7acd595
     - ``irf_carrier_2k``, ``irf_top_2k``; the six released configurations rebuilt
     - the derivative's bases (52.25%, 18 spare groups; 1,343 clock buffers, skew 0.064 / 0.033 ns, insertion 1.838 / 1.147 / 0.793 ns); released layouts byte-identical to run 24 (18 of 18)
     - +1.014, +4.068 (flow)
     - 0
     - +0.090, +0.101 (flow)
     - 7 tracks on 7 edges (partition), 1 track on 1 edge (top)
     - 0
     - 140,528, 645,361
     - ``026-short-range-base.rst``
   * - 27
     - 64e29bc, e9e938d
     - ``irf_carrier_2k``, ``irf_top_2k``, ``irf_top_sum_mask``
     - sign-off: SIGNOFF PASS for the derivative's partition and the sum mask ECO top (own skew 0.087 ns); the derivative's top open on mutants (25 of 30)
     - +2.236, +3.872, +3.519
     - 0
     - +0.073, +0.121, +0.130
     - as run 26
     - 0
     - as run 26
     - ``027-short-range-signoff.rst``
   * - 28
     - 4544578
     - all eight configurations
     - release 1.6 with releases 1.2 to 1.5 (SIGNOFF PASS with ``--release`` for seven; ``irf_top_2k`` fails the mutant bar alone, 25 of 30)
     - +1.744, +4.359, +3.519, +0.449, +1.566, +1.567, +2.236, +3.872
     - 0
     - +0.077, +0.128, +0.130, +0.081, +0.124, +0.124, +0.073, +0.121
     - as runs 24 and 26
     - 0
     - 148,046, 636,439, 638,986, 154,806, 653,797, 653,797, 151,722, 653,565 (routed)
     - ``028-release-1.6.rst``
   * - 29
     - c5e5f54
     - ``irf_top_2k`` (RTL)
     - mutant proofs on the sign-off's terms: 18, 23 and 27 hold from a start of zeros with every input free, 14 and 15 do not; the derivative's proof variants with its own 1,032 cycles to ready (18 proofs pass)
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
     - ``029-mutants-signoff-terms.rst``
   * - 30
     - c5e5f54
     - all eight configurations
     - release 1.6.1 (SIGNOFF PASS with ``--release`` for seven; ``irf_top_2k`` fails the mutant bar alone, 25 of 30; the derivative's die-area goals met); layouts equal to run 28's (24 of 24 files)
     - +1.744, +4.359, +3.519, +0.449, +1.566, +1.567, +2.313, +3.872 (func)
     - 0
     - +0.077, +0.128, +0.130, +0.081, +0.124, +0.124, +0.073, +0.121
     - as runs 24 and 26
     - 0
     - 148,046, 636,439, 638,986, 154,806, 653,797, 653,797, 151,722, 653,565 (routed)
     - ``030-release-1.6.1.rst``
   * - 31
     - 81ed692
     - all eight configurations
     - the freshness fix at both levels, every layout rebuilt from synthesis; sign-off in the working tree: every check passes but ``mutants`` at the three partitions (24 of 30, bar 26) and ``levels`` at the tops; own clock skew 0.112 ns at the ECO top (``clock-metrics-skew``)
     - +1.793, +4.084, +3.233, +0.442, +2.030, +2.034, +3.574, +3.339 (func)
     - 0
     - +0.101, +0.125, +0.126, +0.090, +0.129, +0.129, +0.072, +0.137
     - 1, 6 and 2 tracks at the partitions; 1, 2 and 1 at the base tops
     - 0
     - 149,227, 632,972, 635,461, 154,592, 659,567, 659,567, 153,545, 652,718 (routed)
     - ``031-freshness-fix.rst``
   * - 32
     - 25e877d
     - all eight configurations
     - release 1.7, ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone: layouts equal to the working tree's at 81ef6c0 (24 of 24 files); no configuration signed off, the partitions failing ``mutants`` alone (24 of 30), the tops ``levels``, four tops also ``record`` (renewed after), the derivative top also ``mutants``
     - +1.793, +3.479, +3.422, +0.442, +1.619, +1.619, +3.574, +2.739 (func)
     - 0
     - +0.101, +0.122, +0.122, +0.090, +0.128, +0.128, +0.072, +0.134
     - as run 31
     - 0
     - 149,227, 634,086, 636,593, 154,592, 654,792, 654,792, 153,545, 651,936 (routed)
     - ``032-release-1.7.rst``
