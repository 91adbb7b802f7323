// Index bank of eight ways that answers lookups with ordered pieces and applies updates.
module erc_bank
  import erc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [BANK_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_CHAINS-1:0] scan_out,
  input  logic                   lookup_valid,
  input  lookup_t                lookup_data,
  output logic                   lookup_credit,
  input  logic                   update_valid,
  input  bank_update_t           update_data,
  output logic                   update_credit,
  output logic                   beat_valid,
  output beat_t                  beat_data,
  input  logic                   beat_credit,
  input  logic [7:0]             cfg_epoch,
  input  logic                   cfg_parity_inject,
  output logic                   ready,
  output logic                   parity_error
);

  // Chains are stitched by the flow.
  assign scan_out = '0;

  // INPUT PIN REGISTERS
  logic         reset;
  logic         lookup_valid_q;
  lookup_t      lookup_data_q;
  logic         update_valid_q;
  bank_update_t update_data_q;
  logic         beat_credit_q;
  logic [7:0]   cfg_epoch_q;
  logic         cfg_parity_inject_q;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid_q <= 1'b0;
      update_valid_q <= 1'b0;
      beat_credit_q  <= 1'b0;
    end else begin
      lookup_valid_q <= lookup_valid;
      update_valid_q <= update_valid;
      beat_credit_q  <= beat_credit;
    end
  end

  always_ff @(posedge clk) begin
    lookup_data_q       <= lookup_data;
    update_data_q       <= update_data;
    cfg_epoch_q         <= cfg_epoch;
    cfg_parity_inject_q <= cfg_parity_inject;
  end

  // LOOKUP BUFFER
  // A lookup goes straight from the pin register to the SRAM when the buffer is empty.
  logic    lookup_empty;
  lookup_t lookup_head;
  lookup_t lookup_next;
  logic    lookup_waiting;
  logic    lookup_take;

  assign lookup_next    = lookup_empty ? lookup_data_q : lookup_head;
  assign lookup_waiting = lookup_valid_q || !lookup_empty;

  erc_bank_fifo #(
    .WIDTH   ($bits(lookup_t)),
    .DEPTH   (LOOKUP_DEPTH),
    .INDEX_W (2)
  ) u_lookup_buffer (
    .clk       (clk),
    .rst       (reset),
    .push      (lookup_valid_q && !(lookup_empty && lookup_take)),
    .push_data (lookup_data_q),
    .pop       (!lookup_empty && lookup_take),
    .empty     (lookup_empty),
    .head      (lookup_head)
  );

  // UPDATE BUFFER
  logic         update_empty;
  bank_update_t update_head;
  bank_update_t update_next;
  logic         update_waiting;
  logic         update_take;

  assign update_next    = update_empty ? update_data_q : update_head;
  assign update_waiting = update_valid_q || !update_empty;

  erc_bank_fifo #(
    .WIDTH   ($bits(bank_update_t)),
    .DEPTH   (UPDATE_DEPTH),
    .INDEX_W (1)
  ) u_update_buffer (
    .clk       (clk),
    .rst       (reset),
    .push      (update_valid_q && !(update_empty && update_take)),
    .push_data (update_data_q),
    .pop       (!update_empty && update_take),
    .empty     (update_empty),
    .head      (update_head)
  );

  // PORT CONTROL
  logic [WAYS-1:0]   sram_enable;
  logic [WAYS-1:0]   sram_write;
  logic [SET_W-1:0]  sram_address;
  logic [127:1]      sram_word;
  logic [WAYS-1:0]   sram_valid;
  logic              request_lookup;
  logic [31:0]       request_volume;
  logic [31:0]       request_region;
  logic [7:0]        request_first;
  logic [7:0]        request_last;
  logic              token_push;
  logic [FILL_W-1:0] token_tag;
  logic [7:0]        token_after;
  logic              clear_done;
  logic              retire;
  logic [WAYS-1:0]   update_match;
  logic [WAYS-1:0]   update_free;

  erc_bank_control u_control (
    .clk               (clk),
    .rst               (reset),
    .cfg_epoch         (cfg_epoch_q),
    .cfg_parity_inject (cfg_parity_inject_q),
    .lookup_waiting    (lookup_waiting),
    .lookup_next       (lookup_next),
    .lookup_take       (lookup_take),
    .update_waiting    (update_waiting),
    .update_next       (update_next),
    .update_take       (update_take),
    .retire            (retire),
    .update_match      (update_match),
    .update_free       (update_free),
    .sram_enable       (sram_enable),
    .sram_write        (sram_write),
    .sram_address      (sram_address),
    .sram_word         (sram_word),
    .sram_valid        (sram_valid),
    .request_lookup    (request_lookup),
    .request_volume    (request_volume),
    .request_region    (request_region),
    .request_first     (request_first),
    .request_last      (request_last),
    .token_push        (token_push),
    .token_tag         (token_tag),
    .token_after       (token_after),
    .clear_done        (clear_done)
  );

  // WAYS
  entry_t [WAYS-1:0] entries;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    erc_sram_way u_sram (
      .clk        (clk),
      .enable     (sram_enable[w]),
      .write      (sram_write[w]),
      .address    (sram_address),
      .write_data ({sram_word, sram_valid[w]}),
      .read_data  (entries[w])
    );
  end

  // WAY CHECK
  logic                  check_valid;
  logic [WAYS-1:0]       check_hit;
  logic [WAYS-1:0][4:0]  check_start;
  logic [WAYS-1:0][4:0]  check_stop;
  logic [WAYS-1:0][27:0] check_slot;
  logic [4:0]            check_span;
  logic                  parity_seen;
  logic                  rank_ready;

  erc_bank_check u_check (
    .clk            (clk),
    .rst            (reset),
    .test_mode      (test_mode),
    .entries        (entries),
    .request_lookup (request_lookup),
    .volume         (request_volume),
    .region         (request_region),
    .first          (request_first),
    .last           (request_last),
    .pop            (check_valid && rank_ready),
    .head_valid     (check_valid),
    .head_hit       (check_hit),
    .head_start     (check_start),
    .head_stop      (check_stop),
    .head_slot      (check_slot),
    .head_span      (check_span),
    .update_match   (update_match),
    .update_free    (update_free),
    .parity_seen    (parity_seen)
  );

  // RANK
  logic                  rank_valid;
  logic [WAYS-1:0]       rank_hit;
  logic [WAYS-1:0][2:0]  rank_order;
  logic [WAYS-1:0][4:0]  rank_start;
  logic [WAYS-1:0][4:0]  rank_stop;
  logic [WAYS-1:0][27:0] rank_slot;
  logic [4:0]            rank_span;
  logic                  scatter_ready;

  erc_bank_rank u_rank (
    .clk       (clk),
    .rst       (reset),
    .test_mode (test_mode),
    .in_valid  (check_valid),
    .in_hit    (check_hit),
    .in_start  (check_start),
    .in_stop   (check_stop),
    .in_slot   (check_slot),
    .in_span   (check_span),
    .out_ready (scatter_ready),
    .in_ready  (rank_ready),
    .out_valid (rank_valid),
    .out_hit   (rank_hit),
    .out_rank  (rank_order),
    .out_start (rank_start),
    .out_stop  (rank_stop),
    .out_slot  (rank_slot),
    .out_span  (rank_span)
  );

  // SCATTER AND GAPS
  logic                  scatter_load;
  logic [MAX_PIECES-1:0] piece_valid;
  logic                  piece_few;
  logic [WAYS:0][4:0]    gap_offset;
  logic [WAYS:0][5:0]    gap_length;
  logic [WAYS-1:0][4:0]  hit_offset;
  logic [WAYS-1:0][5:0]  hit_length;
  logic [WAYS-1:0][27:0] hit_slot;

  erc_bank_scatter u_scatter (
    .clk         (clk),
    .test_mode   (test_mode),
    .load        (scatter_load),
    .in_hit      (rank_hit),
    .in_rank     (rank_order),
    .in_start    (rank_start),
    .in_stop     (rank_stop),
    .in_slot     (rank_slot),
    .in_span     (rank_span),
    .piece_valid (piece_valid),
    .piece_few   (piece_few),
    .gap_offset  (gap_offset),
    .gap_length  (gap_length),
    .hit_offset  (hit_offset),
    .hit_length  (hit_length),
    .hit_slot    (hit_slot)
  );

  // TOKEN STORE
  logic              token_empty;
  logic [FILL_W+7:0] token_head;
  logic              token_pop;

  erc_bank_fifo #(
    .WIDTH   (FILL_W + 8),
    .DEPTH   (FILLS),
    .INDEX_W (5)
  ) u_token_store (
    .clk       (clk),
    .rst       (reset),
    .push      (token_push),
    .push_data ({token_tag, token_after}),
    .pop       (token_pop),
    .empty     (token_empty),
    .head      (token_head)
  );

  // BEAT OUTPUT
  erc_bank_beat u_beat (
    .clk           (clk),
    .rst           (reset),
    .in_valid      (rank_valid),
    .in_ready      (scatter_ready),
    .load          (scatter_load),
    .piece_valid   (piece_valid),
    .piece_few     (piece_few),
    .gap_offset    (gap_offset),
    .gap_length    (gap_length),
    .hit_offset    (hit_offset),
    .hit_length    (hit_length),
    .hit_slot      (hit_slot),
    .token_waiting (!token_empty),
    .token_tag     (token_head[FILL_W+7:8]),
    .token_after   (token_head[7:0]),
    .token_pop     (token_pop),
    .credit        (beat_credit_q),
    .retire        (retire),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data)
  );

  // OUTPUT PIN REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_credit <= 1'b0;
      update_credit <= 1'b0;
      ready         <= 1'b0;
      parity_error  <= 1'b0;
    end else begin
      lookup_credit <= lookup_take;
      update_credit <= update_take;
      ready         <= clear_done;
      parity_error  <= parity_seen;
    end
  end

endmodule
