// Beats of two pieces in block order, with release tokens, sent against hub credits.
module erc_bank_beat
  import erc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   in_valid,
  output logic                   in_ready,
  output logic                   load,
  input  logic [MAX_PIECES-1:0]  piece_valid,
  input  logic                   piece_few,
  input  logic [WAYS:0][4:0]     gap_offset,
  input  logic [WAYS:0][5:0]     gap_length,
  input  logic [WAYS-1:0][4:0]   hit_offset,
  input  logic [WAYS-1:0][5:0]   hit_length,
  input  logic [WAYS-1:0][27:0]  hit_slot,
  input  logic                   token_waiting,
  input  logic [FILL_W-1:0]      token_tag,
  input  logic [7:0]             token_after,    // lookups that must finish first
  output logic                   token_pop,
  input  logic                   credit,
  output logic                   retire,         // a lookup sends its last beat
  output logic                   beat_valid,
  output beat_t                  beat_data
);

  logic                  held;        // a lookup sits in the scatter register
  logic                  fresh;       // none of its pieces has gone yet
  logic                  few_left;    // two pieces or fewer left after a beat
  logic [MAX_PIECES-1:0] sent;
  logic [2:0]            credits;
  logic [7:0]            finished;    // lookups whose last beat has gone

  // PIECE PICK
  logic [MAX_PIECES-1:0] remaining;
  logic [MAX_PIECES-1:0] pick_first;
  logic [MAX_PIECES-1:0] pick_second;
  logic [MAX_PIECES-1:0] after;
  logic [MAX_PIECES-1:0] left;
  logic                  last_beat;

  assign remaining   = piece_valid & ~sent;
  assign pick_first  = remaining & (~remaining + 1'b1);
  assign after       = remaining & ~pick_first;
  assign pick_second = after & (~after + 1'b1);
  assign left        = after & ~pick_second;

  function automatic logic at_most_two(logic [MAX_PIECES-1:0] bits);
    logic [4:0] ones;
    ones = '0;
    for (int n = 0; n < MAX_PIECES; n++)
      ones = ones + 5'(bits[n]);
    return ones <= 5'd2;
  endfunction

  // The last beat is known from registers, because it gates the next SRAM read.
  assign last_beat = fresh ? piece_few : few_left;

  piece_t [MAX_PIECES-1:0] pieces;

  always_comb begin
    for (int k = 0; k <= WAYS; k++)
      pieces[2 * k] = '{hit: 1'b0, offset: gap_offset[k], length: gap_length[k], slot: 28'd0};
    for (int k = 0; k < WAYS; k++)
      pieces[2 * k + 1] = '{hit: 1'b1, offset: hit_offset[k], length: hit_length[k], slot: hit_slot[k]};
  end

  function automatic piece_t select(piece_t [MAX_PIECES-1:0] choices, logic [MAX_PIECES-1:0] pick);
    piece_t piece;
    piece = '0;
    for (int n = 0; n < MAX_PIECES; n++) begin
      if (pick[n])
        piece = piece | choices[n];
    end
    return piece;
  endfunction

  // TOKEN RELEASE
  // A token may go once every lookup read before its write has finished,
  // counting the lookup that ends on this beat.
  logic [7:0] lag;
  logic       token_due;
  logic       token_due_next;
  logic       token_go;

  assign lag            = finished - token_after;
  assign token_due      = !lag[7];
  assign token_due_next = (lag == 8'hFF);
  assign token_go       = token_waiting && (token_due || (held && last_beat && token_due_next));

  // SEND
  logic  send;
  beat_t beat;

  assign send      = (credits != 3'd0) && (held || token_go);
  assign retire    = send && held && last_beat;
  assign in_ready  = !held || retire;
  assign load      = in_valid && in_ready;
  assign token_pop = send && token_go;

  always_comb begin
    beat             = '0;
    beat.token_valid = token_go;
    beat.token_tag   = token_go ? token_tag : '0;
    if (held) begin
      beat.done   = last_beat;
      beat.count  = (pick_second != '0) ? 2'd2 : 2'd1;
      beat.piece0 = select(pieces, pick_first);
      beat.piece1 = select(pieces, pick_second);
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      held     <= 1'b0;
      fresh    <= 1'b0;
      few_left <= 1'b0;
      sent     <= '0;
      credits  <= 3'(BEAT_DEPTH);
      finished <= '0;
    end else begin
      if (in_ready)
        held <= in_valid;
      if (load) begin
        sent  <= '0;
        fresh <= 1'b1;
      end else if (send && held) begin
        sent     <= sent | pick_first | pick_second;
        fresh    <= 1'b0;
        few_left <= at_most_two(left);
      end
      if (send && !credit)
        credits <= credits - 3'd1;
      else if (credit && !send)
        credits <= credits + 3'd1;
      if (retire)
        finished <= finished + 8'd1;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= send;
  end

  always_ff @(posedge clk) begin
    if (send)
      beat_data <= beat;
  end

endmodule
