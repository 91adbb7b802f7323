// West-edge pop decision and command record for the sequencer.
module erc_cmd_info
  import erc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  input  logic             head_valid,
  input  logic [15:0]      head_tag,
  input  logic             head_no_alloc,
  input  logic [5:0]       head_count,
  input  logic [7:0]       head_offset,
  input  logic [31:0]      head_region,
  input  logic [31:0]      head_volume,
  input  logic [2:0]       head_cause,
  input  logic             head_error,
  input  logic             head_split,
  output logic             pop,

  input  logic [BANKS-1:0] lookup_available,    // from the hub
  input  logic             order_space,         // from the hub
  output logic             cmd_info_available,  // to the hub

  output logic             cmd_info_valid,
  output cmd_info_t        cmd_info_data,
  input  logic             cmd_info_credit
);

  logic [1:0] unused_bank_a;   // the hub builds the lookups
  logic [1:0] unused_bank_b;
  logic       banks_ready;
  logic       fire;

  // POP DECISION
  // The hub steers the command in the same cycle from the same registers, so both
  // ends take the same decision and no decision crosses the channel.
  erc_cmd_banks u_banks (
    .error            (head_error),
    .split            (head_split),
    .region           (head_region),
    .volume           (head_volume),
    .lookup_available (lookup_available),
    .bank_a           (unused_bank_a),
    .bank_b           (unused_bank_b),
    .banks_ready      (banks_ready)
  );

  assign fire = head_valid && cmd_info_available && order_space && banks_ready;
  assign pop  = fire;

  erc_credit_counter #(.DEPTH(CMD_INFO_DEPTH)) u_credit (
    .clk       (clk),
    .rst       (rst),
    .take      (fire),
    .give      (cmd_info_credit),
    .available (cmd_info_available)
  );

  // LINK REGISTER
  logic cmd_info_clk;

  erc_clock_gate u_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (test_mode),
    .gated_clk   (cmd_info_clk)
  );

  always_ff @(posedge cmd_info_clk) begin
    cmd_info_data.error    <= head_error;
    cmd_info_data.cause    <= head_cause;
    cmd_info_data.no_alloc <= head_no_alloc;
    cmd_info_data.tag      <= head_tag;
    cmd_info_data.volume   <= head_volume;
    cmd_info_data.region   <= head_region;
    cmd_info_data.first    <= head_offset;
    cmd_info_data.count    <= head_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_info_valid <= 1'b0;
    end else begin
      cmd_info_valid <= fire;
    end
  end

endmodule
