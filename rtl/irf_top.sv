module irf_top (
  input  logic        clk_video,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,

  input  logic        in_valid,
  input  logic [63:0] in_data,

  output logic        out_valid,
  output logic        out_first,
  output logic [3:0]  out_missing,
  output logic [63:0] out_data,
  output logic        out_ready,
  output logic        out_error
);

  logic        reset_n;

  logic        ready;
  logic        beat_valid;
  logic        packet_valid;
  logic [15:0] packet_word;

  logic            header_accepted;
  logic [11:0]     sweep_length;
  logic [7:0]      slot_order;
  logic [3:0][6:0] slot_offset;
  logic            threshold_write;
  logic            rank_write;
  logic            control_write;
  logic [11:0]     write_value;

  logic        standby_clear;
  logic        clear_window;

  logic        address_active;
  logic        address_first;
  logic        address_step;
  logic        read_active;
  logic        read_first;
  logic        read_drop;

  logic [6:0]         write_row;
  logic [127:0][48:0] buffer_rows;
  logic [3:0]         read_valid;
  logic [3:0][11:0]   read_sample;

  logic [3:0]  crossbar_valid;
  logic        crossbar_first;
  logic [47:0] crossbar_sample;
  logic        sweep_bin;

  logic        cfg_enable;
  logic [3:0]  cfg_rank;
  logic [11:0] cfg_threshold;

  logic [3:0]  carrier_clk;

  logic [2:0]  lane_valid_0;
  logic [2:0]  lane_first_0;
  logic [35:0] lane_sample_0;
  logic [3:0]  res_valid_0;
  logic [3:0]  res_first_0;
  logic [47:0] res_value_0;
  logic        cfg_clear_0;
  logic        cfg_enable_0;
  logic [3:0]  cfg_rank_0;
  logic [11:0] cfg_threshold_0;

  logic [2:0]  lane_valid_1;
  logic [2:0]  lane_first_1;
  logic [35:0] lane_sample_1;
  logic [3:0]  res_valid_1;
  logic [3:0]  res_first_1;
  logic [47:0] res_value_1;
  logic        cfg_clear_1;
  logic        cfg_enable_1;
  logic [3:0]  cfg_rank_1;
  logic [11:0] cfg_threshold_1;

  logic [2:0]  lane_valid_2;
  logic [2:0]  lane_first_2;
  logic [35:0] lane_sample_2;
  logic [3:0]  res_valid_2;
  logic [3:0]  res_first_2;
  logic [47:0] res_value_2;
  logic        cfg_clear_2;
  logic        cfg_enable_2;
  logic [3:0]  cfg_rank_2;
  logic [11:0] cfg_threshold_2;

  logic [2:0]  lane_valid_3;
  logic [2:0]  lane_first_3;
  logic [35:0] lane_sample_3;
  logic [3:0]  res_valid_3;
  logic [3:0]  res_first_3;
  logic [47:0] res_value_3;
  logic        cfg_clear_3;
  logic        cfg_enable_3;
  logic [3:0]  cfg_rank_3;
  logic [11:0] cfg_threshold_3;

  irf_reset_sync u_reset_sync (
    .clk        (clk_video),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reset_n)
  );

  // beats before ready are written as missing and never decoded
  assign beat_valid = in_valid & ready;

  // packet channel
  irf_input_register u_input_register (
    .clk          (clk_video),
    .rst_n        (reset_n),
    .beat_valid   (beat_valid),
    .in_packet    (in_data[63:48]),
    .packet_valid (packet_valid),
    .packet_word  (packet_word)
  );

  irf_packet_decoder u_packet_decoder (
    .clk             (clk_video),
    .rst_n           (reset_n),
    .packet_valid    (packet_valid),
    .packet_word     (packet_word),
    .header_accepted (header_accepted),
    .sweep_length    (sweep_length),
    .slot_order      (slot_order),
    .slot_offset     (slot_offset),
    .threshold_write (threshold_write),
    .rank_write      (rank_write),
    .control_write   (control_write),
    .write_value     (write_value),
    .error           (out_error)
  );

  irf_config_registers u_config_registers (
    .clk             (clk_video),
    .rst_n           (reset_n),
    .threshold_write (threshold_write),
    .rank_write      (rank_write),
    .control_write   (control_write),
    .write_value     (write_value),
    .header_accepted (header_accepted),
    .sweep_start     (read_first),
    .cfg_enable      (cfg_enable),
    .cfg_rank        (cfg_rank),
    .cfg_threshold   (cfg_threshold)
  );

  irf_standby_timer u_standby_timer (
    .clk             (clk_video),
    .rst_n           (reset_n),
    .header_accepted (header_accepted),
    .ready           (ready),
    .clear           (standby_clear),
    .clear_window    (clear_window)
  );

  assign out_ready = ready;

  irf_sweep_control u_sweep_control (
    .clk             (clk_video),
    .rst_n           (reset_n),
    .header_accepted (header_accepted),
    .sweep_length    (sweep_length),
    .address_active  (address_active),
    .address_first   (address_first),
    .address_step    (address_step),
    .read_active     (read_active),
    .read_first      (read_first),
    .read_drop       (read_drop)
  );

  // alignment buffer
  irf_align_buffer u_align_buffer (
    .clk          (clk_video),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .beat_valid   (beat_valid),
    .beat_samples (in_data[47:0]),
    .write_row    (write_row),
    .rows         (buffer_rows)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [127:0][12:0] lane_rows;

    for (genvar row = 0; row < 128; row++) begin : g_row
      assign lane_rows[row] = {buffer_rows[row][48], buffer_rows[row][12*lane +: 12]};
    end

    irf_read_port u_read_port (
      .clk          (clk_video),
      .rst_n        (reset_n),
      .address_load (header_accepted),
      .address_step (address_step),
      .write_row    (write_row),
      .offset       (slot_offset[lane]),
      .read_load    (address_active),
      .rows         (lane_rows),
      .read_valid   (read_valid[lane]),
      .read_sample  (read_sample[lane])
    );
  end

  irf_crossbar u_crossbar (
    .clk         (clk_video),
    .rst_n       (reset_n),
    .order_load  (address_first),
    .slot_order  (slot_order),
    .read_active (read_active),
    .read_first  (read_first),
    .read_drop   (read_drop),
    .read_valid  (read_valid),
    .read_sample (read_sample),
    .lane_valid  (crossbar_valid),
    .lane_first  (crossbar_first),
    .lane_sample (crossbar_sample),
    .sweep_bin   (sweep_bin)
  );

  // partition clocks
  irf_gate_control u_gate_control (
    .clk             (clk_video),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .ready           (ready),
    .header_accepted (header_accepted),
    .address_active  (address_active),
    .read_active     (read_active),
    .clear_window    (clear_window),
    .carrier_clk     (carrier_clk)
  );

  // partitions, west to east
  irf_carrier u_carrier0 (
    .clk_video         (carrier_clk[0]),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4]),
    .lane_in_valid     (crossbar_valid),
    .lane_in_first     ({4{crossbar_first}}),
    .lane_in_sample    (crossbar_sample),
    .res_in_valid      (3'd0),
    .res_in_first      (3'd0),
    .res_in_value      (36'd0),
    .cfg_in_clear      (standby_clear),
    .cfg_in_enable     (cfg_enable),
    .cfg_in_rank       (cfg_rank),
    .cfg_in_threshold  (cfg_threshold),
    .lane_out_valid    (lane_valid_0),
    .lane_out_first    (lane_first_0),
    .lane_out_sample   (lane_sample_0),
    .res_out_valid     (res_valid_0),
    .res_out_first     (res_first_0),
    .res_out_value     (res_value_0),
    .cfg_out_clear     (cfg_clear_0),
    .cfg_out_enable    (cfg_enable_0),
    .cfg_out_rank      (cfg_rank_0),
    .cfg_out_threshold (cfg_threshold_0)
  );

  irf_carrier u_carrier1 (
    .clk_video         (carrier_clk[1]),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6]),
    .lane_in_valid     ({1'b0, lane_valid_0}),
    .lane_in_first     ({1'b0, lane_first_0}),
    .lane_in_sample    ({12'd0, lane_sample_0}),
    .res_in_valid      (res_valid_0[2:0]),
    .res_in_first      (res_first_0[2:0]),
    .res_in_value      (res_value_0[35:0]),
    .cfg_in_clear      (cfg_clear_0),
    .cfg_in_enable     (cfg_enable_0),
    .cfg_in_rank       (cfg_rank_0),
    .cfg_in_threshold  (cfg_threshold_0),
    .lane_out_valid    (lane_valid_1),
    .lane_out_first    (lane_first_1),
    .lane_out_sample   (lane_sample_1),
    .res_out_valid     (res_valid_1),
    .res_out_first     (res_first_1),
    .res_out_value     (res_value_1),
    .cfg_out_clear     (cfg_clear_1),
    .cfg_out_enable    (cfg_enable_1),
    .cfg_out_rank      (cfg_rank_1),
    .cfg_out_threshold (cfg_threshold_1)
  );

  irf_carrier u_carrier2 (
    .clk_video         (carrier_clk[2]),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[9:8]),
    .scan_out          (scan_out[9:8]),
    .lane_in_valid     ({1'b0, lane_valid_1}),
    .lane_in_first     ({1'b0, lane_first_1}),
    .lane_in_sample    ({12'd0, lane_sample_1}),
    .res_in_valid      (res_valid_1[2:0]),
    .res_in_first      (res_first_1[2:0]),
    .res_in_value      (res_value_1[35:0]),
    .cfg_in_clear      (cfg_clear_1),
    .cfg_in_enable     (cfg_enable_1),
    .cfg_in_rank       (cfg_rank_1),
    .cfg_in_threshold  (cfg_threshold_1),
    .lane_out_valid    (lane_valid_2),
    .lane_out_first    (lane_first_2),
    .lane_out_sample   (lane_sample_2),
    .res_out_valid     (res_valid_2),
    .res_out_first     (res_first_2),
    .res_out_value     (res_value_2),
    .cfg_out_clear     (cfg_clear_2),
    .cfg_out_enable    (cfg_enable_2),
    .cfg_out_rank      (cfg_rank_2),
    .cfg_out_threshold (cfg_threshold_2)
  );

  irf_carrier u_carrier3 (
    .clk_video         (carrier_clk[3]),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:10]),
    .scan_out          (scan_out[11:10]),
    .lane_in_valid     ({1'b0, lane_valid_2}),
    .lane_in_first     ({1'b0, lane_first_2}),
    .lane_in_sample    ({12'd0, lane_sample_2}),
    .res_in_valid      (res_valid_2[2:0]),
    .res_in_first      (res_first_2[2:0]),
    .res_in_value      (res_value_2[35:0]),
    .cfg_in_clear      (cfg_clear_2),
    .cfg_in_enable     (cfg_enable_2),
    .cfg_in_rank       (cfg_rank_2),
    .cfg_in_threshold  (cfg_threshold_2),
    .lane_out_valid    (lane_valid_3),
    .lane_out_first    (lane_first_3),
    .lane_out_sample   (lane_sample_3),
    .res_out_valid     (res_valid_3),
    .res_out_first     (res_first_3),
    .res_out_value     (res_value_3),
    .cfg_out_clear     (cfg_clear_3),
    .cfg_out_enable    (cfg_enable_3),
    .cfg_out_rank      (cfg_rank_3),
    .cfg_out_threshold (cfg_threshold_3)
  );

  // east end
  irf_combiner u_combiner (
    .clk          (clk_video),
    .rst_n        (reset_n),
    .sweep_bin    (sweep_bin),
    .sweep_first  (crossbar_first),
    .result_valid (res_valid_3),
    .result_value (res_value_3),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_missing  (out_missing),
    .out_data     (out_data)
  );

  // the top's own chains are stitched in layout
  assign scan_out[3:0] = 4'd0;

endmodule
