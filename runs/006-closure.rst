Run 6: closure under the changed limits
=======================================

Both levels rebuilt in a clean clone of commit 8f5df8a with an empty build
folder and signed off in full with ``make signoff``, under the copied
limits (partition ``cells`` = 9,000, both outlines as die-area goals). The
partition's layout is the same as run 5's. The top's differs by a hold
repair on the routed wires.

.. image:: img/006-top-routed.png

Scan enable in the shift mode
-----------------------------

The shift mode used to hold ``scan_en`` at 1 by case analysis, so the
``scan_en`` tree from the south pin to every scan flop was never timed.
Shift now holds only ``test_mode``. Timed endpoints rose from 6,347 to
8,015 in the partition and from 31,015 to 38,232 in the top, and every
slack stayed positive (shift setup at the slow corner +5.411 ns at the
top).

With ``scan_en`` free, the crossing check also searched the capture
cycles of the test mode, and failed both levels:

.. code-block:: none

   FAIL  crossings    4 of 5 items passed, 62 s
           fail unlisted/shift: 185 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset.stage2 (clk_video).
   FAIL  crossings    5 of 6 items passed, 189 s
           fail unlisted/shift: 468 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_sweep_control.read_first (clk_video).
   SIGNOFF FAIL irf_carrier (not signed off): 28 passed; failed: crossings; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL irf_top (not signed off): 28 passed; failed: crossings, levels; not applicable: frozen, rebuilt, faults, record

In ``test_mode`` the reset synchronizers are bypassed, so ``rst_n``
clears every register straight from the pin. That is the design, and the
tester holds ``rst_n`` high through shift and capture. Both configurations
now list it as a shift-mode crossing of scheme ``other`` with that reason
(commit 7e42741), and the crossings check passes at both levels on this
run's netlists. ``levels`` failed only because the partition's run had.

Top hold
--------

Run 5 left +0.016 ns of hold at the fast corner. Its worst endpoints were
scan paths (Q to SCD) from one alignment row to the next, plus one input
port path:

.. code-block:: none

   0.0158  u_align_buffer.g_row[82].u_row.samples[28] -> g_row[81].u_row.samples[28]/SCD
   0.0166  u_align_buffer.g_row[82].u_row.samples[34] -> g_row[81].u_row.samples[34]/SCD
   0.0170  in_data[26] -> u_align_buffer.group_data[124]/D

Each row has its own clock gate and branch, and the capturing row's branch
arrived 0.23 ns after the launching one's, through a heavily loaded stage
(0.21 ns for a ``sg13g2_buf_8`` at the fast corner). The class is
scan and boundary paths limited by repair: the flow repaired hold only up
to 0.05 ns, on estimated wires before detailed routing, and the routed
wires then took up to 80 ps from these paths. Sign-off read them another
35 to 75 ps below the flow's own extraction.

The tree and global-route repairs now aim at 0.1 ns, and the routed stage
repairs hold again on extracted wires, to 0.15 ns (commit c0a12f8). Each
step was judged with the sign-off's timing checks alone:

.. list-table::
   :header-rows: 1

   * - Hold margins
     - Delay cells added after routing
     - Top hold, fast (ns)
   * - 0.05 at the tree (run 5)
     - none
     - +0.016
   * - 0.1 at the tree
     - none
     - +0.027
   * - 0.1 at the tree, 0.1 after routing
     - 1,974
     - +0.047
   * - 0.1 at the tree, 0.15 after routing (run 6)
     - 5,933
     - +0.089

The worst hold endpoint is now a functional path from a write-data group
register into a row on another branch
(``u_align_buffer.group_data[171]`` to ``g_row[48].u_row.samples[24]/D``,
+0.089 ns). Flat boundary hold rose from +0.126 to +0.187 ns, and the
top's placed cells from 31,635 to 35,594.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 6
   * - partition setup, slow (ns)
     - +1.744
     - +1.744
   * - partition hold, fast (ns)
     - +0.077
     - +0.077
   * - top setup, slow (ns)
     - +4.250
     - +4.194 (output), +4.524 (register)
   * - top hold, fast (ns)
     - +0.016
     - +0.089
   * - flat setup, slow (ns)
     - +1.751
     - +1.751
   * - flat hold, fast (ns)
     - +0.055
     - +0.055
   * - least boundary hold, fast (ns)
     - +0.126
     - +0.187
   * - top cell area (um2)
     - 667,075
     - 724,826
   * - top power, typical (mW)
     - 200.5
     - 200.6
   * - idle over sustained power
     - 12.9%
     - 13.0%
   * - top global-route overflow
     - 54 edges, free tracks
     - 11 edges, 8 short of tracks
   * - detailed-route markers
     - 0, 0
     - 0, 0

Every other check passed at both levels, among them DRC with the PDK's
extra rules (2,270 s at the top), LVS, IR drop (partition 0.071%, top
0.116%), the goals on both die areas and the size bound. The project's own
checks passed on the final databases: floorplan at both levels, scan
shift through every chain of both levels, the four-state reset check, flat
timing, idle power, the bus plan and the view checks (both LEFs, six
Liberty views within 4 ps).

The strict antenna check failed in the clone without a verdict: the deck
opens a relative report path from the layout's folder, so it wrote
nowhere, and the check found no report. The script now passes absolute
paths (commit 19eed3c). Run again on this run's GDS, the check found no
violation in 12 minutes.

.. code-block:: none

   PASS  drc          3 of 3 items passed, 2270 s
   PASS  goals        4 of 4 items passed, 0 s
   idle power: idle over sustained 13.0%, limit 15%
   liberty: PASS irf_top slow, 164 ports, 327 figures compared, worst +0.001 ns on in_data[28] setup (0.050 allowed)
   antenna: FAIL, report build/hier/antenna/antenna.lyrdb unreadable: [Errno 2] No such file or directory
   antenna: PASS, 0 violations of 31 strict rules          (again, with absolute paths)

Not run in this clone: the mutant proofs (``make formal``), which came
after its commit and pass on the same RTL in 1.5 minutes. The bench of
this run had ten runs. The two directed runs that came after it pass in
the sign-off's function checks at both levels on the same RTL.
