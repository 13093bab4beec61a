module irf_sram_1024x64 (
  input  logic        clk,
  input  logic        test_hold,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        access;
  (* keep *) logic        formal_read;
  (* keep *) logic        formal_write;
  (* keep *) logic [9:0]  formal_address;
  (* keep *) logic [63:0] formal_data;
  (* keep *) logic [63:0] formal_value;

  // port activity, brought out for the miter
  assign access = enable & ~test_hold;
  assign formal_read = access & ~write;
  assign formal_write = access & write;
  assign formal_address = access ? address : '0;
  assign formal_data = formal_write ? write_data : '0;

  // a read returns any value, and the miter gives both copies the same one.
  // formal_value has no driver, because a constant one is folded into the
  // read register before the miter can make it an input

  always_ff @(posedge clk) begin
    if (formal_read) begin
      read_data <= formal_value;
    end
  end

endmodule
