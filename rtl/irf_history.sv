module irf_history (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         bin_valid,
  input  logic         bin_first,
  input  logic [11:0]  bin_sample,
  input  logic         clear,

  output logic         history_valid,
  output logic         history_first,
  output logic         history_fresh,
  output logic [11:0]  history_sample,
  output logic [119:0] history_samples
);

  logic         init_active;
  logic [10:0]  init_address;
  logic [11:0]  index_next;
  logic         read_request;
  logic         in_sweep;
  logic         sweep_open;
  logic         mark_request;
  logic         valid_read;
  logic         first_read;
  logic [11:0]  sample_read;
  logic [11:0]  index_read;
  logic         valid_access;
  logic         first_access;
  logic [11:0]  sample_access;
  logic [11:0]  index_access;
  logic [7:0]   sweep;
  logic [7:0]   previous_sweep;
  logic         written_any;
  logic [11:0]  written_high;
  logic         previous_any;
  logic [11:0]  previous_high;
  logic         valid_stored;
  logic         first_stored;
  logic [11:0]  sample_stored;
  logic [11:0]  index_stored;
  logic [127:0] bank0_data;
  logic [127:0] bank1_data;
  logic [127:0] stored;
  logic         tag_match;
  logic         below_limit;
  logic         fresh;
  logic [127:0] write_data;
  logic [10:0]  held_address;
  logic [127:0] held_data;

  // initialization
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_address <= '0;
    end else if (init_active) begin
      init_active <= ~&init_address;
      init_address <= init_address + 11'd1;
    end
  end

  // bin index, read request and mark request
  // a beat is in a sweep from its bin 0 until the index would wrap; a
  // missing bin in a sweep is not read, and its slot writes the entry
  // with the previous sweep's number, so that the next sweep finds it stale
  assign index_next = bin_first ? 12'd0 : index_read + 12'd1;
  assign read_request = bin_valid & ~init_active;
  assign in_sweep = bin_first | (sweep_open & ~&index_read);
  assign mark_request = in_sweep & ~bin_valid & ~init_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_open <= 1'b0;
    end else begin
      sweep_open <= in_sweep & ~init_active;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_read <= 1'b0;
      first_read <= 1'b0;
      index_read <= '0;
      valid_access <= 1'b0;
      first_access <= 1'b0;
      index_access <= '0;
      valid_stored <= 1'b0;
      first_stored <= 1'b0;
      index_stored <= '0;
    end else begin
      valid_read <= read_request;
      first_read <= bin_first & ~init_active;
      index_read <= index_next;
      valid_access <= valid_read;
      first_access <= first_read;
      index_access <= index_read;
      valid_stored <= valid_access;
      first_stored <= first_access;
      index_stored <= index_access;
    end
  end

  always_ff @(posedge clk) begin
    sample_read <= bin_sample;
    sample_access <= sample_read;
    sample_stored <= sample_access;
  end

  // sweep number and freshness limit
  // both advance with the bin that enters the read-data stage, so that stage
  // always sees the numbers of its own sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep <= '0;
      previous_sweep <= '0;
    end else if (first_access) begin
      sweep <= sweep + 8'd1;
      previous_sweep <= sweep;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_any <= 1'b0;
      previous_any <= 1'b0;
    end else if (clear) begin
      written_any <= 1'b0;
      previous_any <= 1'b0;
    end else if (first_access) begin
      written_any <= valid_access;
      previous_any <= written_any;
    end else if (valid_access) begin
      written_any <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_high <= '0;
      previous_high <= '0;
    end else begin
      if (valid_access) begin
        written_high <= index_access;
      end
      if (first_access) begin
        previous_high <= written_high;
      end
    end
  end

  // banks
  irf_history_bank u_bank0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .init_active   (init_active),
    .init_address  (init_address),
    .read_request  (read_request & ~index_next[0]),
    .mark_request  (mark_request & ~index_next[0]),
    .mark_tag      (previous_sweep),
    .read_address  (index_next[11:1]),
    .write_request (valid_stored & ~index_stored[0]),
    .write_address (index_stored[11:1]),
    .write_data    (write_data),
    .held_address  (held_address),
    .held_data     (held_data),
    .read_data     (bank0_data)
  );

  irf_history_bank u_bank1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .init_active   (init_active),
    .init_address  (init_address),
    .read_request  (read_request & index_next[0]),
    .mark_request  (mark_request & index_next[0]),
    .mark_tag      (previous_sweep),
    .read_address  (index_next[11:1]),
    .write_request (valid_stored & index_stored[0]),
    .write_address (index_stored[11:1]),
    .write_data    (write_data),
    .held_address  (held_address),
    .held_data     (held_data),
    .read_data     (bank1_data)
  );

  // freshness
  assign stored = index_stored[0] ? bank1_data : bank0_data;
  assign tag_match = stored[127:120] == previous_sweep;
  assign below_limit = previous_any & (index_stored <= previous_high);
  assign fresh = valid_stored & tag_match & below_limit;

  // write-back
  assign write_data[127:120] = sweep;
  assign write_data[119:12] = fresh ? stored[107:0] : {9{sample_stored}};
  assign write_data[11:0] = sample_stored;

  // a held write-back always lands in the cycle after it was made, so one
  // delayed copy serves as the holding entry of both banks
  always_ff @(posedge clk) begin
    held_address <= index_stored[11:1];
    held_data <= write_data;
  end

  assign history_valid = valid_stored;
  assign history_first = first_stored;
  assign history_fresh = fresh;
  assign history_sample = sample_stored;
  assign history_samples = stored[119:0];

endmodule
