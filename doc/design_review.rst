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
       reset and by the standby clear.
     - ``standby``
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
