module wcb_slice_sample_update (
  input  logic [4:0]  base,
  input  logic [31:0] deltas,
  input  logic [7:0]  mask,
  input  logic [4:0]  inc,
  output logic [4:0]  new_base,
  output logic [31:0] new_deltas,
  output logic        merge,
  output logic        clamp,
  output logic [39:0] samples
);

  logic [7:0][4:0]      absolute;
  logic [7:0][7:0][4:0] spread;
  logic [7:0]           base_fits;
  logic [7:0]           lowest;
  logic [7:0]           chosen;
  logic [7:0][4:0]      moved;
  logic [7:0]           too_far;
  logic [4:0]           base_inc;

  // absolute samples
  assign base_inc = base + inc;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      absolute[i] = (mask[i] ? base_inc : base) + {1'b0, deltas[4*i +: 4]};
    end
  end

  // pairwise spread, the increment term is known early
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        logic [4:0] offset;
        offset = 5'd0;
        if (mask[j] && !mask[i]) begin
          offset = inc;
        end
        if (mask[i] && !mask[j]) begin
          offset = -inc;
        end
        spread[i][j] = {1'b0, deltas[4*j +: 4]} - {1'b0, deltas[4*i +: 4]} + offset;
      end
    end
  end

  // base candidates, at most one fits
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      base_fits[i] = 1'b1;
      for (int j = 0; j < 8; j++) begin
        if (j != i && spread[i][j][4]) begin
          base_fits[i] = 1'b0;
        end
      end
    end
  end

  // smallest signed sample, lowest index on a tie
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lowest[i] = 1'b1;
      for (int j = 0; j < 8; j++) begin
        if (j < i && !($signed(absolute[i]) < $signed(absolute[j]))) begin
          lowest[i] = 1'b0;
        end
        if (j > i && ($signed(absolute[j]) < $signed(absolute[i]))) begin
          lowest[i] = 1'b0;
        end
      end
    end
  end

  assign chosen = (|base_fits) ? base_fits : lowest;

  // new base and deltas
  always_comb begin
    new_base = 5'd0;
    for (int i = 0; i < 8; i++) begin
      if (chosen[i]) begin
        new_base = new_base | absolute[i];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      moved[j] = 5'd0;
      for (int i = 0; i < 8; i++) begin
        if (chosen[i]) begin
          moved[j] = moved[j] | spread[i][j];
        end
      end
    end
  end

  // clamp keeps the parity of the true delta
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      too_far[j] = moved[j][4];
      if (too_far[j]) begin
        new_deltas[4*j +: 4] = moved[j][0] ? 4'd15 : 4'd14;
      end else begin
        new_deltas[4*j +: 4] = moved[j][3:0];
      end
    end
  end

  // merge when all samples agree
  always_comb begin
    merge = 1'b1;
    for (int j = 1; j < 8; j++) begin
      if (spread[0][j] != 5'd0) begin
        merge = 1'b0;
      end
    end
  end

  assign clamp = |too_far;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      samples[5*i +: 5] = absolute[i];
    end
  end

endmodule
