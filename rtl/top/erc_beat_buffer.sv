// Hub piece buffer for one bank, with the head in a register and bypassed when empty.
module erc_beat_buffer
  import erc_pkg::*;
(
  input  logic  clk,
  input  logic  rst,
  input  logic  test_mode,
  input  logic  in_valid,
  input  beat_t in_data,
  output logic  head_valid,
  output beat_t head_data,
  input  logic  pop,
  output logic  credit
);

  // The head register holds the oldest beat, so the merge sees a two-way mux of
  // registers instead of the read mux. The queue behind it holds one beat fewer.
  localparam int QUEUE_DEPTH = BEAT_DEPTH - 1;
  localparam int PTR_W       = $clog2(QUEUE_DEPTH);

  logic             held;
  beat_t            held_beat;
  logic             load;
  beat_t            load_data;
  beat_t            entries [QUEUE_DEPTH];
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W:0]   count;
  logic             queue_empty;
  logic             push;
  logic             pull;
  logic [PTR_W:0]   count_hold;
  logic [PTR_W:0]   count_pop;

  assign head_valid = held || in_valid;
  assign head_data  = held ? held_beat : in_data;

  // HEAD REGISTER
  // The queue is empty whenever the head register is.
  assign queue_empty = count == '0;
  assign load        = held ? (pop && (!queue_empty || in_valid)) : (in_valid && !pop);
  assign load_data   = queue_empty ? in_data : entries[read_ptr];

  logic held_clk;

  erc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_beat <= load_data;
  end

  // QUEUE BEHIND THE HEAD
  assign push = in_valid && held && !(pop && queue_empty);
  assign pull = held && pop && !queue_empty;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic  entry_clk;
    beat_t entry;

    erc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_ptr == PTR_W'(i))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_data;
    end

    assign entries[i] = entry;
  end

  // CONTROL
  // The pop decision is late, so both outcomes are formed first and pop picks one.
  assign count_hold = count + (PTR_W + 1)'(in_valid && held);
  assign count_pop  = count - (PTR_W + 1)'(held && !queue_empty && !in_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      held      <= 1'b0;
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
      credit    <= 1'b0;
    end else begin
      if (held) begin
        held <= !pop || !queue_empty || in_valid;
      end else begin
        held <= in_valid && !pop;
      end
      if (pull) begin
        read_ptr <= (read_ptr == PTR_W'(QUEUE_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(QUEUE_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      count  <= pop ? count_pop : count_hold;
      credit <= pop;
    end
  end

endmodule
