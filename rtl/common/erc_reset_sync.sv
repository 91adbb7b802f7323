// Reset synchronizer with asynchronous assertion and synchronous release.
module erc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_out
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b1;
      held <= 1'b1;
    end else begin
      meta <= 1'b0;
      held <= meta;
    end
  end

  // Scan takes the pin reset directly so that the synchronizer flops can be tested.
  assign rst_out = test_mode ? !rst_n : held;

endmodule
