package irf_model;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WINDOW = 11;
  localparam int DEPTH = 10;
  localparam int BINS = 4096;
  localparam int ROWS = 256;
  localparam int TRIGGER_SPACING = 16;
  localparam longint STANDBY_CYCLES = 64'd1 << 20;

  localparam bit [2:0] TYPE_NONE = 3'd0;
  localparam bit [2:0] TYPE_LENGTH = 3'd1;
  localparam bit [2:0] TYPE_ORDER = 3'd2;
  localparam bit [2:0] TYPE_OFFSET = 3'd3;
  localparam bit [2:0] TYPE_THRESHOLD = 3'd4;
  localparam bit [2:0] TYPE_RANK = 3'd5;
  localparam bit [2:0] TYPE_CONTROL = 3'd6;

  typedef struct packed {
    bit [11:0] threshold;
    bit [3:0]  rank;
    bit        enable;
  } config_t;

  localparam config_t CONFIG_RESET = '{threshold: 12'd64, rank: 4'd6, enable: 1'b1};

  typedef struct packed {
    longint    trigger;
    int        length;
    bit [7:0]  order;
    bit [27:0] offsets;
    config_t   settings;
    bit        standby_clear;
    int        index;
  } sweep_t;

  // one output bin, due on the port at beat + latency
  typedef struct packed {
    longint         beat;
    int             sweep;
    int             bin;
    bit             first;
    bit [3:0]       missing;
    bit [3:0]       fresh;
    bit [3:0]       replaced;
    bit [3:0][11:0] value;
    bit [15:0]      sum;
  } result_t;

  class irf_reference;

    longint beat_count;

    // expected port activity
    result_t results[$];
    longint  errors[$];

    // totals for the bench
    int sweeps_accepted;
    int errors_total;
    int fresh_total[4];
    int replaced_total[4];
    int missing_total[4];
    int standby_clears;

    // packet decoder
    int        header_word;
    int        header_length;
    bit [7:0]  header_order;
    bit [27:0] header_offsets;
    config_t   pending;
    bit        triggered_before;
    longint    last_trigger;

    // sweep in progress
    bit     sweep_active;
    sweep_t current;
    bit     trigger_next;
    sweep_t next;

    // alignment buffer
    bit        row_valid[ROWS];
    bit [47:0] row_lanes[ROWS];

    // partitions
    bit [11:0] history[4][BINS][DEPTH];
    int        written_in[4][BINS];
    int        sweep_number[4];
    int        limit[4];
    int        highest[4];

    function new();
      beat_count = 0;
      sweeps_accepted = 0;
      errors_total = 0;
      standby_clears = 0;
      for (int c = 0; c < 4; c++) begin
        fresh_total[c] = 0;
        replaced_total[c] = 0;
        missing_total[c] = 0;
      end
      reset();
    endfunction

    // state after rst_n, with expectations not yet on the port dropped
    function void reset();
      results.delete();
      errors.delete();
      header_word = 0;
      header_length = 0;
      header_order = '0;
      header_offsets = '0;
      pending = CONFIG_RESET;
      triggered_before = 0;
      last_trigger = 0;
      sweep_active = 0;
      trigger_next = 0;
      current = '0;
      next = '0;
      for (int row = 0; row < ROWS; row++) begin
        row_valid[row] = 0;
        row_lanes[row] = '0;
      end
      for (int c = 0; c < 4; c++) begin
        sweep_number[c] = 0;
        limit[c] = 0;
        highest[c] = 0;
        for (int b = 0; b < BINS; b++) begin
          written_in[c][b] = -1;
          for (int i = 0; i < DEPTH; i++)
            history[c][b][i] = '0;
        end
      end
    endfunction

    // one beat, never accepted during reset or before out_ready
    function void beat(bit accepted, bit valid, bit [63:0] data);
      longint t;
      int row;

      t = beat_count;
      row = int'(t % ROWS);
      row_valid[row] = accepted && valid;
      row_lanes[row] = data[47:0];

      trigger_next = 0;
      if (accepted)
        decode(t, valid, data[63:48]);

      if (sweep_active) begin
        int bin;
        bit dropped;

        bin = int'(t - current.trigger);
        dropped = trigger_next && (((bin + 1) % 2) == 1);
        produce_bin(t, bin, dropped);
        if (trigger_next || bin == current.length - 1)
          sweep_active = 0;
      end

      if (trigger_next) begin
        current = next;
        sweep_active = 1;
      end

      beat_count++;
    endfunction

    function void reject(longint t);
      errors.push_back(t);
      errors_total++;
    endfunction

    function bit is_permutation(bit [7:0] order);
      bit [3:0] seen;

      seen = '0;
      for (int j = 0; j < 4; j++)
        seen[order[2*j +: 2]] = 1;
      return seen == 4'b1111;
    endfunction

    function void decode(longint t, bit valid, bit [15:0] word);
      bit [2:0]  kind;
      bit [12:0] payload;

      kind = word[15:13];
      payload = word[12:0];

      // inside a header every beat must carry the next header word
      if (header_word > 0) begin
        bit [2:0] expected;

        expected = (header_word == 1) ? TYPE_ORDER : TYPE_OFFSET;
        if (!valid || kind != expected) begin
          header_word = 0;
          reject(t);
          return;
        end
        if (header_word == 1)
          header_order = payload[7:0];
        else
          header_offsets[7*(header_word-2) +: 7] = payload[6:0];
        if (header_word < 5) begin
          header_word++;
          return;
        end
        header_word = 0;
        finish_header(t);
        return;
      end

      if (!valid)
        return;

      case (kind)
        TYPE_NONE: ;
        TYPE_LENGTH: begin
          header_word = 1;
          header_length = int'(payload);
        end
        TYPE_THRESHOLD: pending.threshold = payload[11:0];
        TYPE_RANK: begin
          if (payload[3:0] == 0 || payload[3:0] > WINDOW)
            reject(t);
          else
            pending.rank = payload[3:0];
        end
        TYPE_CONTROL: pending.enable = payload[0];
        default: reject(t);
      endcase
    endfunction

    // last header word at beat t, so the trigger would be t + 1
    function void finish_header(longint t);
      longint trigger;
      bit     bad;

      trigger = t + 1;
      bad = 0;
      if (header_length % 2 != 0 || header_length < 512 || header_length > BINS)
        bad = 1;
      if (!is_permutation(header_order))
        bad = 1;
      if (triggered_before && trigger - last_trigger < TRIGGER_SPACING)
        bad = 1;
      if (bad) begin
        reject(t);
        return;
      end

      next = '0;
      next.trigger = trigger;
      next.length = header_length;
      next.order = header_order;
      next.offsets = header_offsets;
      next.settings = pending;
      next.index = sweeps_accepted;
      // A trigger in the very cycle of the standby clear still sees the clear, which reaches every
      // partition before bin 0. A gap of exactly 2^20 clears, and one of 2^20 - 1 restarts the count.
      if (triggered_before) begin
        longint gap;

        gap = trigger - last_trigger;
        if (gap >= STANDBY_CYCLES) begin
          next.standby_clear = 1;
          standby_clears++;
        end
      end
      triggered_before = 1;
      last_trigger = trigger;
      trigger_next = 1;
      sweeps_accepted++;
    endfunction

    function void produce_bin(longint t, int bin, bit dropped);
      result_t result;
      int      total;

      result = '0;
      result.beat = t;
      result.sweep = current.index;
      result.bin = bin;
      result.first = (bin == 0);
      total = 0;

      for (int slot = 0; slot < 4; slot++) begin
        int        carrier;
        longint    source;
        bit        present;
        bit [11:0] sample;
        bit [11:0] filtered;
        bit        fresh;
        bit        replaced;

        carrier = int'(current.order[2*slot +: 2]);
        source = t - longint'(current.offsets[7*slot +: 7]);
        present = !dropped && source >= 0 && row_valid[int'(source % ROWS)];
        sample = row_lanes[int'(source % ROWS)][12*slot +: 12];

        if (bin == 0) begin
          sweep_number[carrier]++;
          limit[carrier] = current.standby_clear ? 0 : highest[carrier];
          highest[carrier] = 0;
        end

        fresh = 0;
        replaced = 0;
        filtered = '0;
        if (present)
          filter(carrier, bin, sample, current.settings, filtered, fresh, replaced);
        else
          missing_total[carrier]++;

        result.missing[carrier] = !present;
        result.fresh[carrier] = fresh;
        result.replaced[carrier] = replaced;
        result.value[carrier] = filtered;
        total += int'(filtered);
      end

      result.sum = 16'(total);
      results.push_back(result);
    endfunction

    function void filter(int carrier, int bin, bit [11:0] sample, config_t settings,
                         output bit [11:0] filtered, output bit fresh, output bit replaced);
      int ranked[WINDOW];
      int selected;

      // fresh only if the previous sweep wrote the bin, however many sweeps it was missing before
      fresh = (written_in[carrier][bin] == sweep_number[carrier] - 1) && (bin < limit[carrier]);
      filtered = sample;
      replaced = 0;

      if (fresh) begin
        for (int i = 0; i < WINDOW; i++) begin
          int value;
          int position;

          value = (i == 0) ? int'(sample) : int'(history[carrier][bin][i-1]);
          position = i;
          while (position > 0 && ranked[position-1] > value) begin
            ranked[position] = ranked[position-1];
            position--;
          end
          ranked[position] = value;
        end
        selected = ranked[settings.rank - 1];
        if (settings.enable && int'(sample) - selected > int'(settings.threshold)) begin
          filtered = 12'(selected);
          replaced = 1;
        end
        for (int i = DEPTH - 1; i > 0; i--)
          history[carrier][bin][i] = history[carrier][bin][i-1];
        history[carrier][bin][0] = sample;
        fresh_total[carrier]++;
      end else begin
        for (int i = 0; i < DEPTH; i++)
          history[carrier][bin][i] = sample;
      end

      if (replaced)
        replaced_total[carrier]++;
      written_in[carrier][bin] = sweep_number[carrier];
      if (bin + 1 > highest[carrier])
        highest[carrier] = bin + 1;
    endfunction

  endclass

endpackage
