// West-edge command port with a registered ready, a two-entry buffer and the error check.
module erc_cmd_port
  import erc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        enable,          // every partition reports ready
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  cmd_t        cmd_data,
  output logic        accepted,        // one cycle after each transfer

  output logic        head_valid,      // buffer head, all from registers
  output logic [15:0] head_tag,
  output logic        head_no_alloc,
  output logic [5:0]  head_count,
  output logic [7:0]  head_offset,
  output logic [31:0] head_region,
  output logic [31:0] head_volume,
  output logic [2:0]  head_cause,
  output logic        head_error,
  output logic        head_split,      // the blocks run into the next region
  output logic [7:0]  head_last,       // last block, in the region it ends in
  input  logic        pop
);

  localparam int RECORD_W = 3 + 1 + 1 + 8 + 1 + 6 + 8 + 32 + 32 + 16;

  logic [8:0]          end_block;      // offset + count
  logic [2:0]          cause;
  logic                error;
  logic                split;
  logic [7:0]          last_block;
  logic [RECORD_W-1:0] record;
  logic [RECORD_W-1:0] head_record;

  // ERROR CHECK AND SPLIT
  // Both are taken on the pin data, so that the cycle behind the buffer head is
  // left to the transport across the channel and the steering at the hub.
  assign end_block  = {1'b0, cmd_data.offset} + {3'b000, cmd_data.count};
  assign last_block = end_block[7:0] - 8'd1;

  assign cause[CAUSE_RESERVED] = |cmd_data.reserved;
  assign cause[CAUSE_COUNT]    = (cmd_data.count == 6'd0) || (cmd_data.count > 6'(MAX_COUNT));
  assign cause[CAUSE_WRAP]     = (cmd_data.region == 32'hFFFF_FFFF) && (end_block > 9'd256);
  assign error = |cause;
  assign split = !error && (end_block > 9'd256);

  assign record = {cause, error, split, last_block, cmd_data.no_alloc, cmd_data.count,
                   cmd_data.offset, cmd_data.region, cmd_data.volume, cmd_data.tag};

  // BUFFER
  erc_port_buffer #(.WIDTH(RECORD_W)) u_buffer (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .enable     (enable),
    .in_valid   (cmd_valid),
    .in_ready   (cmd_ready),
    .in_data    (record),
    .head_valid (head_valid),
    .head_data  (head_record),
    .pop        (pop)
  );

  assign {head_cause, head_error, head_split, head_last, head_no_alloc, head_count,
          head_offset, head_region, head_volume, head_tag} = head_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 1'b0;
    end else begin
      accepted <= cmd_valid && cmd_ready;
    end
  end

endmodule
