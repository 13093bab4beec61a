module irf_align_buffer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               beat_valid,
  input  logic [47:0]        beat_samples,
  output logic [6:0]         write_row,
  output logic [127:0][48:0] rows
);

  localparam int ROWS = 128;
  localparam int GROUP_ROWS = 16;
  localparam int GROUPS = ROWS / GROUP_ROWS;

  logic                    write_enable;
  logic [GROUPS-1:0]       load_group;
  logic [GROUPS-1:0]       group_clk;
  logic [GROUPS-1:0][48:0] group_data;

  // write_row is the row of the beat in the group registers, and load_group
  // the group of the beat now on the input port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row <= '1;
      write_enable <= 1'b0;
      load_group <= GROUPS'(1);
    end else begin
      write_row <= write_row + 7'd1;
      write_enable <= 1'b1;
      if (write_row[3:0] == 4'(GROUP_ROWS - 2)) begin
        load_group <= {load_group[GROUPS-2:0], load_group[GROUPS-1]};
      end
    end
  end

  // group registers
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    irf_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (load_group[group]),
      .test_mode (test_mode),
      .gated_clk (group_clk[group])
    );

    always_ff @(posedge group_clk[group]) begin
      group_data[group] <= {beat_valid, beat_samples};
    end
  end

  // rows
  for (genvar index = 0; index < ROWS; index++) begin : g_row
    irf_align_row u_row (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .write     (write_enable & (write_row == 7'(index))),
      .data      (group_data[index / GROUP_ROWS]),
      .row       (rows[index])
    );
  end

endmodule
