Verification
============

The testbench ``tb/irf_tb.sv`` drives ``irf_top`` at its ports and compares
every output in every cycle with the reference model ``model/irf_model.sv``,
which turns the beat stream into the expected bins and ``out_error``
pulses. Bin r of a sweep is expected on ``out_*`` in cycle T0 + r + 19.
Both were written from the specification, apart from the RTL. The
partitions are tested where they stand, as ``dut.u_carrier0`` to
``dut.u_carrier3``.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``workload``
     - 12 back-to-back 4,096-bin sweeps with a new slot order and new offsets
       each sweep. Measures throughput (100%) and latency (19 cycles for
       every carrier) at the ports. At least 100 replaced samples per
       carrier.
   * - ``idle``
     - 30,000 cycles of noise-level samples with ``in_valid`` high and no
       headers. Gives the idle activity for power.
   * - ``standby``
     - 256 sweeps after reset with bins 1 to 6 missing, then a 4,096-bin
       sweep whose previous sweep number equals the initialization tag. Bins
       1 to 6 are stale in it and every bin is fresh in the sweep after. Then
       a 256-sweep range change, a 70,000-cycle idle that keeps history, and
       a standby of 2^20 + 5,000 cycles after which every bin is stale. After
       a second reset, 256 sweeps of 16 bins and one of 512, whose bins 16 to
       511 are stale, and a 4,096-bin sweep that is fresh in bins 0 to 511
       only.
   * - ``early``
     - Sweeps cut at odd and even lengths with no idle beat, triggers 16
       beats apart (accepted) and 15 apart (rejected), idle gaps of 1 to
       129 beats between sweeps.
   * - ``align``
     - The first sweep after reset at offset 127, gaps around the buffer
       depth, offsets 0 and 127 in many mixes, the filter disabled.
   * - ``missing``
     - Missing bin 0 on one and on all carriers, holes and bursts, bins
       above the last missing range kept fresh, a bin missing for 128
       sweeps in a row. Bins 0 and 1 missing after a gap of one beat, whose
       marks meet the held write-backs of bins 510 and 511 of the sweep
       before. Bins 510 and 511 must then be fresh and replaced.
   * - ``config``
     - Writes in mid-sweep, on the trigger beat and just after it,
       thresholds 0 and 4,095, ranks 0, 12 and 15 rejected, every kind of
       malformed header and stray packet.
   * - ``random +seed=1``, ``random +seed=2``
     - About 60,000 beats each of random lengths, early ends, gaps, missing
       beats, writes and malformed headers. At least 2,000 replaced samples
       per carrier.
   * - ``resets``
     - 3-cycle resets at power-on, in mid-traffic, on each header word and on
       the trigger beat, during initialization, a packet on the first beat
       after release and a header on the first beat with ``out_ready``
       high. ``out_ready`` must rise exactly 2,058 cycles after release.
   * - ``alias``
     - Two bins, one in each bank, missing for exactly 256 sweeps in a row
       and two others for 255, with rank 1, threshold 0, an old history of
       100 and a new sample of 4,000. All four come back stale and 4,000
       passes. The next sweep brings 4,000 again, which passes because the
       history restarted at 4,000. After a 3-cycle reset, at the reset
       settings, 262 back-to-back 512-bin sweeps of own echoes (300 to
       2,500, moving by at most 2 a sweep) with bins 0 to 39 missing in the
       first 256. Bins 0 to 39 are stale in sweep 257. After another reset,
       255 sweeps of 16 bins, a 4,096-bin sweep with bins 16 to 4,089
       missing, and a second 4,096-bin sweep in which those bins are stale.
       No echo is replaced, and every present bin leaves with the echo it
       came in with.
   * - ``collision +offset=0``
     - A header whose trigger lands exactly in the cycle of the standby
       clear, 2^20 cycles after the last accepted trigger. The clear still
       goes out, so every bin of that sweep is stale and nothing is
       replaced, and the sweep after it is fresh. ``+offset=K`` moves the
       trigger K cycles from the clear (-2 to +2 were run once).

All twelve runs take about 30 s in the simulator that the sign-off uses,
of which the standby, collision and alias runs take about 11 s, 10 s and
2 s. Twelve is the most runs that the sign-off's design check allows, so
the other collision offsets are not in the list.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
   * - ``make xprop``
     - four-state simulation from an unknown state: no control output of the
       top or the partitions is unknown after a 3-cycle reset, with the
       partitions as RTL and as the placed netlist
   * - ``make scan-sim``
     - every scan chain of the stitched netlist traced and a pattern shifted
       through it at 25 MHz
   * - ``make check-floorplan``
     - utilization as the specification defines it, keep-outs, pin sides
       and layers, macro orientation, chains and routing layers of the
       partition, and channels, pins, partition order and TopMetal2 spacing
       of the top
   * - ``make flat-timing``
     - both levels linked flat with their extracted parasitics, both modes,
       slow and fast corners, and the skew between facing boundary registers
   * - ``make idle-power``
     - standard-cell power of the idle window over the sustained window on
       the final netlists
   * - ``make bus-plan``
     - each crossing bus's width, layers, pins and register count, written
       to ``bus_plan.rst``
   * - ``make view-checks``
     - each level's abstract LEF against its DEF, and each Liberty view's
       port-to-register figures against the block's own timing at the same
       corner (within 50 ps or 5% of the port's delay)
   * - ``make antenna-strict``
     - the PDK's antenna deck, with a driver counted only from the metal
       that joins it, on the merged top GDS
   * - ``make clock-metrics``
     - the top's own clock network on the routed database: clock buffers
       (at most 1,500), cells between the clock port and each register (at
       most 10), cells added by hold repair at every stage (at most 1,000),
       and the skew between every pair of the top's registers where one
       feeds the other's D or SCD input (at most 0.1 ns), at the slow and
       the fast corner, one corner a session
   * - ``make check-cases``
     - each check above that has a damaged input under ``tests/cases``, run
       on it; passes only when the check fails for the damage's reason

The clock metrics read the routed top with the flow's own extraction and
take each register's clock arrival as the mean of its early and late
arrivals. The sign-off's own arrivals are late ones, with its derates and
its own parasitics, and put the same pair of rows and read ports 0.153 ns
apart at the slow corner where the check reads 0.122 ns (run 8). The check's
skew is therefore a figure of the tree, not a sign-off margin. A figure
that ``signoff/pending`` lists ends OPEN instead of FAIL.

The constraints set no slew limit on clock paths, so no clock-slew script
of the project's own is needed. The sign-off command's clock check holds
the slew at every register clock pin (65.7 ps at the top and 53.9 ps in the
partition at the typical corner in run 5, against 150 ps).

Each of these was seen to fail on a damaged input: a removed reset, a cut or
crossed chain, a scan enable tied low, a wrong outline, a mirrored macro, a
pin on the wrong layer, close TopMetal2 lines, a slowed clock branch, a
sweep inside the idle window and a bypassed feedthrough register. The view
checks fail on a LEF pin moved by 0.84 um or lifted by one metal, a removed
Metal2 obstruction, and a Liberty setup arc or output arc scaled by 1.5
(``tests/cases/views/``). The strict antenna check fails on a gate on a
long Metal1 strip that meets its driver only through Metal2
(``tests/cases/antenna/bad_antenna.py``), which the PDK's own deck passes.
The clock metrics check fails on a copy of the routed top whose shallowest
register gets a chain of buffers one level past the deepest
(``tests/cases/clock/deep_register.tcl``), and names that register.
``make check-cases`` repeats the LEF, setup-arc, antenna and clock cases
on every ``make signoff``. The output-arc case is not among them.

Surviving mutants
-----------------

No run of the testbench, the directed runs included, catches any of the
survivors listed below, since none changes a port of ``irf_top`` for a
legal input. A check of the partitions' own ports caught three of them in
release 1.1, but the sign-off refuses a bench that reaches inside the
design, so it is not kept. Numbers are those of the draws of run 31.

The freshness fix of release 1.7 changed the partition's draw (run 31).
Each partition now keeps six survivors of the thirty, two more than the
bar allows, and none of them changes a port of ``irf_top`` for an input
that the specification allows, so no run of the testbench can catch them.
The partitions therefore miss the bar, which the pending row
``irf_carrier*:mutants`` lists. Five of the six have a proof below. The
sixth, 17, and the control draw's 96 are mutants of the sweep counter, and
so is 109 of the top's control draw. Since the fix, a bin below the limit
was either written or marked by the previous sweep, so its tag is either
that sweep's number or a number one or two sweeps older. A counter that
wraps after fewer than 256 sweeps, or skips values, still gives three
consecutive sweeps three different numbers, so the same bins are fresh.
This is argued, not proved: the tags written into the SRAMs differ, which
the project's memory model cannot relate.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - ``irf_carrier``, ``irf_carrier_108``, ``irf_carrier_2k``
     - 24 of 30 (1 proved equivalent by the sign-off), bar 26
     - 16 of 20
     - 5, 6, 10, 16, 17, 29, 94, 96, 99, 107
   * - ``irf_top``
     - 27 of 30
     - 18 of 20
     - 14, 18, 23, 103, 109
   * - ``irf_top_sum_mask``, ``irf_top_108``
     - 26 of 30
     - 18 of 20
     - 14, 18, 23, 28, 103, 109
   * - ``irf_top_108_clear``
     - 26 of 30
     - 18 of 20
     - 15, 18, 23, 28, 103, 109
   * - ``irf_top_2k``
     - 25 of 30, bar 26
     - 18 of 20
     - 14, 15, 18, 23, 28, 103, 109

The three partitions draw the same mutants under the same numbers. In
release 1.6 they kept four survivors of the thirty (5, 6, 10 and 18, now
drawn as 16), and neither 17 nor 29 survived.

``make formal`` (``formal/run.sh``, about 6 minutes with two proofs at a time, also in CI)
proves the survivors in the table below with a miter of the original and the mutated RTL. Each
proof shares the SRAMs between both copies as free-reading models and
asserts that both copies make the same memory writes and reads, so the
model is sound. The partition proofs of 16, 6 and 14, whose memories are
initialized in another order or written at another time, keep instead the
word at one free address of every memory, and check that a read there finds
the same word in both copies. Up to release 1.5 every read of the model returned 0, because
its constant read value was folded into the read register. The model's
read value is now free, and every proof of release 1.5 passes with it.
Every proof assumes functional use (``test_mode`` and ``scan_en`` low) and
a reset of at least 3 cycles at power-up, and the proofs state their other
assumptions with a reason in ``formal/proofs/``. The assumptions on the
partition's inputs follow from the top's RTL and are not proved at the top.
A mutant that does change a port (``forward_first[0]`` stuck at 1) must
fail, and does. ``formal/README.rst`` describes the miter.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
     - Why no port sees it
   * - sweep threshold loaded on the wrong condition (94)
     - proved, ``sweep_threshold_load``
     - The top changes the configuration chain only when bin 0 leaves the
       crossbar, so the registered copy holds the same value.
   * - sweep enable loaded on the wrong condition (107)
     - proved, ``sweep_enable_load``
     - As above, with sweeps at least 6 cycles apart.
   * - ``index_read`` never reset (10)
     - proved, ``index_read_unreset``
     - Every bin 0 carries ``first`` and sets the index, and no bank access
       happens before it.
   * - a partition counts a bin 0 during initialization (29, and 103 of
       the tops' control draws)
     - proved, ``first_read_during_init``
     - Headers are decoded only after ``out_ready``, which comes after every
       partition's initialization has ended.
   * - bank 0 enabled in every cycle (99)
     - proved, ``bank0_enable_high``
     - The extra accesses are reads whose data no stage takes, so only power
       changes.
   * - ``forward_first[2]`` stuck at 1 (5)
     - proved, ``forward_first2_high_partition`` and ``forward_first2_high``
     - It drives only ``res_out_first[3]``, which the top leaves open in
       every partition.
   * - bit 6 of the initialization address inverted (16)
     - proved, ``init_address_bit6``
     - The counter visits the same 2,048 addresses in another order and
       ends in the same cycle, and no bin is read before it ends.
   * - a partition's reset synchronizer bypassed (6)
     - proved, ``reset_sync_bypassed_partition`` and ``reset_sync_bypassed``
     - The partitions leave reset two edges before the top, which still
       drives its reset values. Initialization still ends before
       ``out_ready``, and the configuration chains agree again long before
       a sweep loads them.
   * - stage 2 of ``u_carrier1``'s reset synchronizer never reset (14)
     - proved, ``reset_stage2_unreset_partition`` and
       ``reset_stage2_unreset``
     - The partition enters reset at its first edge after ``rst_n`` falls.
       Its one extra access is overwritten by the next initialization, and
       the outputs that differ while ``rst_n`` is low reach only stages
       that are in reset.
   * - ``packet_valid`` never reset (18 of ``irf_top``)
     - proved, ``packet_valid_unreset``
     - It loads 0 at the first edge of every reset and stays 0 until
       release. The only register that it can load in that time is the
       header length, which every header loads again first.
   * - bit 0 of slot 2's stored offset inverted (23)
     - proved, ``slot_offset_toggle``
     - The register toggles at every edge after a load, and slot 2's offset
       is always read exactly two edges after its load, when it holds the
       loaded value again.

Mutant 6 has two proofs because the mutant partition itself differs at its
ports. Its configuration chain takes the top's reset values two edges early,
so the next partition's chain input differs as well, which a partition
miter with shared inputs cannot hold. ``reset_sync_bypassed_partition``
shows that a reference partition, which leaves reset with ``rst_n`` apart
from its configuration chain and sweep settings, equals the original at its
ports. ``reset_sync_bypassed`` then compares the top with four reference
partitions and the top with four mutant ones at the ports of ``irf_top``.
Compared with the original directly, the partition proof fails on
``cfg_out_threshold`` two edges after the release. ``forward_first2_high``
now ties ``res_out_first[3]`` high in all four partitions, as the mutant
does, where it tied only ``u_carrier0``'s before.

Mutant 14 also has two proofs, since the mutant partition still runs in the
first edge of a reset and its outputs differ while ``rst_n`` is low.
``reset_stage2_unreset_partition`` compares the partition's ports while
``rst_n`` is high and its samples and forwarded values in every cycle, and
``reset_stage2_unreset`` shows that the top's ports do not depend on
``u_carrier1``'s other outputs while ``rst_n`` is low.

With ``FORMAL_DESIGN=irf_top_2k`` (after ``make patched``) the same proofs
run on the derivative's RTL. ``init_address_bit6``,
``reset_sync_bypassed_partition``, ``first_read_during_init`` and
``reset_stage2_unreset_partition`` run as derivative variants (``_2k``), for
its 10-bit memory address and 11-bit bin index, and the other proofs and
patches serve both. ``bank0_high_clock_inverted_2k`` and
``header_exclude_toggle_2k`` prove survivors of the derivative's own draw
(15 and 27) and run only with ``FORMAL_DESIGN=irf_top_2k``. ``read_gate_enable``
has no context lines, because the derivative rewrites the comment above the
read-data gate.

.. list-table::
   :header-rows: 1

   * - Proof
     - Product
     - History clear (``irf_top_108_clear``)
     - Derivative (``irf_top_2k``)
   * - ``sweep_threshold_load``
     - PASS, 52 s
     - PASS, 46 s
     - PASS, 44 s
   * - ``sweep_enable_load``
     - PASS, 62 s
     - PASS, 59 s
     - PASS, 56 s
   * - ``index_read_unreset``
     - PASS, 43 s
     - PASS, 52 s
     - PASS, 53 s
   * - ``first_read_during_init``
     - PASS, 27 s
     - PASS, 26 s
     - PASS, 27 s (variant)
   * - ``bank0_enable_high``
     - PASS, 46 s
     - PASS, 51 s
     - PASS, 54 s
   * - ``forward_first2_high_partition``
     - PASS, 18 s
     - PASS, 23 s
     - PASS, 18 s
   * - ``init_address_bit6``
     - PASS, 41 s
     - PASS, 42 s
     - PASS, 32 s (variant)
   * - ``reset_sync_bypassed_partition``
     - PASS, 65 s
     - PASS, 68 s
     - PASS, 66 s (variant)
   * - ``reset_stage2_unreset_partition``
     - PASS, 59 s
     - PASS, 57 s
     - PASS, 55 s (variant)
   * - ``bank0_high_clock_inverted_2k``
     - not run
     - not run
     - PASS, 91 s
   * - ``forward_first2_high``
     - PASS, 31 s
     - PASS, 32 s
     - PASS, 29 s
   * - ``reset_sync_bypassed``
     - PASS, 48 s
     - PASS, 64 s
     - PASS, 60 s
   * - ``reset_stage2_unreset``
     - PASS, 72 s
     - PASS, 65 s
     - PASS, 50 s
   * - ``packet_valid_unreset``
     - PASS, 32 s
     - PASS, 30 s
     - PASS, 29 s
   * - ``slot_offset_toggle``
     - PASS, 25 s
     - PASS, 27 s
     - PASS, 23 s
   * - ``forward_first0_high``
     - FAIL, 15 s (expected)
     - FAIL, 13 s (expected)
     - FAIL, 12 s (expected)
   * - ``header_exclude_reset``
     - PASS, 34 s
     - PASS, 33 s
     - PASS, 26 s
   * - ``header_exclude_toggle_2k``
     - not run
     - not run
     - PASS, 26 s

``run.sh`` exits 0 on all three, in 353 s, 360 s and 381 s with two proofs at
a time (16, 16 and 18 proofs).

Known weaknesses
----------------

- The partition's holding-register assertions fire in a four-state run if
  the clock runs before ``rst_n`` is first asserted, because their
  ``disable iff`` sees an unknown reset. Every bench asserts reset before
  the first edge.
- The four-state check finds unknown outputs, not every missing reset: a
  register whose input is already known while the clock runs in reset is
  cleared whether or not it has a reset.
- Only offset 0 of a header against the standby clear is in the run list.
  Offsets -2, -1, +1 and +2 passed once with ``+offset``, and each of -1, 0
  and +1 catches a different fault of the clear's timing.
- Scan shift is simulated with zero delay, so it shows the chains' order
  and connectivity, not their hold timing, which the shift mode's timing
  covers.

Release 1.2
-----------

Release 1.2 adds ``sum_exclude`` as an ECO, and its model and testbench
changes are patches (``eco/sum_mask/model.patch``, ``tb.patch``) that
``make patched`` applies to a copy of the locked files. Both were written
from the specification change, apart from the RTL patch. The model keeps a
pending, a header and a per-sweep copy of the mask with the other settings,
leaves the excluded carriers out of the expected sum, and records each
bin's mask so that a test can check which mask a sweep was summed with.

Two release runs change. ``config`` wrote ``CFG_CONTROL`` 0x1FFF to show
that the bits above the enable were ignored, which now excludes every
carrier. It writes 0x1FE1 instead (bits 12 to 5 and the enable) and checks
that the sweep keeps every carrier in the sum. The random runs write random
bits 12 to 1 as before, so some of their sweeps now exclude carriers, and
their expected sums follow the model. ``tb/irf_tb.sv`` can also place a
write on the first beat with ``out_ready`` high.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``exclude``
     - No write since reset, then each carrier excluded alone (each written
       in mid-sweep of the sweep before), all four excluded (written on the
       beat before the header, with bits 12 to 5 set), a write on the
       trigger beat, a write followed by a header rejected for its length
       and by one 15 beats after the trigger, then an accepted header, a
       write that interrupts a header, a write and a rejected header in an
       idle gap, and missing bins (bin 0 and a burst of 10 beats) on
       excluded carriers. Masks 0, 1, 2, 4, 8, F, 5, A, 3, 3, 9 and 0 on the
       planned sweeps.
   * - ``exclude_timing``
     - Eight sweeps with triggers 16 beats apart, each with its own mask,
       written on the trigger beat or 4 or 9 beats after it. Early ends
       after 301, 200 and 17 bins with the mask changing at each cut. A
       3-cycle reset in mid-sweep with one mask applied and another
       pending, a write on the first beat after release and a header on the
       first beat with ``out_ready`` high. A second reset in mid-sweep and a
       write on the first ready beat.

Each run fails when its case is not reached: ``expect_exclude`` requires
every planned sweep to have bins, the planned mask on every bin and no
change of mask within the sweep, and every excluded carrier to be left out
of the sum on every present bin. The data never holds a zero value, so
every exclusion changes the sum. A model that applied the pending mask at
once failed both runs.

The release bench already holds the twelve runs that the sign-off's design
check allows, so the two runs are an extra bench of the ECO's sign-off
configuration (``signoff/irf_top_sum_mask.toml``). The bench check runs
them with the other twelve. Coverage and mutants count them in a normal run
but not with ``--release``, where the twelve runs alone must reach the
bars: lines 100%, branches 99.3%, mutants 26 of 30 and 19 of 20 (run 10).
The branch not reached is the ``test_mode`` arm of the reset synchronizer.

Of the five survivors, four are those of release 1.1. The new one (27,
bit 1 of ``header_exclude`` inverted) changes only the value that reset
leaves in the header copy, which every accepted header overwrites before a
sweep can take it. ``formal/run.sh header_exclude_reset`` proves it at the
ports of the top with the invariant that no sweep has started while the two
copies differ. With the bit flipped on every load instead, the same miter
ended undecided and the run failed.

The routed netlist of release 1.2 is proved equal to the patched RTL
(``make equiv-final VARIANT=sum_mask``). Against release 1.1's RTL the
check ends undecided with the 16 mask registers unmatched
(``make equiv-unpatched VARIANT=sum_mask``), which the target requires. It
does not find a counterexample, because no trace reaches a write of the
mask within its search.

The sign-off's gate-level simulation takes the twelve runs of the design's
own bench alone (24 runs on the synthesized and the routed netlist, run 10).
``make gate-runs`` runs the two new runs on the routed netlists of both
levels of release 1.2, where both pass, and ``make gate-runs-bad`` on
release 1.1's top, where ``exclude`` must fail on the output word (it does,
at bin 0 of its first excluding sweep).

Review row E2 has a directed run of its own since release 1.3.
``exclude_standby`` resets, sets rank 1 and threshold 0 so that stale and
fresh bins differ at the ports, and writes mask 6. Sweep 0 fills the
history and sweep 1 (mask 6) is fresh. After 2^20 quiet beats it writes
mask 9 on the beat of the standby clear, the beat on which the
``collision +offset=0`` run puts its trigger, and the next header follows
on the six beats after it. That sweep must be summed with mask 9 and find
every bin stale, and the sweep after it must keep mask 9. Scenario checks
fail the run unless no header was accepted since sweep 1, mask 6 is still
pending on the write beat and mask 9 one beat later, and the model counts
exactly one standby clear. ``+offset=K`` moves the write K beats from the
clear. The run takes about 11 s and would push the sign-off's bench over
its 40 s budget, which gates and mutants repeat many times, so it is not in
the extra bench. ``make directed-runs`` runs it in RTL at 11.574 and
9.259 ns and with ``+offset=1`` (CI), and ``make gate-runs`` on the routed
netlists of release 1.2 and of the 108 MHz grade. It failed with 1,019
mismatches on a copy of the patched RTL that drops a configuration write in
the cycle of the clear (``control_write & ~clear_due``), which ``exclude``
and ``exclude_timing`` both pass. Dropping the write one cycle later is
caught only with ``+offset=1``, so the default run covers the clear's own
cycle alone.

108 MHz grade (release 1.3)
---------------------------

The grade has release 1.2's RTL and testbench, so its bench, coverage and
mutants are release 1.2's, run at the grade's period: the sign-off adds
``+period_ns=9.259`` to every run of ``irf_carrier_108`` and
``irf_top_108``, and its extra bench takes ``exclude`` and
``exclude_timing``. The own checks of the grade's hierarchy
(``make own-checks-108``) are those of release 1.2 on the ``_108`` builds:
floorplan and scan chains at both levels, scan shift through all 12
chains, equivalence of both final netlists with release 1.2's RTL,
four-state reset, flat timing, idle power with the bench at 9.259 ns, the
bus plan (``doc/bus_plan_108.rst``), the view checks, the clock metrics and
the three directed runs on the netlists.

Two checks were changed for the grade. The Liberty view check built the
top's reference session with release 1.2's partition views whatever the
views under test, and failed the grade's top on ``scan_en`` setup by
1.86 ns. It now takes the partition's views from ``PARTITION_VIEWS``. The
bus plan takes its title from ``BUS_PLAN_TITLE``.

The read chain has no check of its own beyond the sign-off's timing and
the tree stage's log, which stops the flow when six steps do not reach the
lead. The balance views are written by the same command as the real views
with the chain's delay set to zero, and nothing checks them against the
real views beyond the top's tree report and flat timing across the
boundary.

History clear and spare cells (release 1.4)
-------------------------------------------

Release 1.4's testbench is release 1.2's with ``eco/history_clear/tb.patch``
and its model has ``eco/history_clear/model.patch``, both written from the
change's text apart from the RTL patch. The model sets a pending clear for
a type 7 word outside a header, hands it to the next accepted header and
gives that sweep a cleared limit, as the standby clear does. Unlike the
standby clear, it also leaves bin 0's own write out of the cleared sweep's
limit, since the clear wins over bin 0's first access. A reset drops a
pending request.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - Stimulus
     - Scenario checks
   * - ``clear``
     - From a fresh reset each: a word between sweeps, a word 200 beats
       into a sweep, repeated words (two back to back, one mid-sweep, one
       on the beat before the header), and a word followed by three
       rejected headers (short spacing, odd length, cut by a missing
       beat). A second model sees the same beats without the words.
     - A request is pending after each word and each rejected header, and
       exactly one clear is taken per case. The sweep before is all fresh
       and equal to the run without the word, the cleared sweep has no
       fresh bin and differs from it in at least 256 bins a carrier, and
       the sweep after is fresh again.
   * - ``clear_header``
     - The word in place of each header word after ``HDR_LENGTH``, in a
       sweep, in a gap and on the beat before an accepted header, then a
       pending request followed by a header that a second word aborts.
     - No request after each abort, the following sweeps fresh and equal
       to the run without the words, and the earlier request kept through
       the aborted header.
   * - ``clear_reset``
     - Words on every beat of a power-on reset and of a reset during a
       sweep with a request pending, on every beat of initialization up to
       the last one before ``out_ready``, and one on the first ready beat.
     - No request at the reset beat or before ready, ready unchanged, and
       the word on the first ready beat taken.
   * - ``clear_standby``
     - As ``exclude_standby``, with a ``CFG_CLEAR`` on the beat of the
       standby clear and the header on the next six beats (``+offset=K``
       moves the word).
     - The word lands in the clear's cycle, the request is taken by the
       header, and every output equals the run without the word.
   * - ``clear_traffic``
     - 128 back-to-back sweeps of 512 to 1,024 bins over all 24 slot orders
       and every offset, words at T0, T0 + 1 to 3, mid-sweep and 7 or 8
       beats before the next trigger, then sweeps 16 beats apart and cut
       early after odd and even counts.
     - Each sweep's fresh count equals the plan, and 79 clears are taken.
   * - ``clear_bin0_only``
     - From a fresh reset each, with rank 1 and threshold 0: a word, then a
       sweep at offset 0 in every slot whose only valid bin is bin 0
       (1,000), then a sweep with 4,000 in bin 0. The same without the
       word, with the word and bin 5 valid as well, and after a standby of
       2^20 + 1,000 beats in place of the word.
     - Bin 0 valid and bins 1 to 511 missing in the short sweep. With the
       word alone, bin 0 of the next sweep is stale and passes 4,000, and
       differs from the run without the word in that bin only. In the other
       three cases it is fresh and replaced. One history clear or one
       standby clear is taken per case as planned.

Three release runs change what they expect, because type 7 outside a
header is no longer rejected: ``config`` sends a stray type 7 at T0 + 22,
now a clear (4 rejections in place of 5, and sweep 11 all stale); ``resets``
sends two type 7 words before two added resets, which must drop the pending
request; the random runs follow the model (seed 1: 97 rejections and 6
clears, in place of 103 rejections; seed 2: 154 and 4, in place of 158).
``resets`` keeps its rejection decided just before a reset, and the one a
beat earlier that shows, with ``HDR_ORDER`` outside a header in place of
type 7 (2 rejections, as before). A type 7 word inside a header is rejected
as before.

The six runs pass in RTL at 11.574 and 9.259 ns, and ``clear_standby``
also with ``+offset=1`` (``make directed-runs``, in CI). They fail on
release 1.2's RTL, the first line being an ``out_error`` mismatch. In
``irf_top_108_clear``'s sign-off the extra bench takes ``exclude``,
``exclude_timing``, ``clear``, ``clear_header``, ``clear_reset`` and
``clear_traffic``. ``clear_standby`` and ``clear_bin0_only`` wait out 2^20
cycles and run only in ``make directed-runs`` and ``make
clear-gate-runs``, which runs all six at 9.259 ns on the ECO's routed
netlist over the grade's partition netlist. ``make clear-gate-runs-bad``
runs them on the base's routed netlist, where each must fail.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make clear-runs``
     - All 13 runs pass. ``clear_bin0_only`` takes 14 s at 11.574 ns and
       16 s at 9.259 ns.
   * - ``make clear-gate-runs``
     - All six pass on the ECO's routed netlist, ``clear_bin0_only`` in
       56 s.
   * - ``make clear-gate-runs-bad``
     - Each of the six fails on the base. ``clear_bin0_only`` fails first
       on the word's ``out_error`` (cycle 2,918), then on bin 0 of the
       corner's next sweep, which the base replaces.
   * - ``signoff run signoff/irf_top_108_clear.toml --only bench``
     - The twelve release runs pass in Verilator, ``resets`` included.
       ``clear_bin0_only`` and the extra bench's runs also pass in the same
       Verilator build at 9.259 ns.

The RTL follows the specification in the corner of ``clear_bin0_only``. A
model that counts bin 0's write in the cleared sweep, as the standby clear
does, fails the run on bin 0 of the next sweep (1,000 expected, 4,000 seen
passed). A copy of the partition that keeps bin 0's write in the clear's
cycle fails it on the same bin, and passes ``clear``, ``clear_header``,
``clear_reset`` and ``clear_traffic``.

The mutant proofs of ``formal/run.sh`` run on the patched copy with
``FORMAL_DESIGN=irf_top_108_clear`` (``formal/README.rst``). The partition
proofs read the copy's partition files, which the clear leaves unchanged,
and the two top-level proofs read the patched top. The mutation patch of
``forward_first2_high`` applies to the patched ``irf_top.sv`` with fuzz,
and its mutant copy holds the intended change.

.. list-table::
   :header-rows: 1

   * - Proof
     - Level
     - Result on the patched copy
   * - ``sweep_threshold_load``
     - ``irf_carrier``
     - PASS, 36 s
   * - ``sweep_enable_load``
     - ``irf_carrier``
     - PASS, 40 s
   * - ``index_read_unreset``
     - ``irf_carrier``
     - PASS, 39 s
   * - ``first_read_during_init``
     - ``irf_carrier``
     - PASS, 21 s
   * - ``bank0_enable_high``
     - ``irf_carrier``
     - PASS, 51 s
   * - ``forward_first2_high_partition``
     - ``irf_carrier``
     - PASS, 13 s
   * - ``forward_first2_high``
     - ``irf_top``
     - PASS, 29 s
   * - ``forward_first0_high``
     - ``irf_carrier``
     - FAIL, 13 s (expected failure)
   * - ``header_exclude_reset``
     - ``irf_top``
     - PASS, 32 s

``run.sh`` exits 0. No proof was written for a survivor among the clear's
own registers.

Release 1.4's own checks (``make own-checks-108``, then ``make
own-checks-108-clear``) add:

* the spare check (``scripts/check_spares.tcl``) on both routed levels and
  on the ECO's top: the mix of every group, dont_touch on gates and ties,
  tie fanout, the flops' clock and reset, spare area (0.5 to 2%) and reach
  (100 um), with the figures by region. ``make check-spares-bad`` moves one
  of the placed partition's groups 300 um and must fail on reach. CI runs
  the check on the grade's placed partition and the bad input.
* equivalence of the ECO's netlist with the RTL carrying both patches, and
  ``make equiv-clear-unpatched``, in which the same netlist must not be
  proved equal to release 1.2's RTL, with spare registers left without a
  partner.
* the layer-by-layer XOR of the base's and the ECO's GDS
  (``scripts/gds_xor.py``), which lists the layers that differ and fails on
  any outside Metal1 to Metal5 and Via1 to Via4. ``make gds-xor-bad``
  compares release 1.1's top with release 1.2's ECO, which added cells, and
  must fail.
* the ECO's bus plan against the base's (``make bus-plan-compare``), and
  the ECO's LEF against the base's.

Not covered: ``clear_bin0_only`` is not in the sign-off's extra bench, so
the sign-off's coverage and mutant checks do not count it. It drives the
bin 0 corner at offset 0 with 512-bin sweeps only. The spare check judges
placement reach only, not the wire an ECO draws.

Short-range derivative
----------------------

Release 1.6's testbench and model are those of release 1.5, the history
clear copy that holds both ECO functions, with ``short_range/tb.patch`` and
``short_range/model.patch``. ``make patched`` applies them to
``build/short_range`` after the RTL patch. Both were written from the
derivative's rules in the specification (Short-range derivative), apart
from the RTL patch.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - File
     - Change
     - Reason
   * - ``model/irf_model.sv``
     - ``BINS`` is 2,048.
     - The history arrays and the header's upper bound follow the
       derivative's bins, so a longer header is a bad length.
   * - ``tb/irf_tb.sv``
     - The bench instantiates ``irf_top_2k``.
     - The derivative's top has a name of its own.
   * - ``tb/irf_tb.sv``
     - ``READY_DELAY`` is taken from the tests package.
     - The ready check and the runs that place words before ``out_ready``
       use the same value.
   * - ``tb/irf_tests.sv``
     - New constants ``LONGEST_SWEEP`` (2,048) and ``READY_DELAY``
       (1,034).
     - The longest sweep and the ready delay are set in one place.
   * - ``tb/irf_tests.sv``
     - ``workload``, ``standby``, ``early`` and ``alias`` run their
       full-length sweeps at ``LONGEST_SWEEP``, and their freshness ranges
       end at ``LONGEST_SWEEP`` - 1. The odd early ends of ``early`` come
       after 1,953 bins and drop bin 1,952. The long gap of ``alias`` covers
       bins 16 to 2,041.
     - A 4,096-bin header is rejected by the derivative.
   * - ``tb/irf_tests.sv``
     - ``random`` draws lengths up to ``LONGEST_SWEEP``.
     - As above.
   * - ``tb/irf_tests.sv``
     - The flawed headers of 4,098 and 4,097 bins become 2,050 and 2,049
       (``LONGEST_SWEEP`` + 2 and + 1).
     - ``config`` and ``random`` keep a length just above the bound.
   * - ``tb/irf_tests.sv``
     - ``resets`` and ``clear_reset`` place their words before
       ``out_ready`` at ``READY_DELAY`` - 58 and ``READY_DELAY`` / 2
       cycles after release, in place of 2,000 and 1,000.
     - A word 2,000 cycles after release comes after ``out_ready``.
       ``clear_reset`` then takes it as a real clear and still passes
       without reaching its case, and ``resets`` counts one rejection too
       many.
   * - ``tb/irf_tests.sv``
     - ``early`` ends with three more 512-bin sweeps: one cut after 256
       bins, one followed by a gap of one beat in which bins 510 and 511
       restart at 2,047, and one that brings 4,095 in both bins. Both must
       be fresh and replaced in every carrier. ``plan_bins`` sets a bin of
       every carrier in the latest planned sweep.
     - No release run sent a known history word through the holding
       entry, so a lost bit of a held write-back (mutant 4, below) went
       unseen.
   * - ``tb/irf_tests.sv``
     - Three new runs, below.
     - The derivative's own limits.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Stimulus
     - Scenario checks
   * - ``short_back_to_back``
     - Sweeps of 2,048, 512, 2,048, 2,048, 512, 512, 2,048 and 2,048 bins,
       each trigger at T0 + N, with scene data and the reset settings.
       Idle beats follow the last sweep, which must end by itself.
     - Throughput 100% and latency 19 cycles at the ports. Each sweep has
       its full bin count, the bins below the shorter of it and the sweep
       before are fresh and those above are stale. At least 50 replaced
       samples per carrier.
   * - ``short_header``
     - Rank 1 and threshold 0. A 2,048-bin sweep, then a ``CFG_CLEAR`` and
       headers of 4,096, 2,050, 2,560, 4,608, 6,144 and 2,049 bins in the
       next 2,048-bin sweep, and of 4,096 and 2,050 in the gap after it.
       Two 2,048-bin sweeps follow, a 4,096-bin header whose trigger falls
       at T0 + N of the second, and a 512-bin sweep 20 beats later.
     - Each header is rejected on its last word, with the sweep still
       running and the request still pending. The sweep under the headers
       keeps all 2,048 bins fresh, the next one takes the clear and has no
       fresh bin, and the one after is fresh again. Exactly one clear is
       taken, and every 2,048-bin header is accepted with 2,048 bins.
   * - ``short_last_bin``
     - Rank 1 and threshold 0. Eleven 2,048-bin sweeps, 2,048, 2,049,
       2,048, 2,051, 2,049, 2,050, 2,047, 2,046, 2,049, 2,049 and 2,048
       beats apart. Bins 2,044 to 2,047 carry 4,000, except in the first
       sweep and in a sweep after one that restarted them at 4,000, whose
       window would be 4,000 throughout.
     - Bin counts, the dropped bin 2,046 of the odd end, and fresh bins
       equal to the bins that the sweep before wrote. On seven sweeps bins
       2,046 and 2,047 are replaced exactly when they are fresh.

After a gap of one beat the write-backs of bins 2,046 and 2,047 meet the
reads of bins 0 and 1 on their banks and wait in the holding entry, so
``short_last_bin`` sends the last address of both banks through it. The
bench compares ``out_error`` in every cycle, 2 cycles after the beat that
decided it, so ``short_header`` checks the rejection's timing as well.

The first RTL patch left the standby timer's initialization count at
2,056, so ``out_ready`` rose 2,058 cycles after release and every run
failed its first ready check (``out_ready did not rise`` at cycle 1,038).
The RTL patch now sets the count to 1,032 (review row D1), and all twelve
release runs and the nine runs of the extra bench pass on the derivative's
RTL (``signoff run signoff/irf_top_2k.toml --only design,bench,coverage``).

The twelve release runs of ``designs/irf_top_2k.json`` keep their names.
The extra bench of ``irf_top_2k`` takes the six ECO runs of release 1.5
and the three new runs. The partition's sign-off takes no extra bench,
since an extra bench cannot name the partition's instance. ``exclude_standby``,
``clear_standby`` and ``clear_bin0_only`` wait out 2^20 cycles and stay out
of it. In Verilator the twelve release runs take 27 s together, of which ``standby`` takes 12 s and
``collision`` 11 s, and each new run takes under 0.5 s.

Each new run fails on a damaged copy of that RTL, and each damage is also
caught by at least one release run.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Damage
     - Run
     - First line
   * - header bound back at 4,096
     - ``short_header``
     - ``out_error expected 1 seen 0`` on the 4,096-bin header in
       mid-sweep (also caught by ``config`` and ``random +seed=2``)
   * - sweep length cut to 11 bits, so 2,048 loads as 0
     - ``short_back_to_back``
     - ``no bin due: out_valid 1`` after the last sweep (also caught by
       ``workload``, ``short_header`` and ``short_last_bin``)
   * - held address without its top bit
     - ``short_last_bin``
     - ``sweep 2 bin 1022`` data, where the held write of bins 2,046 and
       2,047 landed (also caught by ``early`` and ``random +seed=2``)

A run of back-to-back full sweeps alone does not see the 11-bit length,
because each next trigger cuts the overlong sweep at an even count. For that
reason ``short_back_to_back`` ends with an idle gap.

Not covered: the release runs reach a length above 2,048 only with the
2,049 and 2,050 headers of ``config`` and ``random``, so a 4,096-bin header
is in the extra bench alone, which ``--release`` does not count.

``signoff run signoff/irf_top_2k.toml --only design,bench,coverage,mutants``
passes the bench and coverage, and fails the mutant check. The twelve
release runs alone give every figure below, so they are also the figures
that bind at a release. The extra bench's nine runs pass in Verilator as
well.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before the ``early`` change
     - After
   * - lines, branches
     - 100%, 99.4%
     - 100%, 99.4%
   * - mutants, all (at least 85%)
     - 24 of 30 (80.0%)
     - 25 of 30 (83.3%)
   * - mutants, control (at least 70%)
     - 19 of 20 (95.0%)
     - 19 of 20 (95.0%)

The branch not reached is the ``test_mode`` arm of the reset synchronizer.
The draw is that of the derivative's RTL, which the testbench change does
not move.

Mutant 4 clears bit 29 (bit 5 of history entry 2) of the word that
``u_carrier2``'s bank 1 writes from the holding entry. The release runs
send random history through the holding entry, where the bit seldom
decides a rank, so none failed. The end of ``early`` now catches it. On a
copy of the RTL that clears that bit in that bank alone, ``early`` fails
in Verilator and in the simulator with ``sweep 56 bin 511: expected ...
data 1ffc7ff7ff7ff7ff, seen ... data 1fdc7ff7df7ff7ff`` (carrier 2 replaced
by 2,015 in place of 2,047), and the other eleven release runs pass. The
release runs without the change pass that copy.

Five mutants of the draw survive (14, 15, 18, 23 and 28) and two of the
control draw (103 and 109, a counter mutant argued under Surviving
mutants). No legal input at the ports shows any of these seven, so they
are listed as misses. The first six each have a mutant proof that passes with ``FORMAL_DESIGN=irf_top_2k``
(Surviving mutants), named in the table. Every argument assumes functional
use (``test_mode`` and ``scan_en`` low) and resets of at least 3 cycles.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Survivor
     - Proof
     - Why no port sees it
   * - stage 2 of ``u_carrier1``'s reset synchronizer never reset (14)
     - ``reset_stage2_unreset_partition`` (variant ``_2k``) and
       ``reset_stage2_unreset``
     - The partition enters reset one edge late. Its outputs differ only
       while ``rst_n`` is low, when every stage east of it is in reset and
       the forwarded result that it sends passes no valid bit. The extra
       edge's memory access is overwritten by initialization.
   * - clock inverted at ``A_CLK`` of ``u_carrier3`` bank 0's high macro
       (15)
     - ``bank0_high_clock_inverted_2k``
     - Every access of that macro takes place half a cycle early, with the
       same address and data. A bank is never read in two cycles in a row,
       because a valid bin just before a bin 0 has an odd index, so the
       read-data register still takes the same word two edges after the
       address. A write that a reset cancels in the original is
       overwritten by initialization. The setup time that the early edge
       takes away cannot show in a zero-delay simulation or in the proof.
   * - ``packet_valid`` never reset (18)
     - ``packet_valid_unreset``
     - It can stay high only from the fall of ``rst_n`` to the next edge,
       which loads 0 because ``out_ready`` is low. The only register that
       can load in that time is the header length, and every accepted
       header loads its own length word first.
   * - bit 0 of slot 2's stored offset inverted (23)
     - ``slot_offset_toggle``
     - The mutant inverts the register's output, so the register toggles
       in every cycle after a load. The read ports take the offset exactly
       two edges after the load, when the output again equals the loaded
       value, since slot 2's word is the fifth of six on consecutive beats.
   * - bit 1 of ``header_exclude`` inverted (28)
     - ``header_exclude_toggle_2k``
     - As for 23. The sweep copy takes the header copy exactly two edges
       after the header is accepted (``read_first``), and no sweep starts
       without an accepted header.
   * - a partition counts a bin 0 during initialization (103, control)
     - ``first_read_during_init`` (variant ``_2k``)
     - Headers are decoded only from ``out_ready``, 1,032 cycles after the
       top's release, and the partitions end initialization after 1,024.

A run of 60 resets, each 3 to 6 cycles long at a random point of random
sweeps with random packets on the 16 beats around it, and ``random`` with
seeds 3 to 8, were run once on the sign-off's mutated design. They caught
none of the six, and are not kept.

Not covered: the new check holds the two last bins of a 512-bin sweep, so
it sees a lost bit only where 2,047 has a 1 (bits 0 to 10 of every history
entry). A bit stuck at 1 raises an entry, which rank 1 does not select, and
the check aims at no bit of the tag.

Mutants on the sign-off's terms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off replaces a mutant only when its own proof shows that the
mutant changes no output under any inputs, from a start of zeros. Its model
keeps the SRAM macros as boxes, so their pins count as outputs too. The
project's proofs assume instead the specification's reset of at least 3
cycles and ``test_mode`` and ``scan_en`` low, and compare the ports once
that reset has acted. The sign-off's verdicts below are quoted from its
``mutants.csv`` and the ends of its proof logs in run 28; run 30, the
release run of release 1.6.1, gave the same draw, the same verdicts and
the same ends of those logs. Run 31, after the freshness fix, gave the same
verdicts and ends, with the ``header_exclude`` mutant drawn as 28 in place
of 27 and a second survivor in the control draw (109), and
``zero_start.py`` gave every result of run 29 again on the new RTL.

``formal/zero_start.py`` takes each of the derivative's proofs as it stands
and poses it on the sign-off's terms: every register, latch and kept memory
word of both copies starts at zero, ``rst_n``, ``test_mode`` and ``scan_en``
are free (in the proofs with one solver step per clock phase they change
once a cycle, with the rising edge, as in the sign-off's model), and the
ports are compared from the first step. The proof's other assumptions,
abstractions and invariants stay. ``prove`` is that proof; ``bmc`` is a
bounded search from the same start without the invariants and the register
equalities, so that a failure there is a difference at the ports or at a
memory's port registers (24 steps, 16 for mutant 15). The control is
``forward_first0_high``, a mutant that changes a port, which both must fail.
Results of run 29, given again by run 31:

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Mutant
     - The sign-off (``mutants.csv``; proof log)
     - ``zero_start.py`` prove / bmc
     - On the sign-off's terms
   * - 14, stage 2 of ``u_carrier1``'s synchronizer never reset
     - ``survived``; "Output 0 of miter ... was asserted in frame 2.
       Networks are not equivalent."
     - partition half FAIL / FAIL, on ``cfg_out_threshold`` at step 2, the
       first cycle of a reset; top half PASS / PASS
     - does not hold: the mutant partition runs through the first edge of
       a reset and differs at its ports and memory pins there
   * - 15, ``A_CLK`` of ``u_carrier3`` bank 0's high macro inverted
     - ``survived``; "The network has no latches. Running CEC.
       SATISFIABLE"
     - FAIL, on the bank's read-data register at step 6 with ``test_mode``
       high / PASS to 16 steps
     - does not hold: the mutant changes a macro pin, which the sign-off
       compares as an output
   * - 18, ``packet_valid`` never reset
     - ``survived``; "No output failed in 7 frames. ... Reached limit on
       the number of timeframes (8)."
     - PASS / PASS
     - holds
   * - 23, bit 0 of slot 2's offset inverted
     - ``survived``; as 18
     - PASS / PASS
     - holds
   * - 28, bit 1 of ``header_exclude`` inverted
     - ``survived``; as 18
     - PASS / PASS
     - holds
   * - 103 (control draw), ``~init_active`` stuck at 1 in ``first_read``
     - ``survived``; as 18
     - FAIL, on the invariant that a partition out of initialization has
       been released for 1,024 cycles, at step 0 / PASS to 24 steps
     - undecided: from zeros no reset has started the initialization
       that the invariant tracks
   * - control, ``forward_first0_high``
     - not in the draw
     - FAIL / FAIL, on ``res_out_first``
     - as it must

From zeros, ``out_ready`` rises only after the standby timer's 1,032
cycles, so no packet reaches the decoder within the bounded searches, and a
``bmc`` PASS shows little; the ``prove`` results decide. A cover run on
``packet_valid_unreset``'s check reached a reset in test mode released with
``scan_en`` high at step 2, so the free inputs are not cut short.

So three survivors of the draw, 18, 23 and 28, change no output from a
start of zeros under any inputs, which is the sign-off's own condition, and
its proofs of them stopped undecided at their bound of 8 frames. The
sign-off should have replaced them, and without them its bar reads 25 of
27 (92.6%, bar 85%). This is why the pending row ``irf_top_2k:mutants``
starts with ``tool:``. The other two, 14 and 15, hold only under the
specification's reset and functional use (``formal/run.sh``), so the
sign-off counts them as survivors by its own terms, and they are plain
misses that no input allowed by the specification shows at the ports. The
control draw's bar (18 of 20, 90%, bar 70%) is met with 103 and 109 in it.

Two of the derivative's proof variants assumed the product's 2,056 cycles
from the release to ready where the derivative takes 1,032:
``first_read_during_init_2k`` kept ``lane_in_first[0]`` low and
``reset_sync_bypassed_partition_2k`` every lane, result and clear input
quiet for 2,056 cycles after the release, which the derivative's top does
not promise. Both now assume 1,032 and pass again (run 29).
With 1,000, ``first_read_during_init_2k`` ends undecided and ``run.sh``
fails it.
