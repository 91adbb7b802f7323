// Two descriptor lane queues in register files, bypassed when empty, with the credit count of the west-edge buffer.
module erc_seq_desc_queue
  import erc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // trim register
  input  logic        pair_valid,
  input  logic        pair_second,
  input  desc_t [1:0] pair,
  output logic        room,

  // output register
  input  logic        credit,
  output logic        send,
  output logic        send_second,
  output desc_t [1:0] send_pair
);

  localparam int QUEUE_DEPTH = 128;
  localparam int CREDIT_W    = $clog2(DESC_DEPTH + 1);

  logic [CREDIT_W-1:0] credits;
  logic [6:0]          write_ptr;
  logic [6:0]          read_ptr;
  logic [7:0]          stored;         // pairs written and not yet read
  logic                head_valid;     // the read data hold the oldest pair
  logic [7:0]          stored_next;

  logic                can_send;
  logic                bypass;
  logic                consume;
  logic                write;
  logic                read;
  logic [63:0]         write_lane1;
  logic [63:0]         read_lane0;
  logic [63:0]         read_lane1;
  logic                unused_reserved;

  // FLOW
  assign can_send = (credits != '0) | credit;
  assign consume  = head_valid & can_send;
  assign bypass   = ~head_valid & (stored == '0) & pair_valid & can_send;
  assign send     = consume | bypass;
  assign write    = pair_valid & ~bypass;
  assign read     = (stored != '0) & (~head_valid | consume);

  assign stored_next = stored + 8'(write) - 8'(read);

  // The lane 1 valid flag rides in a reserved bit of the stored lane 1 word
  assign write_lane1 = {pair_second, pair[1][62:0]};

  always_comb begin
    if (head_valid) begin
      send_second  = read_lane1[63];
      send_pair[0] = {6'd0, read_lane0[57:0]};
      send_pair[1] = {6'd0, read_lane1[57:0]};
    end else begin
      send_second  = pair_second;
      send_pair[0] = pair[0];
      send_pair[1] = pair[1];
    end
  end

  assign unused_reserved = ^{read_lane0[63:58], read_lane1[62:58]};

  // LANE MEMORIES
  erc_sram_lane u_lane0 (
    .clk           (clk),
    .write_enable  (write),
    .write_address (write_ptr),
    .write_data    (pair[0]),
    .read_enable   (read),
    .read_address  (read_ptr),
    .read_data     (read_lane0)
  );

  erc_sram_lane u_lane1 (
    .clk           (clk),
    .write_enable  (write),
    .write_address (write_ptr),
    .write_data    (write_lane1),
    .read_enable   (read),
    .read_address  (read_ptr),
    .read_data     (read_lane1)
  );

  // POINTERS AND COUNTS
  // The trim stage may have two pairs on the way, so room is cleared two pairs early.
  always_ff @(posedge clk) begin
    if (rst) begin
      credits    <= CREDIT_W'(DESC_DEPTH);
      write_ptr  <= '0;
      read_ptr   <= '0;
      stored     <= '0;
      head_valid <= 1'b0;
      room       <= 1'b0;
    end else begin
      credits    <= credits + CREDIT_W'(credit) - CREDIT_W'(send);
      write_ptr  <= write_ptr + 7'(write);
      read_ptr   <= read_ptr + 7'(read);
      stored     <= stored_next;
      head_valid <= read | (head_valid & ~consume);
      room       <= stored_next <= 8'(QUEUE_DEPTH - 2);
    end
  end

endmodule
