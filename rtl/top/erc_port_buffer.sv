// Two-entry input buffer behind a registered ready, with the head in its own register.
module erc_port_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             enable,       // ready may rise
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             load_head;
  logic             load_spare;
  logic [1:0]       count_next;

  // The head drives a long link, so it is a register and never a read multiplexer.
  // An arrival goes to the head when the head is free, otherwise to the spare.
  assign push       = in_valid && in_ready;
  assign load_head  = (pop || !head_valid) && (spare_valid || push);
  assign load_spare = push && head_valid && !(pop && !spare_valid);
  assign count_next = 2'(head_valid) + 2'(spare_valid) + 2'(push) - 2'(pop);

  // DATA
  logic head_clk;
  logic spare_clk;

  erc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  erc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (load_spare),
    .test_enable (test_mode),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      head_valid  <= count_next != 2'd0;
      spare_valid <= count_next == 2'd2;
      in_ready    <= enable && (count_next != 2'd2);
    end
  end

endmodule
