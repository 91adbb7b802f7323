// Command steering: error check, split at the region boundary, hash and link registers.
module erc_steer
  import erc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,

  input  logic                   head_valid,
  input  cmd_t                   head_data,
  output logic                   pop,

  output logic [BANKS-1:0]       lookup_valid,
  output lookup_t [BANKS-1:0]    lookup_data,
  input  logic [BANKS-1:0]       lookup_credit,

  output logic                   cmd_info_valid,
  output cmd_info_t              cmd_info_data,
  input  logic                   cmd_info_credit,

  input  logic                   order_space,
  output logic                   order_push,
  output logic                   order_error,
  output logic [1:0]             order_bank_a,
  output logic                   order_split,
  output logic [1:0]             order_bank_b,
  output logic [4:0]             order_base
);

  logic [BANKS-1:0] lookup_available;
  logic             cmd_info_available;
  logic [8:0]       end_block;        // offset + count
  logic [7:0]       last_block;
  logic [2:0]       cause;
  logic             error;
  logic             split;
  logic [31:0]      next_region;
  logic [1:0]       bank_a;
  logic [1:0]       bank_b;
  logic             banks_ready;
  logic             fire;
  lookup_t          lookup_a;
  lookup_t          lookup_b;
  logic [BANKS-1:0] use_a;
  logic [BANKS-1:0] use_b;

  // ERROR CHECK AND SPLIT
  assign end_block  = {1'b0, head_data.offset} + {3'b000, head_data.count};
  assign last_block = end_block[7:0] - 8'd1;

  assign cause[CAUSE_RESERVED] = head_data.reserved[0];
  assign cause[CAUSE_COUNT]    = (head_data.count == 6'd0) || (head_data.count > 6'(MAX_COUNT));
  assign cause[CAUSE_WRAP]     = (head_data.region == 32'hFFFF_FFFF) && (end_block > 9'd256);
  assign error = |cause;
  assign split = !error && (end_block > 9'd256);

  // HASH
  // Both banks come from the low region bits, so the second bank needs no 32-bit increment.
  assign next_region = head_data.region + 32'd1;
  assign bank_a      = bank_of(head_data.volume, head_data.region);
  assign bank_b      = bank_of(head_data.volume, {head_data.region[31:2], head_data.region[1:0] + 2'd1});

  assign lookup_a.set    = set_of(head_data.volume, head_data.region);
  assign lookup_a.volume = head_data.volume;
  assign lookup_a.region = head_data.region;
  assign lookup_a.first  = head_data.offset;
  assign lookup_a.last   = split ? 8'hFF : last_block;

  assign lookup_b.set    = set_of(head_data.volume, next_region);
  assign lookup_b.volume = head_data.volume;
  assign lookup_b.region = next_region;
  assign lookup_b.first  = 8'h00;
  assign lookup_b.last   = last_block;

  // CREDITS
  for (genvar b = 0; b < BANKS; b++) begin : g_lookup_credit
    erc_credit_counter #(.DEPTH(LOOKUP_DEPTH)) u_credit (
      .clk       (clk),
      .rst       (rst),
      .take      (use_a[b] || use_b[b]),
      .give      (lookup_credit[b]),
      .available (lookup_available[b])
    );
  end

  erc_credit_counter #(.DEPTH(CMD_INFO_DEPTH)) u_cmd_info_credit (
    .clk       (clk),
    .rst       (rst),
    .take      (fire),
    .give      (cmd_info_credit),
    .available (cmd_info_available)
  );

  assign banks_ready = error
                    || (lookup_available[bank_a] && (!split || lookup_available[bank_b]));

  assign fire = head_valid && cmd_info_available && order_space && banks_ready;
  assign pop  = fire;

  // LINK REGISTERS
  for (genvar b = 0; b < BANKS; b++) begin : g_lookup
    assign use_a[b] = fire && !error && (bank_a == 2'(b));
    assign use_b[b] = fire && split && (bank_b == 2'(b));

    logic lookup_clk;

    erc_clock_gate u_gate (
      .clk         (clk),
      .enable      (use_a[b] || use_b[b]),
      .test_enable (test_mode),
      .gated_clk   (lookup_clk)
    );

    always_ff @(posedge lookup_clk) begin
      lookup_data[b] <= use_a[b] ? lookup_a : lookup_b;
    end
  end

  logic cmd_info_clk;

  erc_clock_gate u_cmd_info_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (test_mode),
    .gated_clk   (cmd_info_clk)
  );

  always_ff @(posedge cmd_info_clk) begin
    cmd_info_data.error    <= error;
    cmd_info_data.cause    <= cause;
    cmd_info_data.no_alloc <= head_data.no_alloc;
    cmd_info_data.tag      <= head_data.tag;
    cmd_info_data.volume   <= head_data.volume;
    cmd_info_data.region   <= head_data.region;
    cmd_info_data.first    <= head_data.offset;
    cmd_info_data.count    <= head_data.count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid   <= '0;
      cmd_info_valid <= 1'b0;
    end else begin
      lookup_valid   <= use_a | use_b;
      cmd_info_valid <= fire;
    end
  end

  // ORDER QUEUE ENTRY
  assign order_push   = fire;
  assign order_error  = error;
  assign order_bank_a = bank_a;
  assign order_split  = split;
  assign order_bank_b = bank_b;
  assign order_base   = 5'd0 - head_data.offset[4:0];

endmodule
