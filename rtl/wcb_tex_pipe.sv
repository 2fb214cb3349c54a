module wcb_tex_pipe (
  input  logic         clk,
  input  logic         tex_in_valid,
  input  logic [143:0] tex_in_data,
  output logic         tex_out_valid,
  output logic [143:0] tex_out_data
);

  logic         west_valid;
  logic [143:0] west_data;
  logic         east_valid;
  logic [143:0] east_data;

  // no reset, so returns keep flowing through a core reset
  always_ff @(posedge clk) begin
    west_valid <= tex_in_valid;
    west_data <= tex_in_data;
  end

  always_ff @(posedge clk) begin
    east_valid <= west_valid;
    east_data <= west_data;
  end

  assign tex_out_valid = east_valid;
  assign tex_out_data = east_data;

endmodule
