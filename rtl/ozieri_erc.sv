// Top level of the extent read-cache index.
module ozieri_erc
  import erc_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   fabric_clk,
  input  logic                   core_rst_n,
  input  logic                   fabric_rst_n,

  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [159:0]           cmd_data,

  output logic [1:0]             desc_valid,
  input  logic                   desc_ready,
  output logic [127:0]           desc_data,

  input  logic                   bk_valid,
  output logic                   bk_ready,
  input  logic [127:0]           bk_data,

  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  // Every synchronous reset comes from the second flop after the synchronizer,
  // so that both edges of the reset are timed paths.
  logic core_reset_sync;
  logic core_reset_stage;
  logic core_rst;
  logic fabric_reset_sync;
  logic fabric_reset_stage;
  logic fabric_rst;

  erc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (core_reset_sync)
  );

  always_ff @(posedge core_clk) begin
    core_reset_stage <= core_reset_sync;
    core_rst         <= core_reset_stage;
  end

  erc_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out   (fabric_reset_sync)
  );

  always_ff @(posedge fabric_clk) begin
    fabric_reset_stage <= fabric_reset_sync;
    fabric_rst         <= fabric_reset_stage;
  end

  // PARTITION LINKS
  logic [BANKS-1:0]    lookup_valid;
  lookup_t [BANKS-1:0] lookup_data;
  logic [BANKS-1:0]    lookup_credit;
  logic [BANKS-1:0]    update_valid;
  bank_update_t        update_data;
  logic [BANKS-1:0]    update_credit;
  logic [BANKS-1:0]    bank_beat_valid;
  beat_t [BANKS-1:0]   bank_beat_data;
  logic [BANKS-1:0]    bank_beat_credit;
  logic [BANKS-1:0]    bank_ready;
  logic [BANKS-1:0]    bank_parity_error;

  logic                cmd_info_valid;
  cmd_info_t           cmd_info_data;
  logic                cmd_info_credit;
  logic                seq_beat_valid;
  beat_t               seq_beat_data;
  logic                seq_beat_credit;
  logic                seq_update_valid;
  seq_update_t         seq_update_data;
  logic                seq_update_credit;
  logic                verdict_valid;
  verdict_t            verdict_data;
  logic [1:0]          seq_desc_valid;
  desc_t [1:0]         seq_desc_data;
  logic                seq_desc_credit;
  logic                seq_ready;
  logic [4:0]          seq_fill_count;

  logic                cfg_alloc;
  logic                cfg_parity_inject;

  // CORE STATE
  logic [BANKS-1:0] bank_ready_q;
  logic             seq_ready_q;
  logic             core_ready;
  logic [4:0]       fill_count;
  logic [BANKS-1:0] parity_error_q;
  logic [2:0]       parity_errors;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      bank_ready_q   <= '0;
      seq_ready_q    <= 1'b0;
      core_ready     <= 1'b0;
      parity_error_q <= '0;
    end else begin
      bank_ready_q   <= bank_ready;
      seq_ready_q    <= seq_ready;
      core_ready     <= (&bank_ready_q) && seq_ready_q;
      parity_error_q <= bank_parity_error;
    end
  end

  always_ff @(posedge core_clk) begin
    fill_count <= seq_fill_count;
  end

  always_comb begin
    parity_errors = '0;
    for (int b = 0; b < BANKS; b++) begin
      parity_errors = parity_errors + 3'(parity_error_q[b]);
    end
  end

  // COMMAND PATH
  logic       cmd_head_valid;
  cmd_t       cmd_head_data;
  logic       cmd_pop;
  logic       cmd_accepted;
  logic       order_space;
  logic       order_push;
  logic       order_push_error;
  logic [1:0] order_push_bank_a;
  logic       order_push_split;
  logic [1:0] order_push_bank_b;
  logic [4:0] order_push_base;
  logic       order_valid;
  logic       order_error;
  logic [1:0] order_bank_a;
  logic       order_split;
  logic [1:0] order_bank_b;
  logic [4:0] order_base;
  logic       order_pop;

  erc_cmd_port u_cmd_port (
    .clk        (core_clk),
    .rst        (core_rst),
    .enable     (core_ready),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .head_valid (cmd_head_valid),
    .head_data  (cmd_head_data),
    .pop        (cmd_pop),
    .accepted   (cmd_accepted)
  );

  erc_steer u_steer (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_mode       (test_mode),
    .head_valid      (cmd_head_valid),
    .head_data       (cmd_head_data),
    .pop             (cmd_pop),
    .lookup_valid    (lookup_valid),
    .lookup_data     (lookup_data),
    .lookup_credit   (lookup_credit),
    .cmd_info_valid  (cmd_info_valid),
    .cmd_info_data   (cmd_info_data),
    .cmd_info_credit (cmd_info_credit),
    .order_space     (order_space),
    .order_push      (order_push),
    .order_error     (order_push_error),
    .order_bank_a    (order_push_bank_a),
    .order_split     (order_push_split),
    .order_bank_b    (order_push_bank_b),
    .order_base      (order_push_base)
  );

  erc_order_queue u_order_queue (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_mode   (test_mode),
    .push        (order_push),
    .push_error  (order_push_error),
    .push_bank_a (order_push_bank_a),
    .push_split  (order_push_split),
    .push_bank_b (order_push_bank_b),
    .push_base   (order_push_base),
    .space       (order_space),
    .head_valid  (order_valid),
    .head_error  (order_error),
    .head_bank_a (order_bank_a),
    .head_split  (order_split),
    .head_bank_b (order_bank_b),
    .head_base   (order_base),
    .pop         (order_pop)
  );

  // MERGE
  logic [BANKS-1:0]  beat_head_valid;
  beat_t [BANKS-1:0] beat_head_data;
  logic [BANKS-1:0]  beat_pop;

  for (genvar b = 0; b < BANKS; b++) begin : g_beat_buffer
    erc_beat_buffer u_beat_buffer (
      .clk        (core_clk),
      .rst        (core_rst),
      .test_mode  (test_mode),
      .in_valid   (bank_beat_valid[b]),
      .in_data    (bank_beat_data[b]),
      .head_valid (beat_head_valid[b]),
      .head_data  (beat_head_data[b]),
      .pop        (beat_pop[b]),
      .credit     (bank_beat_credit[b])
    );
  end

  erc_merge u_merge (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_mode    (test_mode),
    .head_valid   (beat_head_valid),
    .head_data    (beat_head_data),
    .pop          (beat_pop),
    .order_valid  (order_valid),
    .order_error  (order_error),
    .order_bank_a (order_bank_a),
    .order_split  (order_split),
    .order_bank_b (order_bank_b),
    .order_base   (order_base),
    .order_pop    (order_pop),
    .beat_valid   (seq_beat_valid),
    .beat_data    (seq_beat_data),
    .beat_credit  (seq_beat_credit)
  );

  // BACKEND PATH
  logic install_event;
  logic invalidate_event;
  logic drop_event;

  erc_backend_port u_backend_port (
    .clk                (core_clk),
    .rst                (core_rst),
    .test_mode          (test_mode),
    .enable             (core_ready),
    .bk_valid           (bk_valid),
    .bk_ready           (bk_ready),
    .bk_data            (bk_data),
    .seq_update_valid   (seq_update_valid),
    .seq_update_data    (seq_update_data),
    .seq_update_credit  (seq_update_credit),
    .verdict_valid      (verdict_valid),
    .verdict_data       (verdict_data),
    .bank_update_valid  (update_valid),
    .bank_update_data   (update_data),
    .bank_update_credit (update_credit),
    .install_event      (install_event),
    .invalidate_event   (invalidate_event),
    .drop_event         (drop_event)
  );

  // DESCRIPTOR PATH
  logic [1:0]      sent_valid;
  logic [1:0][1:0] sent_kind;
  logic [1:0]      sent_hits;
  logic [1:0]      sent_misses;
  logic [1:0]      sent_pendings;
  logic [1:0]      sent_errors;

  erc_desc_port u_desc_port (
    .clk        (core_clk),
    .rst        (core_rst),
    .test_mode  (test_mode),
    .in_valid   (seq_desc_valid),
    .in_data    (seq_desc_data),
    .in_credit  (seq_desc_credit),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .sent_valid (sent_valid),
    .sent_kind  (sent_kind)
  );

  always_comb begin
    sent_hits     = '0;
    sent_misses   = '0;
    sent_pendings = '0;
    sent_errors   = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (sent_valid[lane]) begin
        case (sent_kind[lane])
          KIND_HIT:     sent_hits     = sent_hits + 2'd1;
          KIND_MISS:    sent_misses   = sent_misses + 2'd1;
          KIND_PENDING: sent_pendings = sent_pendings + 2'd1;
          default:      sent_errors   = sent_errors + 2'd1;
        endcase
      end
    end
  end

  // REGISTERS AND BRIDGE
  logic        bridge_request;
  logic        bridge_request_write;
  logic [9:0]  bridge_request_word;
  logic [31:0] bridge_request_data;
  logic        bridge_acknowledge;
  logic        bridge_response_error;
  logic [31:0] bridge_response_data;
  logic        reg_access;
  logic        reg_write;
  logic [9:0]  reg_word;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic [31:0] counter_values [9];
  logic [8:0]  counter_clear;

  erc_ahb_slave u_ahb_slave (
    .clk            (fabric_clk),
    .rst            (fabric_rst),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .request        (bridge_request),
    .request_write  (bridge_request_write),
    .request_word   (bridge_request_word),
    .request_data   (bridge_request_data),
    .acknowledge    (bridge_acknowledge),
    .response_error (bridge_response_error),
    .response_data  (bridge_response_data),
    .core_ready     (core_ready)
  );

  erc_bridge_core u_bridge_core (
    .clk            (core_clk),
    .request        (bridge_request),
    .request_write  (bridge_request_write),
    .request_word   (bridge_request_word),
    .request_data   (bridge_request_data),
    .core_ready     (core_ready),
    .acknowledge    (bridge_acknowledge),
    .response_error (bridge_response_error),
    .response_data  (bridge_response_data),
    .access         (reg_access),
    .write          (reg_write),
    .word           (reg_word),
    .write_data     (reg_write_data),
    .read_data      (reg_read_data)
  );

  erc_regs u_regs (
    .clk               (core_clk),
    .rst               (core_rst),
    .access            (reg_access),
    .write             (reg_write),
    .word              (reg_word),
    .write_data        (reg_write_data),
    .read_data         (reg_read_data),
    .core_ready        (core_ready),
    .fill_count        (fill_count),
    .counters          (counter_values),
    .counter_clear     (counter_clear),
    .cfg_alloc         (cfg_alloc),
    .cfg_parity_inject (cfg_parity_inject)
  );

  erc_counters u_counters (
    .clk        (core_clk),
    .rst        (core_rst),
    .command    (cmd_accepted),
    .hits       (sent_hits),
    .misses     (sent_misses),
    .pendings   (sent_pendings),
    .errors     (sent_errors),
    .install    (install_event),
    .invalidate (invalidate_event),
    .drop       (drop_event),
    .parity     (parity_errors),
    .clear      (counter_clear),
    .values     (counter_values)
  );

  // PARTITIONS
  erc_bank u_bank0 (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[0 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out          (scan_out[0 * BANK_CHAINS +: BANK_CHAINS]),
    .lookup_valid      (lookup_valid[0]),
    .lookup_data       (lookup_data[0]),
    .lookup_credit     (lookup_credit[0]),
    .update_valid      (update_valid[0]),
    .update_data       (update_data),
    .update_credit     (update_credit[0]),
    .beat_valid        (bank_beat_valid[0]),
    .beat_data         (bank_beat_data[0]),
    .beat_credit       (bank_beat_credit[0]),
    .cfg_epoch         (8'h00),
    .cfg_parity_inject (cfg_parity_inject),
    .ready             (bank_ready[0]),
    .parity_error      (bank_parity_error[0])
  );

  erc_bank u_bank1 (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[1 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out          (scan_out[1 * BANK_CHAINS +: BANK_CHAINS]),
    .lookup_valid      (lookup_valid[1]),
    .lookup_data       (lookup_data[1]),
    .lookup_credit     (lookup_credit[1]),
    .update_valid      (update_valid[1]),
    .update_data       (update_data),
    .update_credit     (update_credit[1]),
    .beat_valid        (bank_beat_valid[1]),
    .beat_data         (bank_beat_data[1]),
    .beat_credit       (bank_beat_credit[1]),
    .cfg_epoch         (8'h00),
    .cfg_parity_inject (cfg_parity_inject),
    .ready             (bank_ready[1]),
    .parity_error      (bank_parity_error[1])
  );

  erc_bank u_bank2 (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[2 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out          (scan_out[2 * BANK_CHAINS +: BANK_CHAINS]),
    .lookup_valid      (lookup_valid[2]),
    .lookup_data       (lookup_data[2]),
    .lookup_credit     (lookup_credit[2]),
    .update_valid      (update_valid[2]),
    .update_data       (update_data),
    .update_credit     (update_credit[2]),
    .beat_valid        (bank_beat_valid[2]),
    .beat_data         (bank_beat_data[2]),
    .beat_credit       (bank_beat_credit[2]),
    .cfg_epoch         (8'h00),
    .cfg_parity_inject (cfg_parity_inject),
    .ready             (bank_ready[2]),
    .parity_error      (bank_parity_error[2])
  );

  erc_bank u_bank3 (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out          (scan_out[3 * BANK_CHAINS +: BANK_CHAINS]),
    .lookup_valid      (lookup_valid[3]),
    .lookup_data       (lookup_data[3]),
    .lookup_credit     (lookup_credit[3]),
    .update_valid      (update_valid[3]),
    .update_data       (update_data),
    .update_credit     (update_credit[3]),
    .beat_valid        (bank_beat_valid[3]),
    .beat_data         (bank_beat_data[3]),
    .beat_credit       (bank_beat_credit[3]),
    .cfg_epoch         (8'h00),
    .cfg_parity_inject (cfg_parity_inject),
    .ready             (bank_ready[3]),
    .parity_error      (bank_parity_error[3])
  );

  erc_seq u_seq (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[SEQ_CHAIN_BASE +: SEQ_CHAINS]),
    .scan_out        (scan_out[SEQ_CHAIN_BASE +: SEQ_CHAINS]),
    .cmd_info_valid  (cmd_info_valid),
    .cmd_info_data   (cmd_info_data),
    .cmd_info_credit (cmd_info_credit),
    .beat_valid      (seq_beat_valid),
    .beat_data       (seq_beat_data),
    .beat_credit     (seq_beat_credit),
    .update_valid    (seq_update_valid),
    .update_data     (seq_update_data),
    .update_credit   (seq_update_credit),
    .verdict_valid   (verdict_valid),
    .verdict_data    (verdict_data),
    .desc_valid      (seq_desc_valid),
    .desc_data       (seq_desc_data),
    .desc_credit     (seq_desc_credit),
    .cfg_alloc       (cfg_alloc),
    .ready           (seq_ready),
    .fill_count      (seq_fill_count)
  );

  // SCAN
  // The top's own chains are stitched by the flow.
  assign scan_out[TOP_CHAIN_BASE +: TOP_CORE_CHAINS + TOP_FABRIC_CHAINS] = '0;

endmodule
