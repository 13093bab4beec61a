Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it and recomputing its budgets. A second
reading of the plan and the requirements added cases S1 to S3. Every row
below was fixed in the specification before the RTL was written. The last
column names the testbench run (``+test=NAME``) or flow step that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Triggers 4,001 beats apart with N = 4,096 and no idle beat put one
       more access on bank 0 than cycles, so a one-entry holding register
       overflows after the second sweep and a write-back is lost.
     - serious
     - A sweep cut after an odd number of bins M drops bin M - 1 (not read,
       not written back, reported missing). Triggers under 16 beats apart
       are rejected.
     - ``early``, holding-register assertion in the partition
   * - R2
     - After reset every bin holds the same tag, so a long sweep after short
       ones at the aliasing sweep number, or a range change lasting 256
       sweeps, ranks initialization contents or old history as fresh.
     - serious
     - A bin is fresh only if its tag is the previous sweep's number and its
       index is below the previous sweep's limit. The limit is cleared at
       reset and by the standby clear. A missing bin's slot writes its
       entry with the previous sweep's number, so a bin skipped for any
       number of sweeps, or since reset, is stale.
     - ``standby``, ``alias``
   * - R3
     - The alignment buffer was written only during a sweep, so bins taken
       from beats before a header read stale or never-written rows.
     - serious
     - The write side runs on every beat from the end of reset, with reset
       valid bits, and only the read side stops in idle.
     - ``align``, ``resets``, four-state check (``make xprop``)
   * - R4
     - Gated partition clocks gave the partitions' reset registers no edge
       while reset was asserted, so they kept their old state.
     - serious
     - The partition gates are enabled during reset and for three cycles
       after, and each partition's reset asserts asynchronously from its
       pin.
     - ``resets``, four-state check (``make xprop``)
   * - R5
     - Shifting a 0 into the partition's reset synchronizer cleared the
       partition and both of its chains.
     - serious
     - In ``test_mode`` each reset synchronizer passes the pin.
     - scan shift simulation (``make scan-sim``)
   * - R6
     - A missing beat at bin 0 dropped ``out_valid`` on that bin, so the
       sweep start was lost and four good values with it.
     - serious
     - ``out_valid`` is high on every bin of a sweep, ``out_first`` marks
       bin 0, and ``out_missing`` marks each missing carrier.
     - ``missing``
   * - R7
     - The 52% partition utilization had no fixed definition.
     - serious
     - Utilization is standard-cell area over the core less SRAMs, their
       10 um halos and the gap between the SRAMs of a row, held to 50 to
       54%.
     - ``make check-floorplan`` in CI
   * - R8
     - Lane slot 3 of ``u_carrier1`` and ``u_carrier2`` was undriven.
     - minor
     - Tied at the top, outside the partitions (see S3 for
       ``u_carrier0``).
     - structure check, CI check for unconstrained endpoints
   * - R9
     - The feedthrough register count was stated two ways.
     - minor
     - One register per partition crossing, five boundary registers for
       every carrier.
     - ``workload`` latency equal for all carriers
   * - R10
     - The buffer read address was one row off at offset 0.
     - minor
     - The read counts back from the newest written row, 128 rows serve
       offsets 0 to 127.
     - ``align``
   * - R11
     - The partition estimate of 13,000 cells is about 2.6 times what the
       planned units need.
     - minor
     - ``WINDOW`` stays 11 and the planned size is corrected from the first
       synthesis, with nothing added.
     - cell count of the first synthesis in runs/
   * - R12
     - A 600 um west top would place at 66 to 70% density.
     - minor
     - About 750 um.
     - placed top density in runs/
   * - R13
     - A very short sweep reads bin 0 again before its write-back lands.
     - minor
     - Triggers at least 16 beats apart.
     - ``early`` (16 accepted, 15 rejected)
   * - R14
     - Boundary hold margin is about 130 ps at the fast corner at zero skew.
     - minor
     - Skew between facing boundary registers is measured on the flat
       design.
     - ``make flat-timing`` at the fast corner
   * - R15
     - Idle toggling of the buffer write bus reaching all 128 rows could
       take 10% of full load alone.
     - minor
     - Write bus in groups of 16 rows, each behind its own register.
     - ``idle`` run and ``make idle-power``
   * - S1
     - The standby timer stopped with the partition clock, so after hours
       of standby the first sweep filtered against old history.
     - serious
     - The timer sits in the ungated top and sends a clear down the
       configuration chain with the partition clocks enabled.
     - ``standby``
   * - S2
     - With the count of bins written as the limit, 1,000 missing beats at
       the start of a sweep made good history above bin 3,096 look stale in
       the next sweep.
     - serious
     - The limit is the highest bin index written plus one. The tag still
       catches skipped bins below it.
     - ``missing``
   * - S3
     - Tying lane slot 3 of all four partitions cut carrier 3's input at
       ``u_carrier0``.
     - serious
     - Lane slot 3 is tied only at ``u_carrier1`` to ``u_carrier3``, and
       all four slots of ``u_carrier0`` come from the crossbar.
     - every run (carrier 3 compared with the model)

Sum exclusion (release 1.2)
---------------------------

The change that makes ``CFG_CONTROL`` bits 4 to 1 the mask ``sum_exclude``
was reviewed from the specification and the change alone, before its RTL
patch was written, by working cases through them: sweep boundaries at the
minimum trigger spacing, early triggers, rejected headers, missing bins,
reset in mid-sweep, and scan and clocking of the new registers. Rows E1 to
E8 give what was found and how release 1.2 answers it. The runs named are
those of the patched testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Header B is accepted at beat T_A + 15, 16 beats after trigger T_A,
       before bin 0 of sweep A leaves in cycle T_A + 19. A single copy
       taken at header acceptance sums all of sweep A with B's mask, and
       back-to-back sweeps of any length show the fault on their last bins.
     - serious
     - The mask follows the other configuration registers to a sweep copy
       taken with bin 0 at the crossbar. The combiner takes its own copy
       from it 12 cycles later, as bin 0 nears the capture stage, and the
       next bin 0 reaches the crossbar at least 16 cycles after the first.
       The adder uses the combiner's copy.
     - ``exclude_timing`` (eight sweeps 16 beats apart, each with its own
       mask, and early ends after 301, 200 and 17 bins)
   * - E2
     - A write made between sweeps is lost if the pending mask is clocked by
       a clock that stops with no sweep active.
     - serious
     - Every mask register is on the ungated top clock.
     - ``exclude`` (a write and a rejected header in an idle gap) and
       ``exclude_standby``: mask 9 is written on the beat of the standby
       clear, 2^20 beats after the last accepted trigger, and the next
       header follows on the six beats after it. That sweep must be summed
       with mask 9 and find all history stale, and the mask must hold for
       the sweep after. The run fails unless the write lands on that beat
       with no trigger accepted in between, and ``+offset=1`` moves the
       write to the cycle in which the clear leaves the timer. It fails on
       a copy of the RTL that drops the write in the clear's cycle.
   * - E3
     - The decoder is in the west top and the combiner at the east end. The
       configuration chain through the partitions has no spare bit.
     - serious
     - The mask never enters a partition. The sweep copies stand with the
       configuration registers, and each mask bit crosses the die along the
       south strip beside the repeaters of the crossbar's bin 0 flag to the
       combiner's copy. The mask gates the adder's inputs in the sum cycle,
       so L stays 19.
     - sign-off timing of the top, ``workload`` latency 19 for every
       carrier
   * - E4
     - After a reset in mid-sweep, a copy that is not reset sums the first
       sweep with an old or unknown mask.
     - serious
     - Every mask register is reset to 0 asynchronously with the other
       configuration registers.
     - ``exclude_timing`` (reset with one mask applied and another pending,
       a write on the first beat after release, then a header on the first
       beat with ``out_ready`` high), ``make xprop`` on the patched RTL
   * - E5
     - A ``CFG_CONTROL`` word that interrupts a header gives one
       ``out_error`` pulse, and the change does not say whether the write is
       taken.
     - serious
     - The word is discarded with the header and changes no pending copy,
       as release 1.1 does with bit 0.
     - ``exclude`` (a write that interrupts a header)
   * - E6
     - The new registers are left off the scan chains, or the test program
       keeps the old chain lengths.
     - minor
     - The mask registers are scan flops on the top's chain 0, which grows
       from 1,804 to 1,820 flops. They are reset from the pin in
       ``test_mode`` like the other top registers.
     - ``make scan-sim`` on the routed netlist of release 1.2
   * - E7
     - "To the end of the first sweep" reads as one sweep only, and a
       release 1.1 style write of 0x0001 now clears the mask.
     - minor
     - The mask holds until the next write, whether or not the filter is
       enabled, and each write sets the enable and all four mask bits.
     - ``exclude`` (mask 0 again after a write of zeros), ``config``
       (0x1FE1 keeps every carrier in the sum)
   * - E8
     - The interface page still calls the other ``CFG_CONTROL`` bits
       ignored and sums every value that is present.
     - minor
     - The interface and the specification give the ``sum_exclude``
       register and a sum of the values present and not excluded.
     - the documents of release 1.2

108 MHz grade (release 1.3)
---------------------------

The plan for the 108 MHz grade, the specification's section of that name,
was reviewed from the requirements and the section before its layout
scripts were written, by working concrete paths through the libraries,
the RTL and the layouts of release 1.2 and of the grade's first build
(run 12). Rows G1 to G8 give what was found and how release 1.3 answers
it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Both partition chains started on bank 1's read-data registers
       (``read_data[64]`` and ``[66]``), next to the scan pins. In func
       ``scan_in`` reaches their ``SCD``, so the sign-off counts them as
       port registers, and behind the read chain they would sit 0.60 ns
       from the mean arrival at the slow corner, over the 0.5 ns window.
       Hold from ``scan_in[11]`` at the top would fall to about -0.18 ns.
     - serious
     - In the grade no chain starts or ends on a read-data register, and
       hold repair covers the scan paths into them.
     - the partition's sign-off (``clocks``, port skew in func), ``make
       flat-timing`` on the grade
   * - G2
     - The top's tree builder lines a partition's clock pin up by the
       latest clock tree path of its view, which the read chain makes the
       read-data registers' (1.99 ns against 1.01 ns at the slow corner).
       In run 13 the builder pushed the top's registers 1.1 ns later at the
       slow corner (mean 3.15 ns against 2.05 ns in release 1.2) to meet it.
     - serious
     - Beside each routed view at the slow and fast corners the partition
       writes a balance view with the read chain's delay set to zero. The
       top's tree stage reads it, and so does its clock report.
     - the tree stage's clock report, ``make flat-timing`` (boundary hold)
       and ``make clock-metrics`` on the grade
   * - G3
     - The drop-in holds ports, pins, pin order and outline, but nothing
       holds the rebuilt top's insertion delay to release 1.2's, on which
       the chip's pin timing rests.
     - serious
     - The integration notes give the grade's insertion delay and pin
       timing as measured, beside release 1.2's, and the run record
       compares them.
     - the sign-off's clock arrival figures of ``irf_top_108`` against
       ``irf_top_sum_mask``, ``make view-checks``
   * - G4
     - The partition's layout constraints timed ``scan_en`` and
       ``test_mode`` against 9.259 ns with 6.0 ns outside, paths that no
       sign-off mode times (``scan_en`` to ``SCE`` at -0.09 ns). The plan's
       +0.72 ns on ``A_MEN`` was such a path.
     - minor
     - The grade's layout branch gives both inputs the top's three cycles,
       resting on the shift mode's timing. The register paths into the
       SRAMs have +6.0 ns.
     - the layout's timing reports of run 14
   * - G5
     - The onward slack of the read-data registers was stated as +3.41 ns
       before the schedule and about +2.6 ns after it. The layouts give
       +2.35 to +2.47 ns before it.
     - minor
     - The specification gives run 14's figure, +2.31 ns.
     - the partition's sign-off setup
   * - G6
     - The derivation took 0.29 ns of setup and 0.12 ns of wire, left out
       0.04 ns of reconvergence credit, and started from the flow's
       -0.53 ns rather than the -0.57 ns that release 1.2's sign-off
       scales to.
     - minor
     - The derivation uses the library's 0.33 ns, 0.14 ns and the credit,
       and gives both starting figures. The chain is sized by measurement
       in the tree stage.
     - the partition's sign-off setup on the read-data registers
   * - G7
     - The read chain moves the mean arrival that the port budgets count
       from (+0.16 ns slow, +0.07 ns fast), and the plan did not say where
       in the flow the chain goes in.
     - minor
     - The specification states the shift. The chain goes in right after
       the tree, before the constraints are read again and timing is
       repaired, and its cells are kept from repair.
     - the partition's sign-off (output hold), the tree stage's log
   * - G8
     - Figures that follow the period were not restated: the standby clear
       comes after 2^20 cycles, 9.71 ms at 108 MHz against 12.1 ms, and the
       interface and integration pages gave 86.4 MHz values only. The
       requirements give no longest sweep interval to hold the clear
       against.
     - minor
     - The specification gives the clear's time in both grades, and the
       interface and integration pages give the grade's clock and budgets.
     - the release bench at 9.259 ns in ``irf_top_108``'s sign-off
       (``standby``)


Spare cells and history clear (release 1.4)
-------------------------------------------

The plan for release 1.4, the specification's sections Spare cells and
History clear with the interface's rows for ``CFG_CLEAR``, was reviewed from
the requirements and those sections before the ECO script was written, by
working cycles through the RTL and its patch, paths through the libraries,
and the first spare build of both levels (run 18). Row M1 was found at the
same time by the testbench's new runs. Rows M1 to M15 give what was found
and how release 1.4 answers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The clear reached each history one cycle before bin 0's first
       access. On back-to-back sweeps, and on a sweep cut after an even
       count, the previous sweep's last bin is judged in that next cycle
       against the limit the clear had just removed, so it came out stale
       (a 4,000 spike passed unfiltered on bin 511).
     - serious
     - The clear leaves two cycles after bin 0 leaves the crossbar and
       meets bin 0's first access in the same cycle, where the history
       gives it priority. The specification states the one corner this
       leaves: bin 0 as the only valid bin of the cleared sweep drops out
       of its limit.
     - ``clear``, ``clear_header``, ``clear_traffic``, ``clear_bin0_only``
       (the corner left, from release 1.5) and ``config`` in
       RTL (``make directed-runs``), on the ECO's netlist (``make
       clear-gate-runs``) and in ``irf_top_108_clear``'s sign-off bench
   * - M2
     - The packet decoder and the header registers sit in the west strip,
       but the standby timer's ``clear``, the ``out_error`` register and
       ``crossbar_first`` sit in the east strip, 6.6 mm away behind
       inverter chains. A mapping that crossed the die on spare buffers
       would miss both the slew limit and the period.
     - serious
     - Every new register stays in the west strip. The ``out_error`` term
       goes in ahead of the rejection's first repeater, ``crossbar_first``
       and ``header_accepted`` are taken from copies in the west, and the
       clear joins the standby clear at the first partition's pin, behind
       a fourth register, so the RTL patch has the same form.
     - the ECO's timing report and ``irf_top_108_clear``'s sign-off
       (``slack``, ``electrical``)
   * - M3
     - The rebuilt partition routes at 54.45%, over the 54% window: the
       spares take 0.93 points and the rebuild's repair 0.50 more, against
       0.05 points of headroom.
     - serious
     - Listed in signoff/pending as ``floorplan-utilization-108`` with the
       attempts made. The placed check's growth allowance (6.6%) is below
       the grade's (9.6%) and does not catch it.
     - ``make check-floorplan`` on the routed partition (open)
   * - M4
     - The top's south strip holds repeaters, diodes, clock and port
       buffers, three gates and one flop, up to 1,080 um from a group, so
       "every cell within 100 um" does not hold at the top, and full reach
       there would take the top to about 2.7%.
     - serious
     - The specification states the conflict with the 2% limit and what the
       strip holds. Listed in signoff/pending as ``spare-reach``.
     - ``make check-spares`` on the routed top (open)
   * - M5
     - Tiles without logic at global placement get no group, and a repair
       buffer later placed in an empty tile of channel 3 stands 408 um from
       a group.
     - serious
     - Stated in the specification and in the ``spare-reach`` row. A group
       in every channel tile would add 17 groups, which the 2% limit does
       not allow either.
     - ``make check-spares`` on the routed top (open)
   * - M6
     - Reach from a cell's middle to a group's middle understates the wire
       an ECO draws, and a group moved off its site would pass unseen.
     - minor
     - The specification calls reach a placement figure. A moved group is
       logged by the spare script, and the reach is judged on the routed
       layout.
     - ``make check-spares``; the ECO's log gives each spare's distance
   * - M7
     - ``make patched`` never built the history-clear copy, since its rule
       named the copy before it was defined.
     - minor
     - The definitions now come first.
     - CI's patches-apply step
   * - M8
     - The spare check's bad input matched only FIRM components, which the
       DEF writes as FIXED, so the damaged copy was the original.
     - minor
     - The damage now matches both, and the check fails on reach.
     - ``make check-spares-bad`` (CI)
   * - M9
     - The spare check was not in CI.
     - minor
     - CI checks the grade's placed partition's spares and the bad input.
       The specification's shares are of the routed levels.
     - CI
   * - M10
     - The spare netlists had not been proved, and the check that must not
       prove against release 1.2 searched for the RTL's register names,
       while the ECO's registers carry spare names.
     - minor
     - Both levels' final netlists are proved, and the unpatched check
       requires the difference to be traced to the ECO's ``eco_clear``
       nets (it is, on ``out_error``).
     - ``make equiv-final`` at both levels, ``make equiv-clear-unpatched``
   * - M11
     - A DEF carries no dont_touch, so a run from the DEF could resize
       spares.
     - minor
     - The ECO reads the routed database, runs no repair, and keeps its
       used gates dont_touch. ``cells_resized`` is a goal of 0.
     - ``irf_top_108_clear``'s sign-off (``frozen``, goals)
   * - M12
     - The sparse rule (one group per 400 um) contradicts the reach rule.
     - minor
     - It serves only the clock root's 120 um gap, which one group covers
       within 65 um.
     - ``make check-spares`` on the routed top
   * - M13
     - Figures of the plan were loose: six groups within 250 um (four is
       the minimum), the east strip's pitch (153 um), one gate ahead of
       ``out_error`` (the MUX's select carries three levels).
     - wording
     - Corrected in the specification.
     - the documents of release 1.4
   * - M14
     - The ``out_error`` row, the partition's ``clear`` row and the
       Freshness section still described type 7 and the clear as before.
     - wording
     - Updated.
     - the documents of release 1.4
   * - M15
     - Spare flops add clock and reset sinks across the die, up to the
       channels.
     - minor
     - Stated in the specification. The top's clock buffers, levels and
       skew are reported for the grade.
     - ``make clock-metrics`` on the grade's top

Top clock distribution (release 1.5)
------------------------------------

The subsection Top clock distribution of the specification was reviewed
from the requirements and the subsection before the trunk script was
written, by one reader who wrote none of it. The reading recomputed the
branches with the kit's Liberty at all three corners, the trunk's RC from
the technology LEF, and the sinks and idle activity of release 1.4's
routed tops. Rows T1 to T12 give what it found and how release 1.5 answers
it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A partition gate (``sg13g2_slgcp_1``) driving its partition's clock
       pin (0.073 pF and a stub) takes 0.55 ns with a 0.53 ns slew at the
       slow corner, and the view's path at that slew is 1.12 ns, so a
       branch is 1.95 ns and not 1.57 ns. Every pad and the insertion target
       would grow by about 0.38 ns.
     - serious
     - A ``sg13g2_buf_8`` beside each partition gate drives the pin. The
       estimates and targets were derived again.
     - the flow's clock report at the tree and routed stages; sign-off
       clock latency
   * - T2
     - The targets were nominal estimates with no room for their error,
       the plan did not say which arrival the figure is, and the fast
       figure assumed release 1.4's corner ratio, which came from a tree
       with long wires.
     - serious
     - The figure is the mean of the registers' arrivals midway between
       early and late, as the sign-off's port budgets take it, so the
       derates cancel. The schedule aims at 1.70 ns at the slow corner,
       0.09 ns above the latest estimated branch, and the typical and fast
       targets (1.13 and 0.72 ns) scale it by the cells' ratios.
     - sign-off clock latency at three corners, both grades
   * - T3
     - The corner ratios were wrong. Delay cells scale 0.42 and light
       buffers 0.40 to 0.43 from slow to fast, against 0.443 for the
       partition's view, so a partition balanced at the slow corner comes
       out about 0.03 ns late at the fast one, and top-to-partition hold
       (crossbar lanes, configuration chain, the clear's OR into
       ``u_carrier0``) loses that much of about 0.13 ns.
     - moderate
     - The flow reports every branch at both corners. The first build
       showed the ratios the other way (top paths 0.43 to 0.45, the
       partitions 0.42), so each partition is aimed 20 ps late at the slow
       corner instead (run 21).
     - ``make flat-timing`` boundary hold at the fast corner (run 23)
   * - T4
     - The sum mask's ECO hangs each new leaf on a spare load of the parent
       of its reference register's leaf and stops if there is none. Under
       ``clk_tap_west`` the builder's parents would carry 7.6 loads on
       average. A new leaf's registers also come earlier than their
       neighbours.
     - moderate
     - The builder keeps every buffer of the tap trees to 7 loads. The ECO
       top is held to the same skew limit as the base.
     - rebuilt ``irf_top_sum_mask``: its frozen check, directed runs and
       clock metrics (run 23, 0.0998 ns at the slow corner)
   * - T5
     - The grade's root tap also took the 7 channel spare flops, from
       x = 2,370 to 5,641 um and up to 1.45 mm north, so its tree would run
       along the strip and up the channels, and their middle lies over a
       partition.
     - moderate
     - Each channel's flops get a tap of their own on the trunk at the
       channel's foot, scheduled like the others.
     - clock metrics of the 108 MHz top (run 23)
   * - T6
     - The shift simulation runs on the placed netlists, before the tree,
       so it never sees the trunk, the delay chains, the moved gates or the
       repeaters of ``test_mode``.
     - moderate
     - Shift timing is left to the sign-off's shift mode on the routed
       layout, and the specification says that the simulation checks the
       chains' order only. A simulation of the routed netlists with delays
       was not added.
     - sign-off ``slack`` in shift mode (listed as a limit of the
       simulation). From release 1.6 the shift simulation runs without
       delays on the routed netlists of all five tops, with their trees
       (``make own-checks``, ``own-checks-108`` and ``own-checks-2k``)
   * - T7
     - Nothing kept other nets off TopMetal2 in the south strip, where they
       would keep only 2 um from the 12 um straps, and the sign-off's
       design rule check runs TM2.bR.
     - minor
     - The builder's nets keep to Metal4 up to TopMetal1. The grid closes a
       3 um band beside every TopMetal2 strap to signals, so that the
       router's 2 um spacing makes 5 um for the trunk and every other
       TopMetal2 wire.
     - sign-off ``drc``
   * - T8
     - A trunk's TopMetal1 riser hangs on its sinks' gates alone before
       TopMetal2 is made: about 1,150 um2 of metal against 1.45 um2 of gate,
       a ratio of about 790 against the limit of 200.
     - minor
     - A diode stands beside each trunk sink, put there by the trunk's
       schedule, since the antenna repair's jumpers took the trunk down to
       Metal2 and Metal3 (run 22).
     - the routed top's antenna report, ``make antenna-strict``
   * - T9
     - A delay cell behind a partition gate driving the pin takes 1.0 ns
       with a 0.53 ns slew.
     - minor
     - The chain stands between the gate and its buffer, which drives the
       pin.
     - the flow's clock report
   * - T10
     - The 108 MHz grade's full views give 2.018 ns on the falling arc at
       the slow corner. Balancing by them would pad the top by about 1 ns.
     - minor
     - The schedule reads the balance views, the later of the rising and
       falling arcs, at the slow corner.
     - the 108 MHz flow's clock report (run 23)
   * - T11
     - Nothing checks that the partition gates' enable, up to 2.8 mm from
       its register, still reaches each latch within the low phase after a
       reset is asserted.
     - minor
     - The layout reports that path's delay at the slow corner, which must
       stay under the low phase.
     - the flow's clock report (2.11 ns in run 23)
   * - T12
     - Each moved gate brings a TopMetal2 via stack and ends the enable and
       ``test_mode`` nets beside the partitions' clock pins, where global
       routing was already short of tracks.
     - minor
     - Global-route overflow is judged against release 1.4's at each trial.
     - ``grt-overflow`` (signoff/pending): one edge in each top, as
       before (run 23)

Two points were checked and hold. The trunk's load (0.40 to 0.44 pF with
its sinks) keeps its slew at 0.175 to 0.19 ns at the slow corner with no
repeater. The corridors that the straps leave in the south strip are
given in the specification. The history clear adds no clock load, since its spare
flops are in the base, and its ECO route gives the top metals no capacity.

Short-range derivative (release 1.6)
------------------------------------

The specification's section Short-range derivative was reviewed from the
requirements and the section by one reader who wrote none of it. The
reading came after the first builds of both levels (run 25), not before
the first floorplan script, so the first layouts were at hand: it took its
figures from the section, the derivative's RTL patch, the kit's 1024x64
and 2048x64 views and those layouts, and ran the derivative's bench, its
clock metrics and flat timing. Rows D1 to D9 give what it found and how
release 1.6 answers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Every bench run fails with ``out_ready did not rise`` at cycle
       1,038. The RTL patch halves the partitions' initialization to 1,024
       cycles, but the standby timer still counts 2,056 cycles before it
       raises ``ready``, so ``out_ready`` comes at 2,058 and not at 1,034.
     - serious
     - The RTL patch sets the timer's count to 1,032 cycles, which keeps
       the product's 8 cycles after the partitions' initialization.
     - the ready check of every bench run (15 of 15 pass, run 26)
   * - D2
     - With D1 fixed, 5 of the 12 release runs still fail (workload, early,
       standby, both random seeds, resets) on their own plans. They
       plan 4,096-bin sweeps, which the derivative rejects, and no run
       covers 2,048 bins, 2,048 then 512 with no gap, or headers of 2,050
       and 4,096.
     - serious
     - The testbench patch scales the full-length sweeps and the random
       lengths to 2,048 and adds ``short_back_to_back``, ``short_header``
       and ``short_last_bin`` (doc/verification.rst).
     - the derivative's bench and extra bench (run 26)
   * - D3
     - The derivative's design files gave ``clk_video`` 9.259 ns, the 108
       MHz grade's period, so the bench and the sign-off's power ran at
       the wrong clock and the sign-off's SDC check failed the target.
     - serious
     - Both design files give 11.574 ns.
     - sign-off ``sdc`` and ``bench`` (run 26)
   * - D4
     - The band is a row taller than the grade's and its middle falls on a
       row edge, so the reach rule asks 20 spare groups, 3,121 um2 or 2.1%
       of the partition's cells, over the 2% limit.
     - minor
     - The partition's band is held to 18 groups (1.89%). Its farthest
       cell is 99.7 um from a group.
     - ``check-spares`` on the routed partition (run 26)
   * - D5
     - The section named the long die crossings as the top's worst paths.
       In the first routed top the worst setup path at the slow corner is
       a read port's row select into its sample register, +3.42 ns, whose
       OR tree drives both columns of the array with a 0.84 ns slew.
     - minor
     - The section says so. The margin is about 30% of the period, so the
       selects are not buffered per column.
     - sign-off ``slack`` at the slow corner
   * - D6
     - The buffer estimate's terms did not follow from their sources: a
       merge count of 12 that neither build gave, and three channel trees
       for four channel sinks.
     - minor
     - The terms are the grade's counts from run 23, and the section
       quotes the measured figure.
     - ``clock-metrics`` (1,343 buffers, run 26)
   * - D7
     - Citations and figures: the product partition's cell area is run 2's,
       not run 5's, the column width from the script's rounding is
       695.04 um, not 694.56 um, and the partition's settings said 52% on
       the placed partition where the sizing is for the routed one.
     - minor
     - Corrected in the section and in ``flow/irf_carrier/setup_2k.tcl``.
     - reading
   * - D8
     - The interface page gave only the product's sweep lengths and ready
       delay, and said ``CFG_CLEAR`` is rejected at 86.4 MHz.
     - minor
     - doc/interface.rst has a section Short-range derivative with the
       figures that differ.
     - reading
   * - D9
     - The section said nothing of idle power or IR drop at the new height.
     - minor
     - Both have a paragraph. Idle power was estimated at about 12% of the
       sustained run, and IR drop at about 0.14% at the top.
     - ``idle-power`` (13.4%, run 26) and the sign-off's ``ir``

The idle figure came out above the estimate, since the 82 spare flops of
the top and the 18 of each partition are clocked in every cycle, as in the
108 MHz grade (13.7%).

These cases were worked through and hold. A 2,048-bin sweep followed by a
512-bin one with no gap keeps bins 0 to 511 fresh, and the next 2,048-bin
sweep finds bins 512 to 2,047 stale by both limit and tag. The write-back
of bin 2,047 (bank 1, address 1,023) lands while bin 2 of the next sweep
reads bank 0. After a one-beat gap the write-backs of bins 2,046 and 2,047
meet the reads of bins 0 and 1 and wait one cycle in the holding entry,
whose 10-bit address carries 1,023. A trigger after 2,047 bins drops bin
2,046. The 13-bit length register holds 4,096 as 0x1000, which is
rejected, as are 2,050 and 0, and no value wraps to a legal length. The
11-bit index and the freshness compare do not wrap at 2,047. The band's
Metal5 and Metal3 pins lie 27.51 um into the band, as in the product, and
the south pins lie in the gap between the macros. The partition view's
clock path is within 11 ps of the product's, and the routed top's port
registers see 1.838 ns and 0.793 ns at the slow and fast corners. Flat
hold across each boundary is at least +0.145 ns at the fast corner
(run 26). The enable path to the farthest partition gate is 2.89 ns at
the slow corner in run 25 and 4.09 ns in run 26, inside the 5.79 ns low
phase, and both trunks stay under the 6 mm that one buffer drives.

