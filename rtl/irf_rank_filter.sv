module irf_rank_filter #(
  parameter int WINDOW = 11
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     bin_valid,
  input  logic                     bin_first,
  input  logic                     bin_fresh,
  input  logic [11:0]              bin_sample,
  input  logic [12*WINDOW-13:0]    bin_history,
  input  logic                     sweep_enable,
  input  logic [3:0]               sweep_rank,
  input  logic [11:0]              sweep_threshold,

  output logic                     result_valid,
  output logic                     result_first,
  output logic [11:0]              result_value
);

  localparam int PAIRS = WINDOW * (WINDOW - 1) / 2;

  logic [11:0]       candidate [WINDOW];
  logic [PAIRS-1:0]  not_above;
  logic [11:0]       sort_value [WINDOW];
  logic [PAIRS-1:0]  sort_order;
  logic              sort_valid;
  logic              sort_first;
  logic              sort_fresh;
  logic [3:0]        target_position;
  logic [WINDOW-1:0] ahead [WINDOW];
  logic [3:0]        position [WINDOW];
  logic [WINDOW-1:0] match;
  logic [11:0]       rank_value [WINDOW];
  logic [WINDOW-1:0] rank_pick;
  logic              rank_valid;
  logic              rank_first;
  logic              rank_fresh;
  logic [11:0]       statistic;
  logic [11:0]       select_statistic;
  logic [11:0]       select_sample;
  logic              select_valid;
  logic              select_first;
  logic              select_fresh;
  logic              filter_enable;
  logic [11:0]       filter_threshold;
  logic [12:0]       excess;
  logic              replace;

  // candidates
  assign candidate[0] = bin_sample;

  for (genvar i = 1; i < WINDOW; i++) begin : g_candidate
    assign candidate[i] = bin_history[12*i-12 +: 12];
  end

  // pairwise order, one comparator per pair
  // equal values go in index order, so bit (i, j) with i < j is set when
  // value i sorts ahead of value j
  for (genvar i = 0; i < WINDOW - 1; i++) begin : g_row
    for (genvar j = i + 1; j < WINDOW; j++) begin : g_column
      localparam int PAIR = i * WINDOW - i * (i + 1) / 2 + j - i - 1;
      assign not_above[PAIR] = candidate[i] <= candidate[j];
    end
  end

  // sort stage 1
  always_ff @(posedge clk) begin
    sort_order <= not_above;
  end

  for (genvar i = 0; i < WINDOW; i++) begin : g_sort_value
    always_ff @(posedge clk) begin
      sort_value[i] <= candidate[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sort_valid <= 1'b0;
      sort_first <= 1'b0;
      sort_fresh <= 1'b0;
      target_position <= '0;
    end else begin
      sort_valid <= bin_valid;
      sort_first <= bin_first;
      sort_fresh <= bin_fresh;
      if (bin_first) begin
        target_position <= sweep_rank - 4'd1;
      end
    end
  end

  // position of each value in sorted order
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      for (int j = 0; j < WINDOW; j++) begin
        if (j < i) begin
          ahead[i][j] = sort_order[j * WINDOW - j * (j + 1) / 2 + i - j - 1];
        end else if (j > i) begin
          ahead[i][j] = ~sort_order[i * WINDOW - i * (i + 1) / 2 + j - i - 1];
        end else begin
          ahead[i][j] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      position[i] = '0;
      for (int j = 0; j < WINDOW; j++) begin
        position[i] = position[i] + {3'b000, ahead[i][j]};
      end
      match[i] = position[i] == target_position;
    end
  end

  // sort stage 2
  always_ff @(posedge clk) begin
    rank_pick <= match;
  end

  for (genvar i = 0; i < WINDOW; i++) begin : g_rank_value
    always_ff @(posedge clk) begin
      rank_value[i] <= sort_value[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_valid <= 1'b0;
      rank_first <= 1'b0;
      rank_fresh <= 1'b0;
    end else begin
      rank_valid <= sort_valid;
      rank_first <= sort_first;
      rank_fresh <= sort_fresh;
    end
  end

  // select
  always_comb begin
    statistic = '0;
    for (int i = 0; i < WINDOW; i++) begin
      statistic = statistic | (rank_value[i] & {12{rank_pick[i]}});
    end
  end

  always_ff @(posedge clk) begin
    select_statistic <= statistic;
    select_sample <= rank_value[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_first <= 1'b0;
      select_fresh <= 1'b0;
      filter_enable <= 1'b0;
      filter_threshold <= '0;
    end else begin
      select_valid <= rank_valid;
      select_first <= rank_first;
      select_fresh <= rank_fresh;
      if (rank_first) begin
        filter_enable <= sweep_enable;
        filter_threshold <= sweep_threshold;
      end
    end
  end

  // decide
  assign excess = {1'b0, select_sample} - {1'b0, select_statistic};
  assign replace = filter_enable & select_fresh & ~excess[12] & (excess[11:0] > filter_threshold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_first <= 1'b0;
    end else begin
      result_valid <= select_valid;
      result_first <= select_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!select_valid) begin
      result_value <= '0;
    end else if (replace) begin
      result_value <= select_statistic;
    end else begin
      result_value <= select_sample;
    end
  end

endmodule
