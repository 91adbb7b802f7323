// Core ready and fill count, taken from the partition pins.
module erc_core_state
  import erc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [BANKS-1:0] bank_ready,
  input  logic             seq_ready,
  input  logic [4:0]       seq_fill_count,
  output logic             core_ready,     // out of reset and every clear done
  output logic [4:0]       fill_count
);

  logic [BANKS-1:0] bank_ready_q;
  logic             seq_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ready_q <= '0;
      seq_ready_q  <= 1'b0;
      core_ready   <= 1'b0;
    end else begin
      bank_ready_q <= bank_ready;
      seq_ready_q  <= seq_ready;
      core_ready   <= (&bank_ready_q) && seq_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    fill_count <= seq_fill_count;
  end

endmodule
