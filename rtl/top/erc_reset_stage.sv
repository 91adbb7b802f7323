// Register stages behind a reset synchronizer or another stage, so that both reset edges are timed paths.
module erc_reset_stage #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  logic [STAGES:0] stages;

  assign stages[0] = rst_in;

  for (genvar i = 1; i <= STAGES; i++) begin : g_stage
    always_ff @(posedge clk) begin
      stages[i] <= stages[i-1];
    end
  end

  assign rst_out = stages[STAGES];

endmodule
