Run 31: the freshness fix at both levels of every configuration
===============================================================

A bin that was missing for exactly 256 sweeps in a row, or since reset,
was ranked as fresh: a missing bin was neither read nor written, so its
8-bit tag kept the number of its last write (0 after initialization), and
after 256 skipped sweeps that number equalled the previous sweep's again.
The limit did not catch it, because bins above the missing one had been
written. With bins 0 to 39 missing in the first 256 of 262 back-to-back
512-bin sweeps from reset, the product removed 800 own echoes in sweeps
257 to 261.

``irf_history`` now marks a missing bin in the bank slot that its skipped
read leaves free: every beat with ``valid`` low from bin 0 until the index
would wrap writes zero history and the previous sweep's number as the tag,
so the next sweep finds the tag one sweep too old. The bank treats a mark
as a slot like a read, so the holding entry and the bank schedule are
unchanged, and the holding-entry assertion covers marks. The partition
adds one register (``sweep_open``) and about 60 cells (4,474 from 4,414).
The three partitions share the module, so every configuration was laid out
again from synthesis.

Testbench
---------

``alias`` now expects bins missing for 256 sweeps to come back stale, and
holds both of the failing cases: the 262 sweeps of own echoes above, and a
4,096-bin sweep with bins 16 to 4,089 missing after 255 sweeps of 16 bins.
``standby`` expects bins missing since reset to be stale. ``missing`` adds
the marks of bins 0 and 1 meeting the held write-backs of bins 510 and 511.
On the RTL before the fix (``git show 5691ad0^:rtl/irf_history.sv`` and
``irf_history_bank.sv``) both runs fail, the first lines being the ones
below. The 4,278 mismatches of ``alias`` are 4 of the 256-sweep gap, 200
cycles of the near-range case (bins 0 to 39 of all four carriers, leaving
as 0, from ``cycle 139897: sweep 515 bin 0``) and 4,074 of the long sweep
after short ones. The other ten runs pass on that RTL.

.. code-block:: none

   MISMATCH alias: cycle 6206: sweep 257 bin 4: expected first 0 missing 0000 data 3e80fa0fa0fa0fa0, seen valid 1 first 0 missing 0000 data 0190064064064064
   BENCH FAIL alias: 4278 mismatches
   MISMATCH standby: cycle 6683: sweep 256 bin 1: expected ... data 3530f3abcabeae42, seen ... data 0000000000000000
   BENCH FAIL standby: 60 mismatches

With the fix all twelve runs pass in the four-state simulator for
``irf_top``, ``irf_top_108`` (9.259 ns), ``irf_top_108_clear`` and
``irf_top_2k``, and the sign-off's bench passes on each (lines 100%,
branches 99.3 to 99.4%). A scratch RTL whose mark did not hold a colliding
write-back passed eleven runs and failed the new case in ``missing``.

Faults found on the way
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Where
     - Seen
     - Fix
   * - sum mask ECO
     - ``eco: no control write decode at u_config_registers.pending_enable``:
       timing repair put a pair of inverters on ``packet_word[14]`` ahead
       of the NAND3 that the ECO looks for
     - the search passes buffers and inverter pairs, as the ECO's source
       walk already did
   * - derivative partition
     - sign-off ``electrical``: ``input3257/X 321.9 fF (at most 300)`` and
       ``input3281/X 312.9 fF``, ``sg13g2_buf_1`` behind ``res_in_value[16]``
       and ``[5]``, whose feedthrough registers were placed 1.3 mm away at
       the east edge; global routes gave 0.15 pF against 0.29 pF extracted
     - every partition input takes ``sg13g2_buf_2`` (0.6 pF) behind its pin
       (``place_input_buffer``); a repair on the extracted routes was tried
       first and undid its own rounds, since the flow's extraction did not
       break the limit
   * - top trunk
     - sign-off ``antenna``: ``clknet_trunk_east19481 on TopMetal1 at
       clkbuf_pad19496/A (ratio 322.42, at most 200.00)``; the pad's diode
       had been legalized 10 um away, one row down
     - after the tree's last legalization each trunk diode moves to a free
       site that abuts its sink; all seven stand beside their sinks
   * - derivative top spares
     - ``FAIL spare area 12951 um2, 2.03%``, 83 groups
     - a tile takes a group only with two cells or more within reach; four
       tiles held one cell each, and 79 groups take 1.95%
   * - partition mutants
     - 24 of 30 in all three partitions (bar 26)
     - none: six survivors change no port of the top (below)

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in the working tree, on the
layouts before the last trunk diode change (77 min):

.. code-block:: none

   SIGNOFF OPEN irf_carrier (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN irf_carrier_108 (not signed off): 29 passed; open: mutants
   SIGNOFF OPEN irf_carrier_2k (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN irf_top_sum_mask (not signed off): 30 passed; open: levels
   SIGNOFF OPEN irf_top (not signed off): 29 passed; open: levels
   SIGNOFF OPEN irf_top_108 (not signed off): 30 passed; open: levels
   SIGNOFF OPEN irf_top_108_clear (not signed off): 30 passed; open: levels
   SIGNOFF OPEN irf_top_2k (not signed off): 28 passed; open: mutants, levels

Every check but ``mutants`` passes at the partitions, DRC and LVS
included, and every check but ``levels`` at the tops, which asks each
partition to have passed. The run wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup slow / hold fast (ns)
     - IR drop
     - Workload power (mW)
     - Mutants, all / control
   * - ``irf_carrier``
     - +1.793 / +0.101
     - 0.054%
     - 48.38
     - 24 of 30 / 16 of 20
   * - ``irf_top``
     - +4.084 / +0.125
     - 0.066%
     - 201.00
     - 27 of 30 / 18 of 20
   * - ``irf_top_sum_mask``
     - +3.233 / +0.126
     - 0.067%
     - 201.13
     - 26 of 30 / 18 of 20
   * - ``irf_carrier_108``
     - +0.442 / +0.090
     - 0.068%
     - 60.47
     - 24 of 30 / 16 of 20
   * - ``irf_top_108``
     - +2.030 / +0.129
     - 0.108%
     - 252.57
     - 26 of 30 / 18 of 20
   * - ``irf_top_108_clear``
     - +2.034 / +0.129
     - 0.108%
     - 252.57
     - 26 of 30 / 18 of 20
   * - ``irf_carrier_2k``
     - +3.574 / +0.072
     - 0.068%
     - 38.19
     - 24 of 30 / 16 of 20
   * - ``irf_top_2k``
     - +3.339 / +0.137
     - 0.084%
     - 161.20
     - 25 of 30 / 18 of 20

Mutants
-------

The fix changed the partitions' draw. Six of its thirty survive, two more
than the bar allows: 5, 6, 10 and 16 were survivors before (16 was drawn
as 18), and 29 (a bin 0 counted during initialization) and 17 (bit 5 of
the sweep counter's increment stuck at 0) are new. None changes a port of
``irf_top`` for an allowed input. ``formal/run.sh`` proves five of them
(18 proofs pass, the control fails as it must). 17 makes the counter wrap
at 32. Since a mark makes every missing bin's tag differ from the next
sweep's number, a counter that gives three consecutive sweeps three
different numbers marks the same bins fresh, so 17, 96 (control) and the
tops' 109 are equivalent by that argument, which no proof covers. The
tops keep their survivors of release 1.6, ``header_exclude``'s now drawn
as 28, and add 109 to their control draws. ``formal/zero_start.py`` gave
run 29's results again on the new RTL. ``irf_carrier*:mutants`` stands
open in ``signoff/pending``.

Own checks
----------

All passed but the top's slow clock skew: 0.1121 ns at the sum mask ECO top
and 0.1098 ns at the grade's tops, against 0.1 ns, between the alignment
array's rows and the read ports. The trunk schedule's trim gave the array
tap ``sg13g2_buf_16`` where release 1.5's layout had ``sg13g2_buf_2``, on
placement estimates of 1.767 ns against the aim of 1.80. Extraction puts
the rows 0.05 ns earlier than that estimate, where with the smaller tap it
put them 0.055 ns later. The row ``clock-metrics-skew`` is open again.
The derivative's skew, flat timing (setup +1.803 ns slow, hold +0.076 ns
fast at the ECO top), idle power and the spare checks passed, the last with
the reach rows open as before.

Not run: a clean-clone rebuild (the release run, run 32, does it). The
last trunk diode change (81ef6c0) came after this sign-off; ``antenna``
was run again on ``irf_top`` and passed.
