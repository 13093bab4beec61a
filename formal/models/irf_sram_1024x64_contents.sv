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
  logic [63:0] formal_content;
  (* keep *) logic        formal_read;
  (* keep *) logic        formal_write;
  (* keep *) logic [9:0]  formal_address;
  (* keep *) logic [63:0] formal_data;
  (* keep *) logic [63:0] formal_value;
  (* keep *) logic [9:0]  formal_tracked;
  (* keep *) logic        formal_hit;

  // port activity, brought out for the miter
  assign access = enable & ~test_hold;
  assign formal_read = access & ~write;
  assign formal_write = access & write;
  assign formal_address = access ? address : '0;
  assign formal_data = formal_write ? write_data : '0;
  assign formal_hit = formal_read & (address == formal_tracked);

  // formal_value and formal_tracked have no driver here: the miter gives
  // both copies the same free word for each read and one fixed address for
  // the whole proof

  // the word at the tracked address is kept; a read elsewhere returns any value
  always_ff @(posedge clk) begin
    if (formal_write && address == formal_tracked) begin
      formal_content <= write_data;
    end
    if (formal_read) begin
      read_data <= formal_hit ? formal_content : formal_value;
    end
  end

endmodule
