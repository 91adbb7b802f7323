// Rank of every hit among the hits of a lookup, by clipped start.
module erc_bank_rank
  import erc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,
  input  logic                   in_valid,
  input  logic [WAYS-1:0]        in_hit,
  input  logic [WAYS-1:0][4:0]   in_start,
  input  logic [WAYS-1:0][4:0]   in_stop,
  input  logic [WAYS-1:0][27:0]  in_slot,
  input  logic [4:0]             in_span,
  input  logic                   out_ready,
  output logic                   in_ready,
  output logic                   out_valid,
  output logic [WAYS-1:0]        out_hit,
  output logic [WAYS-1:0][2:0]   out_rank,
  output logic [WAYS-1:0][4:0]   out_start,
  output logic [WAYS-1:0][4:0]   out_stop,
  output logic [WAYS-1:0][27:0]  out_slot,
  output logic [4:0]             out_span
);

  logic [WAYS-1:0][2:0] rank;
  logic                 load;
  logic                 stage_clk;

  // PAIRWISE COMPARE AND COUNT
  // Hit ways never overlap, so their clipped starts are distinct.
  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      rank[i] = 3'd0;
      for (int j = 0; j < WAYS; j++) begin
        if (j != i && in_hit[j] && (in_start[j] < in_start[i]))
          rank[i] = rank[i] + 3'd1;
      end
    end
  end

  // STAGE CONTROL
  assign in_ready = !out_valid || out_ready;
  assign load     = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (in_ready)
      out_valid <= in_valid;
  end

  // STAGE REGISTER
  erc_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    out_hit   <= in_hit;
    out_rank  <= rank;
    out_start <= in_start;
    out_stop  <= in_stop;
    out_slot  <= in_slot;
    out_span  <= in_span;
  end

endmodule
