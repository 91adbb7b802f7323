// Sender-side credit counter of one partition link.
module erc_credit_counter #(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic take,       // a transfer spends one credit
  input  logic give,       // the receiver returns one credit
  output logic available
);

  localparam int WIDTH = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= WIDTH'(DEPTH);
    end else begin
      count <= count + WIDTH'(give) - WIDTH'(take);
    end
  end

  assign available = count != '0;

endmodule
