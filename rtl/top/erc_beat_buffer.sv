// Hub piece buffer for one bank, bypassed when empty.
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

  localparam int PTR_W = $clog2(BEAT_DEPTH);

  beat_t            entries [BEAT_DEPTH];
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W:0]   count;
  logic             stored;
  logic             push;
  logic             pop_stored;

  assign stored     = count != '0;
  assign head_valid = stored || in_valid;
  assign head_data  = stored ? entries[read_ptr] : in_data;

  // A beat that arrives at an empty buffer and leaves at once is never written.
  assign push       = in_valid && (stored || !pop);
  assign pop_stored = pop && stored;

  // One clock gate an entry replaces the load multiplexer of every bit.
  for (genvar i = 0; i < BEAT_DEPTH; i++) begin : g_entry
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

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
      credit    <= 1'b0;
    end else begin
      if (pop_stored) begin
        read_ptr <= (read_ptr == PTR_W'(BEAT_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(BEAT_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      count  <= count + (PTR_W + 1)'(push) - (PTR_W + 1)'(pop_stored);
      credit <= pop;
    end
  end

endmodule
