module wcb_slice_lane_mask (
  input  logic [2:0]  first_lane,
  input  logic [2:0]  last_lane,
  input  logic [7:0]  first_mask,
  input  logic [7:0]  last_mask,
  output logic [7:0]  in_range,
  output logic [63:0] lane_mask
);

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      in_range[lane] = (3'(lane) >= first_lane) && (3'(lane) <= last_lane);
      lane_mask[8*lane +: 8] = 8'h00;
      if (in_range[lane]) begin
        lane_mask[8*lane +: 8] = 8'hFF;
        if (3'(lane) == first_lane) begin
          lane_mask[8*lane +: 8] = lane_mask[8*lane +: 8] & first_mask;
        end
        if (3'(lane) == last_lane) begin
          lane_mask[8*lane +: 8] = lane_mask[8*lane +: 8] & last_mask;
        end
      end
    end
  end

endmodule
