package wcb_tb_pkg;

  localparam int CAPACITY = 1008;
  localparam int PIXELS = 8192;
  localparam int ROWS = 128;

  // span word builders
  function automatic logic [63:0] stencil_span(input bit tile, input int y, input int first_x, input int last_x,
                                               input int increment, input logic [7:0] first_mask,
                                               input logic [7:0] last_mask);
    logic [63:0] word;
    word = '0;
    word[63] = 1'b0;
    word[62] = tile;
    word[61:56] = 6'(y);
    word[55:50] = 6'(first_x);
    word[49:44] = 6'(last_x);
    word[43:39] = 5'(increment);
    word[37:30] = first_mask;
    word[29:22] = last_mask;
    return word;
  endfunction

  function automatic logic [63:0] cover_span(input bit tile, input int y, input int first_x, input int last_x,
                                             input bit even_odd, input logic [7:0] first_mask,
                                             input logic [7:0] last_mask);
    logic [63:0] word;
    word = '0;
    word[63] = 1'b1;
    word[62] = tile;
    word[61:56] = 6'(y);
    word[55:50] = 6'(first_x);
    word[49:44] = 6'(last_x);
    word[38] = even_odd;
    word[37:30] = first_mask;
    word[29:22] = last_mask;
    return word;
  endfunction

  function automatic logic [7:0] lane_mask(input int x, input int first_x, input int last_x,
                                           input logic [7:0] first_mask, input logic [7:0] last_mask);
    if (x == first_x && x == last_x) begin
      return first_mask & last_mask;
    end
    if (x == first_x) begin
      return first_mask;
    end
    if (x == last_x) begin
      return last_mask;
    end
    return 8'hFF;
  endfunction

  // span-level model of the block
  class span_model;

    logic        split [PIXELS];
    logic [39:0] samples [PIXELS];
    int          held [4];
    longint      accepted;
    longint      dropped;
    longint      clamped [4];
    longint      refused [4];
    longint      pixel_updates;
    bit          touched [ROWS];
    logic [255:0] beats [$];
    bit          recording;
    logic [255:0] recorded [$];

    function new();
      accepted = 0;
      dropped = 0;
      pixel_updates = 0;
      recording = 1'b0;
      for (int s = 0; s < 4; s++) begin
        clamped[s] = 0;
        refused[s] = 0;
      end
      clear_state();
    endfunction

    // core reset: index maps cleared, work in flight lost
    function void clear_state();
      for (int i = 0; i < PIXELS; i++) begin
        split[i] = 1'b0;
        samples[i] = '0;
      end
      for (int s = 0; s < 4; s++) begin
        held[s] = 0;
      end
      for (int r = 0; r < ROWS; r++) begin
        touched[r] = 1'b0;
      end
      beats.delete();
    endfunction

    static function int pixel_index(input bit tile, input int y, input int x);
      return int'(tile) * 4096 + y * 64 + x;
    endfunction

    // base rule and clamp of a stencil result
    static function void settle(input logic [39:0] values, output logic is_split, output logic [39:0] stored,
                                output logic was_clamped);
      logic [4:0] base;
      logic [4:0] delta;
      logic       found;
      found = 1'b0;
      base = '0;
      for (int c = 0; c < 8; c++) begin
        logic fits;
        fits = 1'b1;
        for (int s = 0; s < 8; s++) begin
          delta = values[5*s +: 5] - values[5*c +: 5];
          if (delta > 5'd15) begin
            fits = 1'b0;
          end
        end
        if (fits && !found) begin
          found = 1'b1;
          base = values[5*c +: 5];
        end
      end
      was_clamped = 1'b0;
      stored = values;
      if (!found) begin
        base = values[4:0];
        for (int s = 1; s < 8; s++) begin
          if ($signed(values[5*s +: 5]) < $signed(base)) begin
            base = values[5*s +: 5];
          end
        end
        for (int s = 0; s < 8; s++) begin
          delta = values[5*s +: 5] - base;
          if (delta > 5'd15) begin
            delta = delta[0] ? 5'd15 : 5'd14;
          end
          stored[5*s +: 5] = base + delta;
        end
        was_clamped = 1'b1;
      end
      is_split = 1'b0;
      for (int s = 1; s < 8; s++) begin
        if (stored[5*s +: 5] != stored[4:0]) begin
          is_split = 1'b1;
        end
      end
    endfunction

    static function logic [39:0] uniform(input logic [4:0] count);
      return {8{count}};
    endfunction

    function void apply(input logic [63:0] word);
      bit         kind;
      bit         tile;
      int         y;
      int         first_x;
      int         last_x;
      logic [4:0] increment;
      bit         even_odd;
      logic [7:0] first_mask;
      logic [7:0] last_mask;
      kind = word[63];
      tile = word[62];
      y = int'(word[61:56]);
      first_x = int'(word[55:50]);
      last_x = int'(word[49:44]);
      increment = word[43:39];
      even_odd = word[38];
      first_mask = word[37:30];
      last_mask = word[29:22];
      accepted++;

      if (last_x < first_x || word[21:0] != 0) begin
        dropped++;
        return;
      end

      if (kind) begin
        pixel_updates += last_x - first_x + 1;
        cover_update(tile, y, first_x, last_x, even_odd, first_mask, last_mask);
      end else if (increment != 0) begin
        pixel_updates += last_x - first_x + 1;
        touched[int'(tile) * 64 + y] = 1'b1;
        stencil_update(tile, y, first_x, last_x, increment, first_mask, last_mask);
      end
    endfunction

    function void stencil_update(input bit tile, input int y, input int first_x, input int last_x,
                          input logic [4:0] increment, input logic [7:0] first_mask, input logic [7:0] last_mask);
      for (int quad = first_x / 32; quad <= last_x / 32; quad++) begin
        for (int s = 0; s < 4; s++) begin
          int low;
          int high;
          int admitted;
          int released;
          low = quad * 32 + s * 8;
          high = low + 7;
          if (first_x > low) begin
            low = first_x;
          end
          if (last_x < high) begin
            high = last_x;
          end
          admitted = 0;
          released = 0;
          for (int x = low; x <= high; x++) begin
            int          index;
            logic [7:0]  mask;
            logic [39:0] values;
            logic        is_split;
            logic [39:0] stored;
            logic        was_clamped;
            index = pixel_index(tile, y, x);
            mask = lane_mask(x, first_x, last_x, first_mask, last_mask);
            values = samples[index];
            for (int b = 0; b < 8; b++) begin
              if (mask[b]) begin
                values[5*b +: 5] = values[5*b +: 5] + increment;
              end
            end
            if (!split[index]) begin
              if (mask == 8'h00) begin
                continue;
              end
              if (mask == 8'hFF) begin
                samples[index] = values;
                continue;
              end
              if (held[s] + admitted < CAPACITY) begin
                admitted++;
                settle(values, is_split, stored, was_clamped);
                split[index] = is_split;
                samples[index] = stored;
                if (was_clamped) begin
                  clamped[s]++;
                end
              end else begin
                refused[s]++;
                if ($countones(mask) > 4) begin
                  samples[index] = uniform(samples[index][4:0] + increment);
                end
              end
            end else begin
              settle(values, is_split, stored, was_clamped);
              if (was_clamped) begin
                clamped[s]++;
              end
              if (!is_split) begin
                released++;
              end
              split[index] = is_split;
              samples[index] = stored;
            end
          end
          held[s] = held[s] + admitted - released;
        end
      end
    endfunction

    function void cover_update(input bit tile, input int y, input int first_x, input int last_x, input bit even_odd,
                        input logic [7:0] first_mask, input logic [7:0] last_mask);
      for (int quad = first_x / 32; quad <= last_x / 32; quad++) begin
        logic [255:0] beat;
        int low;
        int high;
        beat = '0;
        low = quad * 32;
        high = low + 31;
        if (first_x > low) begin
          low = first_x;
        end
        if (last_x < high) begin
          high = last_x;
        end
        for (int x = low; x <= high; x++) begin
          int         index;
          logic [7:0] mask;
          index = pixel_index(tile, y, x);
          mask = lane_mask(x, first_x, last_x, first_mask, last_mask);
          for (int b = 0; b < 8; b++) begin
            logic [4:0] count;
            logic       covered;
            count = samples[index][5*b +: 5];
            covered = even_odd ? count[0] : (count != 0);
            beat[(x % 32) * 8 + b] = mask[b] & covered;
          end
          if (split[index]) begin
            held[(x / 8) % 4]--;
          end
          split[index] = 1'b0;
          samples[index] = '0;
        end
        beats.push_back(beat);
        if (recording) begin
          recorded.push_back(beat);
        end
      end
    endfunction

  endclass

endpackage
