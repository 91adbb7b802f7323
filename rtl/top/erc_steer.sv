// Command steering at the hub: bank choice, hash, lookup registers and order-queue entry.
module erc_steer
  import erc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,

  input  logic                   cmd_valid,           // command buffer head, from the west
  input  logic                   cmd_error,
  input  logic                   cmd_split,
  input  logic [7:0]             cmd_last,
  input  logic [7:0]             cmd_offset,
  input  logic [31:0]            cmd_region,
  input  logic [31:0]            cmd_volume,
  input  logic                   cmd_info_available,  // from the west

  output logic [BANKS-1:0]       lookup_valid,
  output lookup_t [BANKS-1:0]    lookup_data,
  input  logic [BANKS-1:0]       lookup_credit,
  output logic [BANKS-1:0]       lookup_available,    // registered, to the west

  input  logic                   order_space,
  output logic                   order_push,
  output logic                   order_error,
  output logic [1:0]             order_bank_a,
  output logic                   order_split,
  output logic [1:0]             order_bank_b,
  output logic [4:0]             order_base
);

  logic [1:0]       bank_a;
  logic [1:0]       bank_b;
  logic             banks_ready;
  logic             fire;
  logic [31:0]      next_region;
  logic [7:0]       set_a;
  logic [7:0]       set_b;
  logic [7:0]       last_a;
  logic [BANKS-1:0] use_a;
  logic [BANKS-1:0] use_b;

  // POP DECISION
  // The west takes the same decision from the same registers and pops its buffer.
  erc_cmd_banks u_banks (
    .error            (cmd_error),
    .split            (cmd_split),
    .region           (cmd_region),
    .volume           (cmd_volume),
    .lookup_available (lookup_available),
    .bank_a           (bank_a),
    .bank_b           (bank_b),
    .banks_ready      (banks_ready)
  );

  assign fire = cmd_valid && cmd_info_available && order_space && banks_ready;

  // LOOKUPS
  assign next_region = cmd_region + 32'd1;

  assign set_a  = set_of(cmd_volume, cmd_region);
  assign set_b  = set_of(cmd_volume, next_region);
  assign last_a = cmd_split ? 8'hFF : cmd_last;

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

  // LINK REGISTERS
  // Both lookups of a command carry the same volume, so one register feeds all four
  // banks' pins. The other fields keep a register a bank.
  logic        volume_clk;
  logic [31:0] volume;

  erc_clock_gate u_volume_gate (
    .clk         (clk),
    .enable      (fire && !cmd_error),
    .test_enable (test_mode),
    .gated_clk   (volume_clk)
  );

  always_ff @(posedge volume_clk) begin
    volume <= cmd_volume;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_lookup
    logic    lookup_clk;
    logic    pick_a;
    lookup_t lookup;

    assign use_a[b] = fire && !cmd_error && (bank_a == 2'(b));
    assign use_b[b] = fire && cmd_split && (bank_b == 2'(b));

    // The two banks of a split differ, so the data choice can skip the late fire.
    assign pick_a = bank_a == 2'(b);

    erc_clock_gate u_gate (
      .clk         (clk),
      .enable      (use_a[b] || use_b[b]),
      .test_enable (test_mode),
      .gated_clk   (lookup_clk)
    );

    always_ff @(posedge lookup_clk) begin
      lookup.set    <= pick_a ? set_a : set_b;
      lookup.region <= pick_a ? cmd_region : next_region;
      lookup.first  <= pick_a ? cmd_offset : 8'h00;
      lookup.last   <= pick_a ? last_a : cmd_last;
    end

    assign lookup.volume  = volume;
    assign lookup_data[b] = lookup;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= '0;
    end else begin
      lookup_valid <= use_a | use_b;
    end
  end

  // ORDER QUEUE ENTRY
  assign order_push   = fire;
  assign order_error  = cmd_error;
  assign order_bank_a = bank_a;
  assign order_split  = cmd_split;
  assign order_bank_b = bank_b;
  assign order_base   = 5'd0 - cmd_offset[4:0];

endmodule
