module irf_carrier #(
  parameter int WINDOW = 11
) (
  input  logic        clk_video,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic [3:0]  lane_in_valid,
  input  logic [3:0]  lane_in_first,
  input  logic [47:0] lane_in_sample,
  input  logic [2:0]  res_in_valid,
  input  logic [2:0]  res_in_first,
  input  logic [35:0] res_in_value,
  input  logic        cfg_in_clear,
  input  logic        cfg_in_enable,
  input  logic [3:0]  cfg_in_rank,
  input  logic [11:0] cfg_in_threshold,

  output logic [2:0]  lane_out_valid,
  output logic [2:0]  lane_out_first,
  output logic [35:0] lane_out_sample,
  output logic [3:0]  res_out_valid,
  output logic [3:0]  res_out_first,
  output logic [47:0] res_out_value,
  output logic        cfg_out_clear,
  output logic        cfg_out_enable,
  output logic [3:0]  cfg_out_rank,
  output logic [11:0] cfg_out_threshold
);

  logic        reset_n;
  logic        own_valid;
  logic        own_first;
  logic [11:0] own_sample;
  logic        sweep_enable;
  logic [3:0]  sweep_rank;
  logic [11:0] sweep_threshold;
  logic        history_valid;
  logic        history_first;
  logic        history_fresh;
  logic [11:0] history_sample;
  logic [119:0] history_samples;
  logic        result_valid;
  logic        result_first;
  logic [11:0] result_value;
  logic        launch_valid;
  logic        launch_first;
  logic [11:0] launch_value;
  logic [2:0]  forward_valid;
  logic [2:0]  forward_first;
  logic [35:0] forward_value;

  irf_reset_sync u_reset (
    .clk        (clk_video),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reset_n)
  );

  assign scan_out = '0;

  // west capture and feedthrough
  always_ff @(posedge clk_video or negedge reset_n) begin
    if (!reset_n) begin
      own_valid <= 1'b0;
      own_first <= 1'b0;
      lane_out_valid <= '0;
      lane_out_first <= '0;
      forward_valid <= '0;
      forward_first <= '0;
      cfg_out_clear <= 1'b0;
      cfg_out_enable <= 1'b0;
      cfg_out_rank <= '0;
      cfg_out_threshold <= '0;
    end else begin
      own_valid <= lane_in_valid[0];
      own_first <= lane_in_first[0];
      lane_out_valid <= lane_in_valid[3:1];
      lane_out_first <= lane_in_first[3:1];
      forward_valid <= res_in_valid;
      forward_first <= res_in_first;
      cfg_out_clear <= cfg_in_clear;
      cfg_out_enable <= cfg_in_enable;
      cfg_out_rank <= cfg_in_rank;
      cfg_out_threshold <= cfg_in_threshold;
    end
  end

  always_ff @(posedge clk_video) begin
    own_sample <= lane_in_sample[11:0];
    lane_out_sample <= lane_in_sample[47:12];
    forward_value <= res_in_value;
  end

  // sweep configuration
  // the configuration chain passes as many registers as the lanes, so the
  // captured chain belongs to the bin captured beside it
  always_ff @(posedge clk_video or negedge reset_n) begin
    if (!reset_n) begin
      sweep_enable <= 1'b0;
      sweep_rank <= '0;
      sweep_threshold <= '0;
    end else if (own_first) begin
      sweep_enable <= cfg_out_enable;
      sweep_rank <= cfg_out_rank;
      sweep_threshold <= cfg_out_threshold;
    end
  end

  // history
  irf_history u_history (
    .clk             (clk_video),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .bin_valid       (own_valid),
    .bin_first       (own_first),
    .bin_sample      (own_sample),
    .clear           (cfg_out_clear),
    .history_valid   (history_valid),
    .history_first   (history_first),
    .history_fresh   (history_fresh),
    .history_sample  (history_sample),
    .history_samples (history_samples)
  );

  // ranking
  irf_rank_filter #(
    .WINDOW (WINDOW)
  ) u_rank (
    .clk             (clk_video),
    .rst_n           (reset_n),
    .bin_valid       (history_valid),
    .bin_first       (history_first),
    .bin_fresh       (history_fresh),
    .bin_sample      (history_sample),
    .bin_history     (history_samples[12*WINDOW-13:0]),
    .sweep_enable    (sweep_enable),
    .sweep_rank      (sweep_rank),
    .sweep_threshold (sweep_threshold),
    .result_valid    (result_valid),
    .result_first    (result_first),
    .result_value    (result_value)
  );

  // east launch
  always_ff @(posedge clk_video or negedge reset_n) begin
    if (!reset_n) begin
      launch_valid <= 1'b0;
      launch_first <= 1'b0;
    end else begin
      launch_valid <= result_valid;
      launch_first <= result_first;
    end
  end

  always_ff @(posedge clk_video) begin
    launch_value <= result_value;
  end

  assign res_out_valid = {forward_valid, launch_valid};
  assign res_out_first = {forward_first, launch_first};
  assign res_out_value = {forward_value, launch_value};

endmodule
