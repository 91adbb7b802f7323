// Sender-side credit counter of one partition link.
module erc_credit_counter #(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic take,       // a transfer spends one credit
  input  logic give,       // the receiver returns one credit
  output logic available   // registered, so that it can be sent across the die
);

  localparam int WIDTH = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] count;
  logic             available_next;

  // The flag is formed with take last, because take is the late pop decision.
  // A take never comes without a credit, so an empty counter only refills by give.
  assign available_next = give || (count > WIDTH'(1)) || ((count == WIDTH'(1)) && !take);

  always_ff @(posedge clk) begin
    if (rst) begin
      count     <= WIDTH'(DEPTH);
      available <= 1'b1;
    end else begin
      count     <= take ? count + WIDTH'(give) - WIDTH'(1) : count + WIDTH'(give);
      available <= available_next;
    end
  end

endmodule
