module irf_input_register (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic [15:0] in_packet,
  output logic        packet_valid,
  output logic [15:0] packet_word
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    packet_word <= in_packet;
  end

endmodule
