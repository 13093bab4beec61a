Run 18: the 108 MHz grade rebuilt with spare cells at both levels
=================================================================

Release 1.4's base: both levels of the 108 MHz grade built in full from
synthesis with the spare groups of the specification's Spare cells section
(commits 7f335f5 and 12ecf7d, layouts unchanged since). The RTL, outline,
pins, clock schedule and constraints are release 1.3's. The spares are
placed by ``flow/lib/spares.tcl`` right after global placement, before scan
stitching, so that their flops join the chains.

.. image:: img/018-carrier-spares.png
   :width: 100%

The partition's 17 groups along the middle of its logic band (highlighted).

Placement trials
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Layout of the plan
     - Groups
     - Result
   * - partition
     - two rows of tiles, groups of two rows
     - 18
     - placed only: 2,809 um2 of spares, 2.03% of the placed cells
   * - partition
     - one row of tiles along the band's middle, groups of one row, whose
       middle then lies on a row's middle rather than a row boundary
     - 17
     - kept: reach 98.9 um, 2,653 um2
   * - partition
     - as above, and loads whose ties stand within 5 um share one
     - 17
     - not kept: with the SRAMs' ties left alone (sharing their BIST clock
       and enables left 64 read-data registers untimed) only 3 ties were
       shared, and the routed partition came out at 54.87%
   * - top
     - the south strip under the partitions as a sparse region, two groups
       a partition
     - none
     - stopped: the strip is a soft blockage, with no room for a group
   * - top
     - blockages cut the regions; a tile gets a group when any logic lies
       within 100 um of its middle
     - 81
     - 1.96% of the top's cells: channel tiles took groups for the south
       strip's repeaters
   * - top
     - only logic of the tile's own region counts
     - 77
     - kept: 1.84%

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 14)
     - Run 18
   * - partition cells, routed (um2)
     - 150,746
     - 154,806, of which spares 2,653
   * - partition utilization (window 50 to 54%)
     - 53.02%
     - 54.45%, open
   * - partition setup, slow / hold, fast (flow's extraction, ns)
     - +0.442 / +0.043
     - +0.448 / +0.083
   * - partition scan chains
     - 678 and 678
     - 687 and 686
   * - top spare groups, area
     - none
     - 77, 12,015 um2, 1.84%
   * - top setup, slow / hold, fast (flow's extraction, ns)
     - +1.556 / +0.122
     - +1.779 / +0.137
   * - top scan chains
     - 1,808 three times and 1,805
     - 1,827 three times and 1,825
   * - top clock buffers, levels, skew slow / fast
     - 1,900, 11 to 13, 0.382 / 0.243 ns
     - 1,565, 9 to 12, 0.340 / 0.072 ns
   * - top global-route overflow
     - 3 tracks on 3 edges
     - 2 tracks on 2 edges; detailed routing clean
   * - flat setup, slow / hold, fast (ns)
     - +0.451 / +0.045
     - +0.456 / +0.093
   * - idle power over full load
     - 12.6%
     - 13.8%

From ``make own-checks-108``:

.. code-block:: text

   OPEN utilization 54.45% (cells 154806 um2 over 284313 um2), outside 50.0 to 54.0%, listed: ...
   pass spare area 2653 um2, 1.74% of 152154 um2 of standard cells
   pass reach 98.9 um at most, 0 of 8609 cells beyond 100 um
   pass spare area 12015 um2, 1.84% of 654173 um2 of standard cells
   info region 0.0 0.0 750.2 1534.7: farthest 98.5 um (_10887_), 0 cells beyond 100 um
   info region 7261.4 0.0 7361.3 1534.7: farthest 89.6 um (hold22020), 0 cells beyond 100 um
   info region : farthest 1079.7 um (input17156), 298 cells beyond 100 um
   info region 5626.1 79.4 5656.3 1534.7: farthest 408.3 um (rebuffer19706), 1 cells beyond 100 um
   OPEN reach 1079.7 um at most, 299 of 27732 cells beyond 100 um, listed: ...
   clock buffers: 1565, limit 1500, OPEN, listed: ...
   clock levels: 9 to 12, limit 10, OPEN, listed: ...
   clock skew slow: 0.3401 ns, limit 0.1 ns, OPEN, listed: ...
   clock skew fast: 0.0715 ns, limit 0.1 ns, PASS
   flat func slow: setup worst slack 0.456 ns
   flat func fast: hold worst slack 0.093 ns
   idle power: idle over sustained 13.8%, limit 15%

Both final netlists are proved equal to release 1.2's RTL with the unused
spare flops in them, whose data pins are tied low. The deepest registers of
the top's tree (12 levels) are spare flops.

Cause and what stays open
-------------------------

The spares take 0.93 points of the partition's utilization, and the
rebuild's repair another 0.50 (more hold buffers on a placement that the
FIRM groups move), against 0.98 points left by release 1.3. No layout of the
17 groups that keeps every band cell within 100 um fits under 54%, so the
row ``floorplan-utilization-108`` stays in signoff/pending. At the top the
south strip's cells are out of reach, which the 2% limit cannot pay for
(row ``spare-reach``).

The top's clock tree came out smaller than in release 1.3 without any
change to its settings: the spares moved the placement, and the tree
builder rooted the tree differently. This repeats run 14's finding that
the tree follows small changes of the placement. The buffer and level
targets stay open, and the fast corner's skew is now met.

Not run in this run: the sign-off (run 20) and the strict antenna deck.
