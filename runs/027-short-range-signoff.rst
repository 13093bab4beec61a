Run 27: sign-off of the derivative, and the sum mask ECO's leaf cell
===================================================================

Sign-off of run 26's derivative layouts at 64e29bc, and of the sum mask
ECO top rebuilt at e9e938d with its new leaf cell. Each ran ``signoff run``
without ``--release``; the derivative's partition ran first, since the
top's level checks read its report.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup slow / hold fast (ns)
     - Static IR drop
     - Mutants, all / control
   * - ``irf_carrier_2k``
     - SIGNOFF PASS, 29 checks
     - +2.236 / +0.073
     - 0.072%
     - 26 of 30 / 17 of 20
   * - ``irf_top_2k``
     - 29 passed; ``mutants`` open (``irf_top_2k:mutants``)
     - +3.872 / +0.121
     - 0.086%
     - 25 of 30 / 19 of 20
   * - ``irf_top_sum_mask``
     - SIGNOFF PASS, 32 checks
     - +3.519 / +0.130
     - 0.086%
     - as release 1.5

The first attempts at both derivative levels stopped on ``record``, since
``runs/signoff.csv`` had no rows for them; the rows were then written from
these reports and both levels signed off again. The top's sign-off clock
latency is 1.850 ns at the slow corner (the midway mean at the port
registers is 1.838 ns), its coverage 100% of lines and 99.4% of branches,
throughput 100% and latency 19 cycles. The partition's power at the
workload is 38.15 mW and the top's, with four partitions, 161.06 mW.

Sum mask ECO
------------

The ECO's new east leaf hung a ``sg13g2_buf_16`` (15.9 fF of input) on a
``sg13g2_buf_4`` parent of the east tree. That raised the parent's net from
42.5 to 60.0 fF and made the sibling leaf of ``u_combiner.valid_captured[3]``
34 ps later at the slow corner. Each new leaf now takes its reference
leaf's cell (``sg13g2_buf_4`` at all three places), found by query.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 27
   * - own clock skew, slow / fast
     - 0.1020 / 0.0556 ns
     - 0.0868 / 0.0553 ns
   * - cells added / moved, nets rerouted
     - 150 / 0, 339
     - 149 / 0, 340
   * - sign-off setup slow / hold fast
     - +3.485 / +0.129 ns
     - +3.519 / +0.130 ns

The worst pair is now in the alignment array
(``g_row[78]...samples[35]`` to ``g_lane[2].u_read_port.read_sample[11]``),
as in the base top. The other five released configurations keep run 24's
DEF, netlist and SPEF.

Partition gates
---------------

The sign-off times the enable of each partition's clock gate
(``sg13g2_slgcp_1``, pin ``GATE``) against the gate's clock, for setup and
hold at every corner. The worst slack of each kind, from the sign-off's
timing tables of run 24 (``irf_top``, ``irf_top_108``,
``irf_top_108_clear``) and of this run, in ns:

.. code-block:: none

   irf_top            slow  setup u_gate_control.g_gate[3]     7.319
   irf_top            slow  setup u_gate_control.g_gate[0]     7.922
   irf_top            slow  setup u_gate_control.g_gate[2]     8.352
   irf_top            slow  setup u_gate_control.g_gate[1]     8.472
   irf_top            slow  hold  u_gate_control.g_gate[1]     2.277
   irf_top            slow  hold  u_gate_control.g_gate[2]     2.363
   irf_top            slow  hold  u_gate_control.g_gate[0]     2.716
   irf_top            slow  hold  u_gate_control.g_gate[3]     3.185
   irf_top            fast  setup u_gate_control.g_gate[3]     9.706
   irf_top            fast  setup u_gate_control.g_gate[0]     9.921
   irf_top            fast  setup u_gate_control.g_gate[2]    10.068
   irf_top            fast  setup u_gate_control.g_gate[1]    10.121
   irf_top            fast  hold  u_gate_control.g_gate[1]     0.891
   irf_top            fast  hold  u_gate_control.g_gate[2]     0.933
   irf_top            fast  hold  u_gate_control.g_gate[0]     1.054
   irf_top            fast  hold  u_gate_control.g_gate[3]     1.223
   irf_top_sum_mask   slow  setup u_gate_control.g_gate[3]     7.317
   irf_top_sum_mask   slow  setup u_gate_control.g_gate[0]     7.922
   irf_top_sum_mask   slow  setup u_gate_control.g_gate[2]     8.350
   irf_top_sum_mask   slow  setup u_gate_control.g_gate[1]     8.472
   irf_top_sum_mask   slow  hold  u_gate_control.g_gate[1]     2.277
   irf_top_sum_mask   slow  hold  u_gate_control.g_gate[2]     2.365
   irf_top_sum_mask   slow  hold  u_gate_control.g_gate[0]     2.716
   irf_top_sum_mask   slow  hold  u_gate_control.g_gate[3]     3.187
   irf_top_sum_mask   fast  setup u_gate_control.g_gate[3]     9.705
   irf_top_sum_mask   fast  setup u_gate_control.g_gate[0]     9.921
   irf_top_sum_mask   fast  setup u_gate_control.g_gate[2]    10.068
   irf_top_sum_mask   fast  setup u_gate_control.g_gate[1]    10.121
   irf_top_sum_mask   fast  hold  u_gate_control.g_gate[1]     0.891
   irf_top_sum_mask   fast  hold  u_gate_control.g_gate[2]     0.934
   irf_top_sum_mask   fast  hold  u_gate_control.g_gate[0]     1.054
   irf_top_sum_mask   fast  hold  u_gate_control.g_gate[3]     1.224
   irf_top_108        slow  setup u_gate_control.g_gate[0]     4.123
   irf_top_108        slow  setup u_gate_control.g_gate[3]     4.543
   irf_top_108        slow  setup u_gate_control.g_gate[2]     5.453
   irf_top_108        slow  setup u_gate_control.g_gate[1]     6.175
   irf_top_108        slow  hold  u_gate_control.g_gate[1]     2.249
   irf_top_108        slow  hold  u_gate_control.g_gate[2]     2.827
   irf_top_108        slow  hold  u_gate_control.g_gate[3]     3.554
   irf_top_108        slow  hold  u_gate_control.g_gate[0]     4.162
   irf_top_108        fast  setup u_gate_control.g_gate[0]     7.154
   irf_top_108        fast  setup u_gate_control.g_gate[3]     7.258
   irf_top_108        fast  setup u_gate_control.g_gate[2]     7.583
   irf_top_108        fast  setup u_gate_control.g_gate[1]     7.825
   irf_top_108        fast  hold  u_gate_control.g_gate[1]     0.871
   irf_top_108        fast  hold  u_gate_control.g_gate[2]     1.063
   irf_top_108        fast  hold  u_gate_control.g_gate[3]     1.326
   irf_top_108        fast  hold  u_gate_control.g_gate[0]     1.486
   irf_top_108_clear  slow  setup u_gate_control.g_gate[0]     4.123
   irf_top_108_clear  slow  setup u_gate_control.g_gate[3]     4.543
   irf_top_108_clear  slow  setup u_gate_control.g_gate[2]     5.453
   irf_top_108_clear  slow  setup u_gate_control.g_gate[1]     6.175
   irf_top_108_clear  slow  hold  u_gate_control.g_gate[1]     2.249
   irf_top_108_clear  slow  hold  u_gate_control.g_gate[2]     2.827
   irf_top_108_clear  slow  hold  u_gate_control.g_gate[3]     3.554
   irf_top_108_clear  slow  hold  u_gate_control.g_gate[0]     4.162
   irf_top_108_clear  fast  setup u_gate_control.g_gate[0]     7.154
   irf_top_108_clear  fast  setup u_gate_control.g_gate[3]     7.258
   irf_top_108_clear  fast  setup u_gate_control.g_gate[2]     7.583
   irf_top_108_clear  fast  setup u_gate_control.g_gate[1]     7.825
   irf_top_108_clear  fast  hold  u_gate_control.g_gate[1]     0.871
   irf_top_108_clear  fast  hold  u_gate_control.g_gate[2]     1.063
   irf_top_108_clear  fast  hold  u_gate_control.g_gate[3]     1.326
   irf_top_108_clear  fast  hold  u_gate_control.g_gate[0]     1.486
   irf_top_2k         slow  setup u_gate_control.g_gate[3]     6.880
   irf_top_2k         slow  setup u_gate_control.g_gate[2]     8.321
   irf_top_2k         slow  setup u_gate_control.g_gate[0]     8.527
   irf_top_2k         slow  setup u_gate_control.g_gate[1]     8.615
   irf_top_2k         slow  hold  u_gate_control.g_gate[1]     2.139
   irf_top_2k         slow  hold  u_gate_control.g_gate[0]     2.220
   irf_top_2k         slow  hold  u_gate_control.g_gate[2]     2.448
   irf_top_2k         slow  hold  u_gate_control.g_gate[3]     3.730
   irf_top_2k         fast  setup u_gate_control.g_gate[3]     9.602
   irf_top_2k         fast  setup u_gate_control.g_gate[2]    10.072
   irf_top_2k         fast  setup u_gate_control.g_gate[0]    10.082
   irf_top_2k         fast  setup u_gate_control.g_gate[1]    10.152
   irf_top_2k         fast  hold  u_gate_control.g_gate[1]     0.848
   irf_top_2k         fast  hold  u_gate_control.g_gate[0]     0.910
   irf_top_2k         fast  hold  u_gate_control.g_gate[2]     0.925
   irf_top_2k         fast  hold  u_gate_control.g_gate[3]     1.345

Every gate has at least 4.1 ns of setup slack at the slow corner and
0.85 ns of hold slack at the fast corner. The path from a reset's
assertion, through the enable register's asynchronous set, is not a timed
path; the flow's clock report gives it (4.09 ns to the farthest gate of the
derivative at the slow corner, inside the 5.79 ns low phase).
