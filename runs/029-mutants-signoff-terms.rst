Run 29: the derivative top's survivors on the sign-off's terms
==============================================================

No layout was built. At commit c5e5f54, with the derivative's RTL from
``make patched``, ``formal/zero_start.py`` posed each proof of the survivors
of ``irf_top_2k``'s mutant draw on the sign-off's terms, and ``make
formal-2k`` ran the derivative's mutant proofs after the fix of two of its
variants.

The sign-off's verdicts
-----------------------

From run 28's ``build/signoff/irf_top_2k/mutants/mutants.csv`` (draw
``all``, 31 mutants; 30 counted, 25 caught, one proved equivalent by the
sign-off itself) and the ends of its proof logs:

.. code-block:: none

   12,all,equivalent,,".../irf_sweep_control.sv:36: u_sweep_control.bins_left[3] stuck at 1 ..."
   14,all,survived,,.../irf_reset_sync.sv:11: u_carrier1.u_reset.stage2 is never reset
   15,all,survived,,.../irf_sram_1024x64.sv:16: u_carrier3.u_history.u_bank0.u_read_gate.clk inverted at pin A_CLK of u_carrier3.u_history.u_bank0.u_sram_high.u_macro
   18,all,survived,,.../irf_input_register.sv:10: u_input_register.packet_valid is never reset
   23,all,survived,,".../irf_packet_decoder.sv:134: u_packet_decoder.slot_offset[14] inverted (Yosys's $dff, pin Q, bit 0 of 7)"
   27,all,survived,,".../irf_config_registers.sv:29: u_config_registers.header_exclude[1] inverted (Yosys's $aldff, pin Q, bit 1 of 4)"
   103,control,survived,,".../irf_history.sv:79: '~init_active' stuck at 1 in 'bin_first & ~init_active', in the logic of u_carrier0.u_history.first_read"

   proof14.log:  Output 0 of miter "proof_proof_miter" was asserted in frame 2.
                 Networks are not equivalent.
   proof15.log:  The network has no latches. Running CEC.
                 SATISFIABLE
   proof18.log, proof23.log, proof27.log, proof103.log:
                 No output failed in 7 frames.
                 Reached limit on the number of timeframes (8).

(The paths are shortened to ``...``; they are ``build/short_range/rtl/``.)

Proofs on the sign-off's terms
------------------------------

``python3 formal/zero_start.py --build /var/cache/irf/zs/run29 --jobs 4``,
2 min 30 s:

.. code-block:: none

    14 reset_stage2_unreset_partition_2k  prove  FAIL     as recorded   first failed assertion miter.sv:747.19-747.76
    14 reset_stage2_unreset_partition_2k  bmc    FAIL     as recorded   first failed assertion miter.sv:747.19-747.76
    14 reset_stage2_unreset               prove  PASS     as recorded   proved by induction
    14 reset_stage2_unreset               bmc    PASS     as recorded   checked to step 23
    15 bank0_high_clock_inverted_2k       prove  FAIL     as recorded   first failed assertion miter.sv:706.5-706.82
    15 bank0_high_clock_inverted_2k       bmc    PASS     as recorded   checked to step 15
    18 packet_valid_unreset               prove  PASS     as recorded   proved by induction
    18 packet_valid_unreset               bmc    PASS     as recorded   checked to step 23
    23 slot_offset_toggle                 prove  PASS     as recorded   proved by induction
    23 slot_offset_toggle                 bmc    PASS     as recorded   checked to step 23
    27 header_exclude_toggle_2k           prove  PASS     as recorded   proved by induction
    27 header_exclude_toggle_2k           bmc    PASS     as recorded   checked to step 23
   103 first_read_during_init_2k          prove  FAIL     as recorded   first failed assertion environment.sv:53.38-53.74
   103 first_read_during_init_2k          bmc    PASS     as recorded   checked to step 23
     - forward_first0_high                prove  FAIL     as recorded   first failed assertion miter.sv:597.19-597.68
     - forward_first0_high                bmc    FAIL     as recorded   first failed assertion miter.sv:597.19-597.68

The failed assertions are: 14, ``cfg_out_threshold`` of the partition at
step 2, where ``rst_n`` falls; 15, the equality of bank 0's read-data
register at step 6 with ``test_mode`` high since step 0; 103, the
environment's invariant that a partition out of initialization has been
released for 1,024 cycles, at step 0 (from zeros no reset has run); the
control, ``res_out_first``, the port that the mutant changes.

A cover run, once and not kept, on ``packet_valid_unreset``'s derived check
(mode ``cover``, 12 steps) reached a reset in test mode released with
``scan_en`` high at step 2, so the free inputs are not cut short by the
derived assumptions. The same run did not reach a difference of the two
copies' ``packet_valid`` in 12 steps; from zeros ``out_ready`` takes 1,032
cycles, so only the induction says anything about the decoder.

The script fails on a bad input: with the control recorded as holding
(``PASS``, ``PASS``), it printed ``DIFFERS, recorded PASS`` for both checks
and exited 1.

Result: 18, 23 and 27 hold on the sign-off's terms, and its bar without
them reads 25 of 27 (92.6%). 14 and 15 do not; they remain plain misses
that the proofs under the specification's assumptions
(``formal/run.sh``) show no allowed input can see at the ports.

The derivative's proofs
-----------------------

``first_read_during_init_2k`` and ``reset_sync_bypassed_partition_2k``
kept the partition's inputs quiet for the product's 2,056 cycles after the
release; the derivative is ready after 1,032. With 1,032 both pass (23 s
and 50 s); with 1,000, ``first_read_during_init`` ended ``UNKNOWN`` and
``run.sh`` printed ``FAILED``. ``FORMAL_JOBS=8 make formal-2k``, 1 min 59 s:

.. code-block:: none

   sweep_threshold_load           irf_carrier  PASS       44s  ok
   sweep_enable_load              irf_carrier  PASS       59s  ok
   index_read_unreset             irf_carrier  PASS       49s  ok
   first_read_during_init         irf_carrier  PASS       19s  ok
   bank0_enable_high              irf_carrier  PASS       52s  ok
   forward_first2_high_partition  irf_carrier  PASS       16s  ok
   init_address_bit6              irf_carrier  PASS       39s  ok
   reset_sync_bypassed_partition  irf_carrier  PASS       62s  ok
   reset_stage2_unreset_partition irf_carrier  PASS       62s  ok
   bank0_high_clock_inverted_2k   irf_carrier  PASS       99s  ok
   forward_first2_high            irf_top      PASS       31s  ok
   reset_sync_bypassed            irf_top      PASS       64s  ok
   reset_stage2_unreset           irf_top      PASS       55s  ok
   packet_valid_unreset           irf_top      PASS       29s  ok
   slot_offset_toggle             irf_top      PASS       26s  ok
   forward_first0_high            irf_carrier  FAIL       13s  ok (expected failure)
   header_exclude_reset           irf_top      PASS       34s  ok
   header_exclude_toggle_2k       irf_top      PASS       31s  ok
