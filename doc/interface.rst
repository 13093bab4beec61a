Interface
=========

This page gives what is seen at the ports of ``irf_top`` and ``irf_carrier``
and in the configuration registers, to the cycle where it matters. The
behaviour behind it is in the specification.

All ports are synchronous to the rising edge of ``clk_video`` except
``rst_n``, which is asserted asynchronously, and ``test_mode``, which is
static.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_video``
     - in
     - 1
     - Video clock, 86.4 MHz (11.574 ns) in ``func`` in release 1.2 and
       108 MHz (9.259 ns) in the 108 MHz grade (release 1.3), 25 MHz in
       ``shift``.
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asserted asynchronously, released through a
       two-stage synchronizer. Minimum low time 3 cycles.
   * - ``test_mode``
     - in
     - 1
     - Scan test. Bypasses the reset synchronizers and makes every clock
       gate transparent. Low in functional use.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. The SRAMs are disabled while it is high.
   * - ``scan_in[11:0]``
     - in
     - 12
     - Chain inputs. Bits 3 to 0 feed the top's own four chains, bits
       5 to 4 ``u_carrier0``, 7 to 6 ``u_carrier1``, 9 to 8 ``u_carrier2``
       and 11 to 10 ``u_carrier3``.
   * - ``scan_out[11:0]``
     - out
     - 12
     - Chain outputs, numbered as ``scan_in``. Low in functional mode
       before scan insertion.
   * - ``in_valid``
     - in
     - 1
     - Qualifies the whole ``in_data`` word of this beat.
   * - ``in_data[63:0]``
     - in
     - 64
     - Bits 12j+11 to 12j carry the lane j sample (j = 0 to 3, unsigned
       log video). Bits 63 to 48 carry the packet channel.
   * - ``out_valid``
     - out
     - 1
     - High on every bin of every sweep, whether or not its samples were
       missing.
   * - ``out_first``
     - out
     - 1
     - High with ``out_valid`` on bin 0 of a sweep.
   * - ``out_missing[3:0]``
     - out
     - 4
     - Bit c is high when carrier c's bin was missing. Its value field is
       then zero and it adds nothing to the sum. Zero while ``out_valid`` is
       low.
   * - ``out_data[63:0]``
     - out
     - 64
     - Bits 12c+11 to 12c carry carrier c's filtered value, bits 63 to 48
       the sum of the values that are present, less those of the carriers
       in ``sum_exclude``. Zero while ``out_valid`` is low.
   * - ``out_ready``
     - out
     - 1
     - Low during reset and memory initialization. Beats before it rises
       are ignored.
   * - ``out_error``
     - out
     - 1
     - One-cycle pulse for each rejected packet (malformed header, header
       word outside a header, rank out of range, and type 7 before release
       1.4 or in the 86.4 MHz grade).

Packet channel
--------------

A packet word is ``in_data[63:48]`` on a beat with ``in_valid`` high. Bits
63 to 61 give the type and bits 60 to 48 the payload. The lane samples of
the same beat are ordinary samples.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Type
     - Name
     - Payload
   * - 0
     - none
     - No packet on this beat.
   * - 1
     - ``HDR_LENGTH``
     - First header word. Payload bits 12 to 0 give the sweep length N.
   * - 2
     - ``HDR_ORDER``
     - Second header word. Bits 2j+1 to 2j give the carrier fired in
       slot j. Bits 12 to 8 are ignored.
   * - 3
     - ``HDR_OFFSET``
     - Third to sixth header words, for slots 0, 1, 2 and 3 in that order.
       Bits 6 to 0 give the slot's alignment offset a_j (0 to 127). Bits
       12 to 7 are ignored.
   * - 4
     - ``CFG_THRESHOLD``
     - Bits 11 to 0 give the replacement threshold. Bit 12 is ignored.
   * - 5
     - ``CFG_RANK``
     - Bits 3 to 0 give the rank K, 1 to ``WINDOW``. Bits 12 to 4 are
       ignored.
   * - 6
     - ``CFG_CONTROL``
     - Bit 0 enables the filter. Bits 4 to 1 give ``sum_exclude[3:0]``
       (release 1.2). Bits 12 to 5 are ignored.
   * - 7
     - ``CFG_CLEAR``
     - Asks for a history clear (release 1.4, 108 MHz grade). The payload
       is ignored.

A header is six packet words on six consecutive beats: ``HDR_LENGTH``,
``HDR_ORDER`` and four ``HDR_OFFSET``. The beat after the last word is the
trigger beat T0. The header is rejected, and starts no sweep, when any of
the following holds:

- N is odd, below 512 or above 4,096,
- the slot order is not a permutation of 0 to 3,
- a beat inside the header has ``in_valid`` low or any other packet word,
  type 0 and a new ``HDR_LENGTH`` included, which is then discarded as
  well,
- T0 is less than 16 beats after the previous accepted trigger.

``HDR_ORDER`` or ``HDR_OFFSET`` outside a header, and ``CFG_RANK`` with
K = 0 or K above ``WINDOW`` are rejected. Before release 1.4, and in the
86.4 MHz grade, type 7 is rejected as well. A rejected configuration
write leaves the register unchanged. Every rejection gives one
``out_error`` pulse, 2 cycles after the beat that decided it. A bad length,
a bad slot order and a short trigger spacing are decided at the sixth
header word, an interrupted header at the interrupting beat.

Configuration registers
-----------------------

The registers sit in the top, are written only by packets and are shared by
all four carriers.

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 58

   * - Register
     - Width
     - Reset
     - Function
   * - threshold
     - 12
     - 64
     - A sample is replaced when it exceeds the selected order statistic
       by more than this.
   * - rank
     - 4
     - 6
     - Rank K of the order statistic, 1 being the smallest of the
       ``WINDOW`` values ranked.
   * - enable
     - 1
     - 1
     - With 0 every sample passes unchanged. History is kept either way.
   * - sum_exclude
     - 4
     - 0
     - With bit c set, carrier c is left out of the sum on
       ``out_data[63:48]``. Its value, its ``out_missing`` bit and the rest
       of the output word are unchanged. Release 1.2.

A write changes a pending copy. The pending copy is taken over when a
header is accepted, and each carrier applies it from its own bin 0 of that
sweep to the end of the sweep. A write therefore applies from the first
sweep whose header starts after the write beat, and never part way
through a sweep. A rejected header takes nothing over. ``sum_exclude``
follows the same rule and switches for all four carriers in the output
cycle of bin 0. A value holds until the next write, and every
``CFG_CONTROL`` write sets the enable and all four mask bits together.

Software that wrote ones into bits 4 to 1 of ``CFG_CONTROL`` before release
1.2, where they were ignored, now leaves those carriers out of the sum.
Software that wrote zeros there sees no change.

History clear
-------------

The radar sends ``CFG_CLEAR`` when the range scale changes, because every
bin's history then belongs to another range. A ``CFG_CLEAR`` word outside a
header gives no ``out_error`` and leaves a clear request pending. The
request is taken over by the next accepted header, like a configuration
write, and the sweep of that header finds every bin's history stale in all
four carriers, exactly as the first sweep after a standby clear. The sweep
in progress when the word arrives keeps its history. Two or more words
before one accepted header give one clear, and a word in the beat after a
header's last word belongs to the header after it.

Software that sent type 7 before release 1.4 received an ``out_error`` for
each such word outside a header and saw no other effect. From release 1.4
each of those words clears the history of the next accepted sweep, which
then passes every sample unchanged and restarts its history. Software that
never sent type 7 sees no change. The 86.4 MHz grade keeps the old
behaviour.

The 86.4 MHz grade has no ``CFG_CLEAR``. After a range change the radar
sends one sweep with offsets 0 and ``in_valid`` low on every beat from its
trigger to its end, so that every bin of it is missing. This clears the
limit, so the sweep after it finds every bin stale.

Timing at the ports
-------------------

Bin r of the carrier fired in slot j is the lane j sample of beat
T0 + r - a_j, where a beat is counted whether or not ``in_valid`` is high.
It leaves on ``out_data`` in cycle T0 + r + L, with L = 19, for all four
carriers in the same cycle. The latency from input port to output port is
therefore L + a_j. A bin whose beat had ``in_valid`` low, or that came
before ``out_ready`` rose, is missing.

A sweep holds bins 0 to N - 1 and no gap is needed between sweeps. A
trigger T0' before T0 + N ends the current sweep after M = T0' - T0 bins.
When M is odd, bin M - 1 is reported missing and is not read, and its
history entry is marked stale like that of any missing bin.

When requests meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Configuration write during a sweep
     - The sweep in progress keeps its configuration. The write applies
       from the next accepted header.
   * - ``sum_exclude`` write, then headers 16 beats apart
     - Each sweep's bins are summed with the mask pending at its own
       header's acceptance, up to the last bin of the sweep, although the
       next header is accepted before the first sweep's bin 0 leaves.
   * - ``sum_exclude`` write, then a rejected header
     - Nothing is applied. The next accepted header applies the write.
   * - ``CFG_CONTROL`` word inside a header
     - The header is rejected with ``out_error`` and the word is discarded
       with it, so no pending copy changes.
   * - Missing bin of an excluded carrier
     - ``out_missing`` is set and the value field is zero as for any missing
       bin. The sum is unaffected.
   * - Header during a sweep
     - Its words ride the packet channel while bins continue. If it is
       accepted, its trigger ends the current sweep early as above. If it is
       rejected, the current sweep continues.
   * - Trigger before T0 + N
     - Ends the sweep after M bins, dropping bin M - 1 when M is odd.
   * - Trigger less than 16 beats after the previous one
     - The header is rejected with ``out_error``.
   * - Read and write-back on one bank in one cycle
     - The read goes ahead. The write-back waits one cycle in the bank's
       holding register and lands in the next cycle, which never reads that
       bank twice in a row. Invisible at the ports.
   * - Write-back and the next read of the same bin
     - Cannot meet: a bin is read again at least 16 cycles later, and its
       write-back lands at most 4 cycles after its read.
   * - Beat during reset or initialization
     - Ignored. Packets are not decoded, and the beat is recorded as missing
       in the alignment buffer.
   * - Standby clear and a header in the same cycle
     - The clear still goes out and reaches every partition before bin 0
       of the new sweep, so the new sweep sees all history as stale.
   * - ``CFG_CLEAR`` outside a header
     - No ``out_error``. The first sweep whose header is accepted after the
       word finds every bin stale in all four carriers.
   * - ``CFG_CLEAR`` during a sweep
     - The sweep in progress keeps its history. The clear applies to the
       sweep of the next accepted header.
   * - ``CFG_CLEAR``, then a rejected header
     - The rejected header takes nothing over, so the request stays pending
       for the next accepted header.
   * - Two or more ``CFG_CLEAR`` words before one accepted header
     - One clear, for the sweep of that header.
   * - ``CFG_CLEAR`` in the beat after a header's last word
     - The header just completed takes nothing of it. The request waits for
       the header after it.
   * - ``CFG_CLEAR`` inside a header
     - The header is rejected with ``out_error`` and the word is discarded
       with it, so no clear is pending.
   * - ``CFG_CLEAR`` during reset or initialization
     - Ignored, as every beat is.
   * - ``CFG_CLEAR`` in the cycle of a standby clear
     - The standby clear goes out as usual and the request stays pending.
       The next accepted sweep finds every bin stale, which it would have
       done after the standby clear alone.
   * - Standby longer than 2^21 cycles
     - The clear repeats every 2^20 cycles without a trigger. Each repeat
       finds the limit already cleared.

Partition ports
---------------

``irf_carrier`` is placed four times, west to east ``u_carrier0`` to
``u_carrier3``. Every port except the clock, reset, test and scan ports is
launched and captured by a register inside the partition.

A carrier stream has three fields: ``valid`` (the bin is present),
``first`` (bin 0, meaningful on every beat) and a 12-bit sample or value.
Slot s of a bus uses bit s of ``*_valid`` and ``*_first`` and bits
12s+11 to 12s of the sample or value.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_video``
     - in
     - 1
     - The partition's gated clock from the top.
   * - ``rst_n``
     - in
     - 1
     - Reset, asserted asynchronously, released on the partition's clock.
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - As at the top.
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - 2 each
     - The partition's two chains.
   * - ``lane_in_valid[3:0]``, ``lane_in_first[3:0]``, ``lane_in_sample[47:0]``
     - in
     - 56
     - West lane slots. Slot 0 is this partition's carrier, slots 1 to 3
       are forwarded.
   * - ``lane_out_valid[2:0]``, ``lane_out_first[2:0]``, ``lane_out_sample[35:0]``
     - out
     - 42
     - West slots 1 to 3 as east slots 0 to 2, one cycle later.
   * - ``res_in_valid[2:0]``, ``res_in_first[2:0]``, ``res_in_value[35:0]``
     - in
     - 42
     - Results of the partitions to the west, nearest first.
   * - ``res_out_valid[3:0]``, ``res_out_first[3:0]``, ``res_out_value[47:0]``
     - out
     - 56
     - Slot 0 is this partition's result, slots 1 to 3 are west slots 0 to
       2, one cycle later.
   * - ``cfg_in_clear``, ``cfg_in_enable``, ``cfg_in_rank[3:0]``, ``cfg_in_threshold[11:0]``
     - in
     - 18
     - Configuration chain. ``clear`` is a one-cycle clear of the
       freshness limit, from the standby timer or, from release 1.4, from
       ``CFG_CLEAR``.
   * - ``cfg_out_*``
     - out
     - 18
     - The configuration chain, one cycle later.

The top drives ``lane_in_*`` slots 0 to 3 of ``u_carrier0`` from the
crossbar (slot k carries carrier k), ties lane slot 3 of ``u_carrier1`` to
``u_carrier3`` and the result slots of ``u_carrier0`` to zero, and takes
the four results from ``res_out_*`` of ``u_carrier3`` (slot k carries
carrier 3 - k).

Short-range derivative
----------------------

``irf_top_2k`` and ``irf_carrier_2k`` (release 1.6) have the ports, packets
and timing of the 86.4 MHz product and the function of release 1.5 with
both of its ECOs. Only the figures below differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - Product
     - Short-range derivative
   * - sweep length N
     - even, 512 to 4,096
     - even, 512 to 2,048
   * - ``out_ready`` after the reset's release
     - 2,058 cycles
     - 1,034 cycles
   * - ``CFG_CONTROL`` bits 4 to 1, the sum mask
     - release 1.2 on
     - accepted
   * - ``CFG_CLEAR`` (type 7)
     - rejected in the 86.4 MHz grade
     - accepted, as in the 108 MHz grade from release 1.4

A header asking for more than 2,048 bins is a bad length: it is rejected
with one ``out_error`` pulse at its sixth word, it starts no sweep, the
sweep in progress continues, and a pending history clear stays pending.
Beats are decoded from ``out_ready`` on, 1,032 cycles after the top's own
release of reset.
