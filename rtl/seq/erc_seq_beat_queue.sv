// Piece beat buffer, bypassed when empty so that a beat reaches the trim stage in its arrival cycle.
module erc_seq_beat_queue
  import erc_pkg::*;
(
  input  logic  clk,
  input  logic  rst,
  input  logic  test_mode,
  input  logic  in_valid,
  input  beat_t in_data,
  input  logic  pop,
  output logic  head_valid,
  output beat_t head
);

  logic  fifo_empty;
  beat_t fifo_head;

  assign head_valid = ~fifo_empty | in_valid;
  assign head       = fifo_empty ? in_data : fifo_head;

  erc_seq_fifo #(
    .WIDTH ($bits(beat_t)),
    .DEPTH (SEQ_BEAT_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .push      (in_valid & ~(fifo_empty & pop)),
    .push_data (in_data),
    .pop       (pop & ~fifo_empty),
    .empty     (fifo_empty),
    .head      (fifo_head)
  );

endmodule
