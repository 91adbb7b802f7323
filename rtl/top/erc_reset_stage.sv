// Two register stages behind a reset synchronizer, so that both reset edges are timed paths.
module erc_reset_stage (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  logic stage;

  always_ff @(posedge clk) begin
    stage   <= rst_in;
    rst_out <= stage;
  end

endmodule
