// Merge of the banks' piece streams into command order for the sequencer.
module erc_merge
  import erc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,

  input  logic [BANKS-1:0]    head_valid,
  input  beat_t [BANKS-1:0]   head_data,
  output logic [BANKS-1:0]    pop,

  input  logic                order_valid,
  input  logic                order_error,
  input  logic [1:0]          order_bank_a,
  input  logic                order_split,
  input  logic [1:0]          order_bank_b,
  input  logic [4:0]          order_base,
  output logic                order_pop,

  output logic                beat_valid,
  output beat_t               beat_data,
  input  logic                beat_credit
);

  logic       send_available;
  logic       phase_b;            // the first bank's pieces are all sent
  logic       partial;            // piece0 of the second bank's head beat is sent
  beat_t      head_a;
  beat_t      head_b;
  logic       ready_a;
  logic       ready_b;
  logic       pair;
  beat_t      out;
  logic       out_valid;
  logic       piece_token;
  logic       take_a;
  logic       take_b;
  logic       finish;
  logic       enter_b;
  logic       keep_partial;
  logic [BANKS-1:0] stray;
  logic [BANKS-1:0] stray_pick;

  erc_credit_counter #(.DEPTH(SEQ_BEAT_DEPTH)) u_beat_credit (
    .clk       (clk),
    .rst       (rst),
    .take      (out_valid),
    .give      (beat_credit),
    .available (send_available)
  );

  // BANK HEADS
  // A count-0 beat carries only a token and is forwarded by the stray path below.
  assign head_a  = head_data[order_bank_a];
  assign head_b  = head_data[order_bank_b];
  assign ready_a = head_valid[order_bank_a] && (head_a.count != 2'd0);
  assign ready_b = head_valid[order_bank_b] && (head_b.count != 2'd0);

  // Pairing is skipped when both beats would bring a token, because a beat carries one.
  assign pair = ready_b
             && !(head_a.token_valid && (head_b.count == 2'd1) && head_b.token_valid);

  // PIECES OF THE CURRENT COMMAND
  always_comb begin
    out          = '0;
    take_a       = 1'b0;
    take_b       = 1'b0;
    finish       = 1'b0;
    enter_b      = 1'b0;
    keep_partial = 1'b0;

    if (order_valid && send_available) begin
      if (order_error) begin
        out.done = 1'b1;
        finish   = 1'b1;
      end else if (!phase_b) begin
        if (ready_a) begin
          take_a          = 1'b1;
          out.token_valid = head_a.token_valid;
          out.token_tag   = head_a.token_tag;
          if (!(head_a.done && order_split)) begin
            out.count  = head_a.count;
            out.piece0 = head_a.piece0;
            out.piece1 = head_a.piece1;
            out.done   = head_a.done;
            finish     = head_a.done;
          end else if (head_a.count == 2'd2) begin
            out.count  = 2'd2;
            out.piece0 = head_a.piece0;
            out.piece1 = head_a.piece1;
            enter_b    = 1'b1;
          end else if (pair) begin
            out.count         = 2'd2;
            out.piece0        = head_a.piece0;
            out.piece1        = head_b.piece0;
            out.piece1.offset = head_b.piece0.offset + order_base;
            if (head_b.count == 2'd1) begin
              take_b = 1'b1;
              out.done = head_b.done;
              finish   = head_b.done;
              enter_b  = !head_b.done;
              if (head_b.token_valid) begin
                out.token_valid = 1'b1;
                out.token_tag   = head_b.token_tag;
              end
            end else begin
              enter_b      = 1'b1;
              keep_partial = 1'b1;
            end
          end else begin
            out.count  = 2'd1;
            out.piece0 = head_a.piece0;
            enter_b    = 1'b1;
          end
        end
      end else if (ready_b) begin
        take_b          = 1'b1;
        out.token_valid = head_b.token_valid;
        out.token_tag   = head_b.token_tag;
        out.done        = head_b.done;
        finish          = head_b.done;
        if (partial) begin
          out.count         = 2'd1;
          out.piece0        = head_b.piece1;
          out.piece0.offset = head_b.piece1.offset + order_base;
        end else begin
          out.count         = head_b.count;
          out.piece0        = head_b.piece0;
          out.piece0.offset = head_b.piece0.offset + order_base;
          out.piece1        = head_b.piece1;
          out.piece1.offset = head_b.piece1.offset + order_base;
        end
      end
    end
  end

  // STRAY TOKENS
  // Token beats at a bank's head leave even when no command waits on that bank,
  // so a release never waits behind a later lookup.
  for (genvar b = 0; b < BANKS; b++) begin : g_stray
    assign stray[b] = head_valid[b] && (head_data[b].count == 2'd0);
  end

  assign piece_token = out.token_valid;

  always_comb begin
    stray_pick = '0;
    if (send_available && !piece_token) begin
      for (int b = BANKS - 1; b >= 0; b--) begin
        if (stray[b]) begin
          stray_pick = '0;
          stray_pick[b] = 1'b1;
        end
      end
    end
  end

  // POPS
  always_comb begin
    pop = stray_pick;
    if (take_a) begin
      pop[order_bank_a] = 1'b1;
    end
    if (take_b) begin
      pop[order_bank_b] = 1'b1;
    end
  end

  assign order_pop = finish;

  // OUTPUT REGISTER
  always_comb begin
    out_valid = (out.count != 2'd0) || out.done || (|stray_pick);
  end

  logic out_clk;

  erc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_valid),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    beat_data <= out;
    for (int b = 0; b < BANKS; b++) begin
      if (stray_pick[b]) begin
        beat_data.token_valid <= head_data[b].token_valid;
        beat_data.token_tag   <= head_data[b].token_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      phase_b    <= 1'b0;
      partial    <= 1'b0;
    end else begin
      beat_valid <= out_valid;
      if (finish) begin
        phase_b <= 1'b0;
        partial <= 1'b0;
      end else if (enter_b) begin
        phase_b <= 1'b1;
        partial <= keep_partial;
      end else if (take_b) begin
        partial <= 1'b0;
      end
    end
  end

endmodule
