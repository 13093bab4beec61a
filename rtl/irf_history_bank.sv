module irf_history_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         init_active,
  input  logic [10:0]  init_address,
  input  logic         read_request,
  input  logic         mark_request,
  input  logic [7:0]   mark_tag,
  input  logic [10:0]  read_address,
  input  logic         write_request,
  input  logic [10:0]  write_address,
  input  logic [127:0] write_data,
  input  logic [10:0]  held_address,
  input  logic [127:0] held_data,

  output logic [127:0] read_data
);

  logic         slot_request;
  logic         hold_full;
  logic         port_enable;
  logic         port_write;
  logic [10:0]  port_address;
  logic [127:0] port_data;
  logic         read_pending;
  logic         read_clock;
  logic [127:0] memory_data;

  // access arbitration
  // the bin slot, a read or a missing bin's mark, always wins, and a
  // write-back that meets one waits a cycle in the holding entry, because the
  // next cycle never uses the same bank for a slot
  assign slot_request = read_request | mark_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      hold_full <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      port_enable <= init_active | slot_request | hold_full | write_request;
      port_write <= init_active | mark_request | (~read_request & (hold_full | write_request));
      hold_full <= write_request & slot_request;
      read_pending <= port_enable & ~port_write;
    end
  end

  always_ff @(posedge clk) begin
    if (init_active) begin
      port_address <= init_address;
    end else if (slot_request) begin
      port_address <= read_address;
    end else if (hold_full) begin
      port_address <= held_address;
    end else begin
      port_address <= write_address;
    end
  end

  // a mark writes zero history and the given tag
  always_ff @(posedge clk) begin
    if (init_active) begin
      port_data <= '0;
    end else if (mark_request) begin
      port_data <= {mark_tag, 120'd0};
    end else if (hold_full) begin
      port_data <= held_data;
    end else begin
      port_data <= write_data;
    end
  end

  // memories
  irf_sram_2048x64 u_sram_low (
    .clk        (clk),
    .test_hold  (scan_en),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_data[63:0]),
    .read_data  (memory_data[63:0])
  );

  irf_sram_2048x64 u_sram_high (
    .clk        (clk),
    .test_hold  (scan_en),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_data[127:64]),
    .read_data  (memory_data[127:64])
  );

  // read-data register
  // the macro output settles about 9.2 ns after the edge at the slow corner,
  // so these flops take it with no logic in between
  irf_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pending),
    .test_mode (test_mode),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= memory_data;
  end

  // holding entry checks
  no_hold_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(write_request && hold_full));
  no_hold_blocked : assert property (@(posedge clk) disable iff (!rst_n) !(slot_request && hold_full));

endmodule
