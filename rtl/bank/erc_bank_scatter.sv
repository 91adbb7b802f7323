// Hits placed in block order by rank, with the gaps between them as miss pieces.
module erc_bank_scatter
  import erc_pkg::*;
(
  input  logic                        clk,
  input  logic                        test_mode,
  input  logic                        load,
  input  logic [WAYS-1:0]             in_hit,
  input  logic [WAYS-1:0][2:0]        in_rank,
  input  logic [WAYS-1:0][4:0]        in_start,
  input  logic [WAYS-1:0][4:0]        in_stop,
  input  logic [WAYS-1:0][27:0]       in_slot,
  input  logic [4:0]                  in_span,
  output logic [MAX_PIECES-1:0]       piece_valid,  // gap k at 2k, hit k at 2k+1
  output logic                        piece_few,    // two pieces or fewer
  output logic [WAYS:0][4:0]          gap_offset,
  output logic [WAYS:0][5:0]          gap_length,
  output logic [WAYS-1:0][4:0]        hit_offset,
  output logic [WAYS-1:0][5:0]        hit_length,
  output logic [WAYS-1:0][27:0]       hit_slot
);

  logic [WAYS-1:0]       present;
  logic [WAYS-1:0][4:0]  sorted_start;
  logic [WAYS-1:0][4:0]  sorted_stop;
  logic [WAYS-1:0][27:0] sorted_slot;

  // SCATTER
  always_comb begin
    for (int k = 0; k < WAYS; k++) begin
      present[k]      = 1'b0;
      sorted_start[k] = '0;
      sorted_stop[k]  = '0;
      sorted_slot[k]  = '0;
      for (int i = 0; i < WAYS; i++) begin
        if (in_hit[i] && (in_rank[i] == 3'(k))) begin
          present[k]      = 1'b1;
          sorted_start[k] = sorted_start[k] | in_start[i];
          sorted_stop[k]  = sorted_stop[k] | in_stop[i];
          sorted_slot[k]  = sorted_slot[k] | in_slot[i];
        end
      end
    end
  end

  // GAPS
  // Gap k runs from the end of hit k-1 to the start of hit k, and the gap
  // after the last hit runs to the end of the request.
  logic [WAYS:0]          gap_valid;
  logic [WAYS:0][5:0]     gap_low;
  logic [WAYS:0][5:0]     gap_high;
  logic [MAX_PIECES-1:0]  valid;
  logic [WAYS-1:0][5:0]   length;

  logic [WAYS:0]          gap_open;
  logic [5:0]             request_end;

  assign request_end = {1'b0, in_span} + 6'd1;

  always_comb begin
    gap_low[0]  = 6'd0;
    gap_open[0] = 1'b1;
    for (int k = 1; k <= WAYS; k++) begin
      gap_low[k]  = {1'b0, sorted_stop[k - 1]} + 6'd1;
      gap_open[k] = present[k - 1];
    end
    for (int k = 0; k < WAYS; k++)
      gap_high[k] = present[k] ? {1'b0, sorted_start[k]} : request_end;
    gap_high[WAYS] = request_end;
    for (int k = 0; k <= WAYS; k++)
      gap_valid[k] = gap_open[k] && (gap_high[k] > gap_low[k]);

    for (int k = 0; k < WAYS; k++)
      length[k] = {1'b0, sorted_stop[k]} - {1'b0, sorted_start[k]} + 6'd1;

    for (int k = 0; k <= WAYS; k++)
      valid[2 * k] = gap_valid[k];
    for (int k = 0; k < WAYS; k++)
      valid[2 * k + 1] = present[k];
  end

  function automatic logic at_most_two(logic [MAX_PIECES-1:0] bits);
    logic [4:0] ones;
    ones = '0;
    for (int n = 0; n < MAX_PIECES; n++)
      ones = ones + 5'(bits[n]);
    return ones <= 5'd2;
  endfunction

  // STAGE REGISTER
  logic stage_clk;

  erc_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    piece_valid <= valid;
    piece_few   <= at_most_two(valid);
    for (int k = 0; k <= WAYS; k++) begin
      gap_offset[k] <= gap_low[k][4:0];
      gap_length[k] <= gap_high[k] - gap_low[k];
    end
    hit_offset <= sorted_start;
    hit_length <= length;
    hit_slot   <= sorted_slot;
  end

endmodule
