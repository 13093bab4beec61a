module irf_packet_decoder (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            packet_valid,
  input  logic [15:0]     packet_word,

  output logic            header_accepted,
  output logic [11:0]     sweep_length,
  output logic [7:0]      slot_order,
  output logic [3:0][6:0] slot_offset,

  output logic            threshold_write,
  output logic            rank_write,
  output logic            control_write,
  output logic [11:0]     write_value,

  output logic            error
);

  localparam int WINDOW = 11;
  localparam int TRIGGER_SPACING = 16;

  localparam logic [2:0] TYPE_LENGTH    = 3'd1;
  localparam logic [2:0] TYPE_ORDER     = 3'd2;
  localparam logic [2:0] TYPE_OFFSET    = 3'd3;
  localparam logic [2:0] TYPE_THRESHOLD = 3'd4;
  localparam logic [2:0] TYPE_RANK      = 3'd5;
  localparam logic [2:0] TYPE_CONTROL   = 3'd6;
  localparam logic [2:0] TYPE_RESERVED  = 3'd7;

  // header_step: 0 idle, 1 order expected, 2 to 5 offsets of slots 0 to 3
  logic [2:0]  header_step;
  logic [12:0] header_length;
  logic [3:0]  spacing;
  logic [2:0]  packet_type;
  logic [12:0] payload;
  logic [2:0]  expected_type;
  logic        in_header;
  logic        idle_packet;
  logic        word_expected;
  logic        header_last;
  logic        header_abort;
  logic        length_ok;
  logic        order_ok;
  logic        spacing_ok;
  logic        header_ok;
  logic        accept;
  logic        rank_ok;
  logic        outside_word;
  logic        rejected;
  logic [3:0]  carrier_seen;
  logic [3:0]  offset_load;

  assign packet_type = packet_word[15:13];
  assign payload = packet_word[12:0];

  // header sequence
  assign in_header = header_step != 3'd0;
  assign idle_packet = packet_valid & ~in_header;
  assign expected_type = (header_step == 3'd1) ? TYPE_ORDER : TYPE_OFFSET;
  assign word_expected = in_header & packet_valid & (packet_type == expected_type);
  assign header_last = word_expected & (header_step == 3'd5);
  assign header_abort = in_header & ~word_expected;

  // header checks
  assign length_ok = ~header_length[0] & (header_length >= 13'd512) & (header_length <= 13'd4096);

  always_comb begin
    carrier_seen = '0;
    for (int slot = 0; slot < 4; slot++) begin
      carrier_seen[slot_order[2*slot +: 2]] = 1'b1;
    end
  end

  assign order_ok = &carrier_seen;
  assign spacing_ok = spacing == 4'(TRIGGER_SPACING - 1);
  assign header_ok = length_ok & order_ok & spacing_ok;
  assign accept = header_last & header_ok;

  // configuration writes
  assign rank_ok = (payload[3:0] != 4'd0) & (payload[3:0] <= 4'(WINDOW));
  assign threshold_write = idle_packet & (packet_type == TYPE_THRESHOLD);
  assign rank_write = idle_packet & (packet_type == TYPE_RANK) & rank_ok;
  assign control_write = idle_packet & (packet_type == TYPE_CONTROL);
  assign write_value = payload[11:0];

  // rejections
  assign outside_word = (packet_type == TYPE_ORDER) | (packet_type == TYPE_OFFSET) | (packet_type == TYPE_RESERVED);
  assign rejected = header_abort
                  | (header_last & ~header_ok)
                  | (idle_packet & outside_word)
                  | (idle_packet & (packet_type == TYPE_RANK) & ~rank_ok);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_step <= 3'd0;
      spacing <= 4'(TRIGGER_SPACING - 1);
      header_accepted <= 1'b0;
      error <= 1'b0;
    end else begin
      if (word_expected & ~header_last) begin
        header_step <= header_step + 3'd1;
      end else if (in_header) begin
        header_step <= 3'd0;
      end else if (idle_packet & (packet_type == TYPE_LENGTH)) begin
        header_step <= 3'd1;
      end

      // spacing is the beat count since the last trigger less one, held at 15
      if (accept) begin
        spacing <= 4'd0;
      end else if (!spacing_ok) begin
        spacing <= spacing + 4'd1;
      end

      header_accepted <= accept;
      error <= rejected;
    end
  end

  // header words
  assign sweep_length = header_length[11:0];

  for (genvar slot = 0; slot < 4; slot++) begin : g_offset_load
    assign offset_load[slot] = word_expected & (header_step == 3'(slot + 2));
  end

  always_ff @(posedge clk) begin
    if (idle_packet & (packet_type == TYPE_LENGTH)) begin
      header_length <= payload;
    end
    if (word_expected & (header_step == 3'd1)) begin
      slot_order <= payload[7:0];
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (offset_load[slot]) begin
        slot_offset[slot] <= payload[6:0];
      end
    end
  end

endmodule
