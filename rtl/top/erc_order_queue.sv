// Order queue of accepted commands, read by the merge at the hub from a head register.
module erc_order_queue
  import erc_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       test_mode,
  input  logic       push,
  input  logic       push_error,
  input  logic [1:0] push_bank_a,
  input  logic       push_split,
  input  logic [1:0] push_bank_b,
  input  logic [4:0] push_base,
  output logic       space,          // registered, also read by the command port
  output logic       head_valid,
  output logic       head_error,
  output logic [1:0] head_bank_a,
  output logic       head_split,
  output logic [1:0] head_bank_b,
  output logic [4:0] head_base,
  input  logic       pop
);

  // The merge reads the head register, never the read mux. An entry is pushed
  // seven cycles before the merge can use it, so the head needs no bypass.
  localparam int QUEUE_DEPTH = CMD_INFO_DEPTH - 1;
  localparam int PTR_W       = $clog2(QUEUE_DEPTH);
  localparam int COUNT_W     = $clog2(CMD_INFO_DEPTH + 1);

  logic [10:0]        push_entry;
  logic [10:0]        entries [QUEUE_DEPTH];
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   write_ptr;
  logic [COUNT_W-1:0] count;          // head register and queue together
  logic               queue_empty;
  logic               load;
  logic               queue_push;
  logic               queue_pull;
  logic               space_next;

  assign push_entry  = {push_error, push_bank_a, push_split, push_bank_b, push_base};
  assign queue_empty = count < COUNT_W'(2);

  // HEAD REGISTER
  assign load       = head_valid ? (pop && (!queue_empty || push)) : push;
  assign queue_push = push && head_valid && !(pop && queue_empty);
  assign queue_pull = head_valid && pop && !queue_empty;

  logic head_clk;

  erc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {head_error, head_bank_a, head_split, head_bank_b, head_base} <=
      queue_empty ? push_entry : entries[read_ptr];
  end

  // QUEUE BEHIND THE HEAD
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [10:0] entry;

    erc_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && (write_ptr == PTR_W'(i))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_entry;
    end

    assign entries[i] = entry;
  end

  // CONTROL
  // Push and pop are both late, so they enter the flag last. A push never comes
  // without space and a pop never without an entry.
  assign space_next = (count < COUNT_W'(CMD_INFO_DEPTH - 1)) || pop
                   || ((count == COUNT_W'(CMD_INFO_DEPTH - 1)) && !push);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      read_ptr   <= '0;
      write_ptr  <= '0;
      count      <= '0;
      space      <= 1'b1;
    end else begin
      if (head_valid) begin
        head_valid <= !pop || !queue_empty || push;
      end else begin
        head_valid <= push;
      end
      if (queue_pull) begin
        read_ptr <= (read_ptr == PTR_W'(QUEUE_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (queue_push) begin
        write_ptr <= (write_ptr == PTR_W'(QUEUE_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
      space <= space_next;
    end
  end

endmodule
