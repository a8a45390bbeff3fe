// Core reset synchronizer: asserts at once, releases on the second clk edge.
module cfar_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst,
  output logic stream_rst   // own copy for s_axis_tready
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign core_rst = !second_stage;

  // STREAM COPY
  // A copy of the second stage for the s_axis_tready gate alone, so that it can be placed at the input stream
  // pins. It is set rather than cleared by rst_n, because the flop has only an inverting output and the gate
  // wants the active-low sense.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_rst <= 1'b1;
    end else begin
      stream_rst <= !first_stage;
    end
  end

endmodule
