module irf_crossbar (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            order_load,
  input  logic [7:0]      slot_order,
  input  logic            read_active,
  input  logic            read_first,
  input  logic            read_drop,
  input  logic [3:0]      read_valid,
  input  logic [3:0][11:0] read_sample,

  output logic [3:0]      lane_valid,
  output logic            lane_first,
  output logic [47:0]     lane_sample,
  output logic            sweep_bin
);

  // order holds the carrier of each slot, two bits a slot
  logic [7:0]       order;
  logic [3:0][3:0]  select;
  logic [3:0]       carrier_valid;
  logic [3:0][11:0] carrier_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order <= 8'b11_10_01_00;
    end else if (order_load) begin
      order <= slot_order;
    end
  end

  // one-hot slot select per carrier
  always_comb begin
    for (int carrier = 0; carrier < 4; carrier++) begin
      carrier_valid[carrier] = 1'b0;
      carrier_sample[carrier] = 12'd0;
      for (int slot = 0; slot < 4; slot++) begin
        select[carrier][slot] = order[2*slot +: 2] == 2'(carrier);
        carrier_valid[carrier] = carrier_valid[carrier] | (select[carrier][slot] & read_valid[slot]);
        carrier_sample[carrier] = carrier_sample[carrier] | ({12{select[carrier][slot]}} & read_sample[slot]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 4'd0;
      lane_first <= 1'b0;
      sweep_bin <= 1'b0;
    end else begin
      lane_valid <= carrier_valid & {4{read_active & ~read_drop}};
      lane_first <= read_first;
      sweep_bin <= read_active;
    end
  end

  always_ff @(posedge clk) begin
    if (read_active) begin
      lane_sample <= carrier_sample;
    end
  end

endmodule
