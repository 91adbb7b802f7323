// West-edge descriptor port with its pair buffer and pin registers.
module erc_desc_port
  import erc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  input  logic [1:0]       in_valid,
  input  desc_t [1:0]      in_data,
  output logic             in_credit,

  output logic [1:0]       desc_valid,
  input  logic             desc_ready,
  output logic [127:0]     desc_data,

  output logic [1:0]       sent_valid,      // lanes transferred in the previous cycle
  output logic [1:0][1:0]  sent_kind
);

  localparam int QUEUE_DEPTH = DESC_DEPTH - 1;
  localparam int PTR_W       = $clog2(QUEUE_DEPTH);

  logic [1:0]        queue_valid [QUEUE_DEPTH];
  logic [127:0]      queue_data  [QUEUE_DEPTH];
  logic [PTR_W-1:0]  read_ptr;
  logic [PTR_W-1:0]  write_ptr;
  logic [PTR_W:0]    count;
  logic              stored;
  logic              arrive;
  logic              transfer;
  logic              out_free;
  logic              push;
  logic              pop;

  // The pin register is the last entry of the buffer. Only its load enable and
  // the queue pop see desc_ready, which is late at the pin.
  assign arrive   = in_valid[0];
  assign transfer = desc_valid[0] && desc_ready;
  assign out_free = !desc_valid[0] || desc_ready;
  assign stored   = count != '0;
  assign pop      = out_free && stored;
  assign push     = arrive && (stored || !out_free);

  // QUEUE
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [1:0]   entry_valid;
    logic [127:0] entry_data;

    erc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_ptr == PTR_W'(i))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_valid <= in_valid;
      entry_data  <= in_data;
    end

    assign queue_valid[i] = entry_valid;
    assign queue_data[i]  = entry_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      read_ptr  <= read_ptr + PTR_W'(pop);
      write_ptr <= write_ptr + PTR_W'(push);
      count     <= count + (PTR_W + 1)'(push) - (PTR_W + 1)'(pop);
    end
  end

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (out_free) begin
      desc_data <= stored ? queue_data[read_ptr] : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= 2'b00;
    end else if (out_free) begin
      desc_valid <= stored ? queue_valid[read_ptr] : in_valid;
    end
  end

  // CREDIT AND COUNTER EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      in_credit  <= 1'b0;
      sent_valid <= 2'b00;
    end else begin
      in_credit  <= transfer;
      sent_valid <= transfer ? desc_valid : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    sent_kind[0] <= desc_data[1:0];
    sent_kind[1] <= desc_data[65:64];
  end

endmodule
