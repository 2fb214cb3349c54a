module credit_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       spend,
  input logic       give_back,
  input logic       waiting,
  input logic [3:0] credits
);

  longint edges = 0;
  longint spent_edges[$];
  longint loops = 0;
  longint loop_min = 0;
  longint loop_max = 0;
  longint wait_cycles = 0;
  int     low_water = 16;

  // Credits come back in the order they were spent, so each return closes the oldest open loop. A loop counts
  // from the edge that spends a credit to the first edge that could spend it again.
  always @(posedge clk) begin
    edges <= edges + 1;
    if (rst_n !== 1'b1 || $isunknown(credits)) begin
      spent_edges.delete();
    end else begin
      if (give_back && spent_edges.size() > 0) begin
        longint loop_cycles;
        loop_cycles = edges + 1 - spent_edges.pop_front();
        if (loops == 0 || loop_cycles < loop_min) begin
          loop_min = loop_cycles;
        end
        if (loop_cycles > loop_max) begin
          loop_max = loop_cycles;
        end
        loops++;
      end
      if (spend) begin
        spent_edges.push_back(edges);
      end
      if (waiting) begin
        wait_cycles++;
      end
      if (int'(credits) < low_water) begin
        low_water = int'(credits);
      end
    end
  end

  final begin
    $display("CREDIT_LOOP %m loops %0d min %0d max %0d credit_wait_cycles %0d low_water %0d", loops, loop_min,
             loop_max, wait_cycles, low_water);
  end

endmodule

bind wcb_slice credit_monitor u_credit_monitor (
  .clk(clk),
  .rst_n(slice_rst_n),
  .spend(p0_advance && needs_credit),
  .give_back(res_credit),
  .waiting(p0_valid && p1_free && needs_credit && credits == 4'd0),
  .credits(credits)
);
