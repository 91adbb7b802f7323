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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,   // the top's own chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic core_reset_sync;
  logic core_reset_staged;
  logic fabric_reset_sync;
  logic fabric_rst;
  logic west_rst;
  logic south_rst;
  logic hub_rst;
  logic east_rst;
  logic seq_rst;

  erc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (core_reset_sync)
  );

  erc_reset_stage #(.STAGES(1)) u_core_reset_stage (
    .clk     (core_clk),
    .rst_in  (core_reset_sync),
    .rst_out (core_reset_staged)
  );

  // The second reset stage is one register a region, so that every region's reset
  // net stays local. Every region and the partitions' pins see the same number of
  // stages, so no port can accept a transfer while the logic behind it is in reset.
  erc_reset_stage #(.STAGES(1)) u_core_reset_west (
    .clk     (core_clk),
    .rst_in  (core_reset_staged),
    .rst_out (west_rst)
  );

  erc_reset_stage #(.STAGES(1)) u_desc_port_reset (
    .clk     (core_clk),
    .rst_in  (core_reset_staged),
    .rst_out (south_rst)
  );

  erc_reset_stage #(.STAGES(1)) u_hub_reset (
    .clk     (core_clk),
    .rst_in  (core_reset_staged),
    .rst_out (hub_rst)
  );

  erc_reset_stage #(.STAGES(1)) u_backend_port_reset (
    .clk     (core_clk),
    .rst_in  (core_reset_staged),
    .rst_out (east_rst)
  );

  erc_reset_stage #(.STAGES(1)) u_seq_reset (
    .clk     (core_clk),
    .rst_in  (core_reset_staged),
    .rst_out (seq_rst)
  );

  erc_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out   (fabric_reset_sync)
  );

  erc_reset_stage u_fabric_reset_stage (
    .clk     (fabric_clk),
    .rst_in  (fabric_reset_sync),
    .rst_out (fabric_rst)
  );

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

  // CORE STATE (north-west edge)
  logic       core_ready;
  logic [4:0] fill_count;

  erc_core_state u_core_state (
    .clk            (core_clk),
    .rst            (west_rst),
    .bank_ready     (bank_ready),
    .seq_ready      (seq_ready),
    .seq_fill_count (seq_fill_count),
    .core_ready     (core_ready),
    .fill_count     (fill_count)
  );

  // COMMAND PATH
  // The buffer head and the command record stay at the north-west edge. Only the
  // fields that steering needs cross the channel to the hub, and both ends take
  // the pop decision from the same registers.
  logic             cmd_head_valid;
  logic [15:0]      cmd_head_tag;
  logic             cmd_head_no_alloc;
  logic [5:0]       cmd_head_count;
  logic [7:0]       cmd_head_offset;
  logic [31:0]      cmd_head_region;
  logic [31:0]      cmd_head_volume;
  logic [2:0]       cmd_head_cause;
  logic             cmd_head_error;
  logic             cmd_head_split;
  logic [7:0]       cmd_head_last;
  logic             cmd_pop;
  logic             cmd_accepted;
  logic             cmd_info_available;
  logic [BANKS-1:0] lookup_available;
  logic             order_space;
  logic             order_push;
  logic             order_push_error;
  logic [1:0]       order_push_bank_a;
  logic             order_push_split;
  logic [1:0]       order_push_bank_b;
  logic [4:0]       order_push_base;
  logic             order_valid;
  logic             order_error;
  logic [1:0]       order_bank_a;
  logic             order_split;
  logic [1:0]       order_bank_b;
  logic [4:0]       order_base;
  logic             order_pop;

  erc_cmd_port u_cmd_port (
    .clk        (core_clk),
    .rst        (west_rst),
    .test_mode  (test_mode),
    .enable     (core_ready),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data      (cmd_data),
    .accepted      (cmd_accepted),
    .head_valid    (cmd_head_valid),
    .head_tag      (cmd_head_tag),
    .head_no_alloc (cmd_head_no_alloc),
    .head_count    (cmd_head_count),
    .head_offset   (cmd_head_offset),
    .head_region   (cmd_head_region),
    .head_volume   (cmd_head_volume),
    .head_cause    (cmd_head_cause),
    .head_error    (cmd_head_error),
    .head_split    (cmd_head_split),
    .head_last     (cmd_head_last),
    .pop           (cmd_pop)
  );

  erc_cmd_info u_cmd_info (
    .clk                (core_clk),
    .rst                (west_rst),
    .test_mode          (test_mode),
    .head_valid         (cmd_head_valid),
    .head_tag           (cmd_head_tag),
    .head_no_alloc      (cmd_head_no_alloc),
    .head_count         (cmd_head_count),
    .head_offset        (cmd_head_offset),
    .head_region        (cmd_head_region),
    .head_volume        (cmd_head_volume),
    .head_cause         (cmd_head_cause),
    .head_error         (cmd_head_error),
    .head_split         (cmd_head_split),
    .pop                (cmd_pop),
    .lookup_available   (lookup_available),
    .order_space        (order_space),
    .cmd_info_available (cmd_info_available),
    .cmd_info_valid     (cmd_info_valid),
    .cmd_info_data      (cmd_info_data),
    .cmd_info_credit    (cmd_info_credit)
  );

  erc_steer u_steer (
    .clk                (core_clk),
    .rst                (hub_rst),
    .test_mode          (test_mode),
    .cmd_valid          (cmd_head_valid),
    .cmd_error          (cmd_head_error),
    .cmd_split          (cmd_head_split),
    .cmd_last           (cmd_head_last),
    .cmd_offset         (cmd_head_offset),
    .cmd_region         (cmd_head_region),
    .cmd_volume         (cmd_head_volume),
    .cmd_info_available (cmd_info_available),
    .lookup_valid       (lookup_valid),
    .lookup_data        (lookup_data),
    .lookup_credit      (lookup_credit),
    .lookup_available   (lookup_available),
    .order_space        (order_space),
    .order_push         (order_push),
    .order_error        (order_push_error),
    .order_bank_a       (order_push_bank_a),
    .order_split        (order_push_split),
    .order_bank_b       (order_push_bank_b),
    .order_base         (order_push_base)
  );

  erc_order_queue u_order_queue (
    .clk         (core_clk),
    .rst         (hub_rst),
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

  // MERGE (hub)
  logic [BANKS-1:0]  beat_head_valid;
  beat_t [BANKS-1:0] beat_head_data;
  logic [BANKS-1:0]  beat_pop;

  erc_beat_buffer u_beat_buffer0 (
    .clk        (core_clk),
    .rst        (hub_rst),
    .test_mode  (test_mode),
    .in_valid   (bank_beat_valid[0]),
    .in_data    (bank_beat_data[0]),
    .head_valid (beat_head_valid[0]),
    .head_data  (beat_head_data[0]),
    .pop        (beat_pop[0]),
    .credit     (bank_beat_credit[0])
  );

  erc_beat_buffer u_beat_buffer1 (
    .clk        (core_clk),
    .rst        (hub_rst),
    .test_mode  (test_mode),
    .in_valid   (bank_beat_valid[1]),
    .in_data    (bank_beat_data[1]),
    .head_valid (beat_head_valid[1]),
    .head_data  (beat_head_data[1]),
    .pop        (beat_pop[1]),
    .credit     (bank_beat_credit[1])
  );

  erc_beat_buffer u_beat_buffer2 (
    .clk        (core_clk),
    .rst        (hub_rst),
    .test_mode  (test_mode),
    .in_valid   (bank_beat_valid[2]),
    .in_data    (bank_beat_data[2]),
    .head_valid (beat_head_valid[2]),
    .head_data  (beat_head_data[2]),
    .pop        (beat_pop[2]),
    .credit     (bank_beat_credit[2])
  );

  erc_beat_buffer u_beat_buffer3 (
    .clk        (core_clk),
    .rst        (hub_rst),
    .test_mode  (test_mode),
    .in_valid   (bank_beat_valid[3]),
    .in_data    (bank_beat_data[3]),
    .head_valid (beat_head_valid[3]),
    .head_data  (beat_head_data[3]),
    .pop        (beat_pop[3]),
    .credit     (bank_beat_credit[3])
  );

  erc_merge u_merge (
    .clk          (core_clk),
    .rst          (hub_rst),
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
  // The east edge keeps the pin buffer and the drop check and hands the accepted
  // operation to the hub, which sends the fill-table update west and keeps the
  // operation until its verdict returns.
  logic                    op_valid;
  logic [$bits(bk_t)-14:0] op_data;
  logic                    op_seq_available;
  logic                    op_wait_space;
  logic                    install_event;
  logic                    invalidate_event;
  logic                    drop_event;

  erc_backend_port u_backend_port (
    .clk              (core_clk),
    .rst              (east_rst),
    .test_mode        (test_mode),
    .enable           (core_ready),
    .bk_valid         (bk_valid),
    .bk_ready         (bk_ready),
    .bk_data          (bk_data),
    .op_valid         (op_valid),
    .op_data          (op_data),
    .seq_available    (op_seq_available),
    .wait_space       (op_wait_space),
    .install_event    (install_event),
    .invalidate_event (invalidate_event),
    .drop_event       (drop_event)
  );

  erc_update_hub u_update_hub (
    .clk                (core_clk),
    .rst                (hub_rst),
    .test_mode          (test_mode),
    .op_valid           (op_valid),
    .op_data            (op_data),
    .seq_available      (op_seq_available),
    .wait_space         (op_wait_space),
    .seq_update_valid   (seq_update_valid),
    .seq_update_data    (seq_update_data),
    .seq_update_credit  (seq_update_credit),
    .verdict_valid      (verdict_valid),
    .verdict_data       (verdict_data),
    .bank_update_valid  (update_valid),
    .bank_update_data   (update_data),
    .bank_update_credit (update_credit)
  );

  // DESCRIPTOR PATH (south-west edge)
  logic [1:0]      sent_valid;
  logic [1:0][1:0] sent_kind;

  erc_desc_port u_desc_port (
    .clk        (core_clk),
    .rst        (south_rst),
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

  // REGISTERS AND BRIDGE (north-west edge)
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
    .rst_early      (fabric_reset_sync),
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
    .response_data  (bridge_response_data)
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
    .rst               (west_rst),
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
    .clk          (core_clk),
    .rst          (west_rst),
    .command      (cmd_accepted),
    .sent_valid   (sent_valid),
    .sent_kind    (sent_kind),
    .install      (install_event),
    .invalidate   (invalidate_event),
    .drop         (drop_event),
    .parity_error (bank_parity_error),
    .clear        (counter_clear),
    .values       (counter_values)
  );

  // PARTITIONS
  erc_bank u_bank0 (
    .clk               (core_clk),
    .rst               (hub_rst),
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
    .rst               (hub_rst),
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
    .rst               (hub_rst),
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
    .rst               (hub_rst),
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
    .rst             (seq_rst),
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
