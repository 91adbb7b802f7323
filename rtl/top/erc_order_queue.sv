// Order queue of accepted commands, read by the merge at the hub.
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

  localparam int PTR_W = $clog2(CMD_INFO_DEPTH);

  logic [10:0]      entries [CMD_INFO_DEPTH];
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W:0]   count;
  logic             space_next;

  for (genvar i = 0; i < CMD_INFO_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [10:0] entry;

    erc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_ptr == PTR_W'(i))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {push_error, push_bank_a, push_split, push_bank_b, push_base};
    end

    assign entries[i] = entry;
  end

  // Push and pop are both late, so they enter the flag last. A push never comes
  // without space and a pop never without an entry.
  assign space_next = (count < (PTR_W + 1)'(CMD_INFO_DEPTH - 1)) || pop
                   || ((count == (PTR_W + 1)'(CMD_INFO_DEPTH - 1)) && !push);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
      space     <= 1'b1;
    end else begin
      read_ptr  <= read_ptr + PTR_W'(pop);
      write_ptr <= write_ptr + PTR_W'(push);
      count     <= count + (PTR_W + 1)'(push) - (PTR_W + 1)'(pop);
      space     <= space_next;
    end
  end

  assign head_valid = count != '0;
  assign {head_error, head_bank_a, head_split, head_bank_b, head_base} = entries[read_ptr];

endmodule
