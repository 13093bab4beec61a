module irf_read_port (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              address_load,
  input  logic              address_step,
  input  logic [6:0]        write_row,
  input  logic [6:0]        offset,
  input  logic              read_load,
  input  logic [127:0][12:0] rows,
  output logic              read_valid,
  output logic [11:0]       read_sample
);

  logic [6:0] address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= 7'd0;
    end else if (address_load) begin
      address <= write_row - offset;
    end else if (address_step) begin
      address <= address + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      {read_valid, read_sample} <= rows[address];
    end
  end

endmodule
