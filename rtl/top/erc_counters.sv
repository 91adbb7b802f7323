// Event counters read through the register map.
module erc_counters
  import erc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             command,
  input  logic [1:0]       sent_valid,     // descriptor lanes transferred
  input  logic [1:0][1:0]  sent_kind,
  input  logic             install,        // from the east edge
  input  logic             invalidate,
  input  logic             drop,
  input  logic [BANKS-1:0] parity_error,   // from the bank pins
  input  logic [8:0]       clear,          // one bit a counter, in register order
  output logic [31:0]      values [9]
);

  logic [1:0]       hits;
  logic [1:0]       misses;
  logic [1:0]       pendings;
  logic [1:0]       errors;
  logic             install_q;
  logic             invalidate_q;
  logic             drop_q;
  logic [BANKS-1:0] parity_error_q;
  logic [2:0]       parity;
  logic [31:0]      increments [9];

  // EVENT REGISTERS
  // Events from the east edge and the banks cross the die, so they land in registers first.
  always_ff @(posedge clk) begin
    if (rst) begin
      install_q      <= 1'b0;
      invalidate_q   <= 1'b0;
      drop_q         <= 1'b0;
      parity_error_q <= '0;
    end else begin
      install_q      <= install;
      invalidate_q   <= invalidate;
      drop_q         <= drop;
      parity_error_q <= parity_error;
    end
  end

  // EVENT COUNTS
  always_comb begin
    hits     = '0;
    misses   = '0;
    pendings = '0;
    errors   = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (sent_valid[lane]) begin
        case (sent_kind[lane])
          KIND_HIT:     hits     = hits + 2'd1;
          KIND_MISS:    misses   = misses + 2'd1;
          KIND_PENDING: pendings = pendings + 2'd1;
          default:      errors   = errors + 2'd1;
        endcase
      end
    end
  end

  always_comb begin
    parity = '0;
    for (int b = 0; b < BANKS; b++) begin
      parity = parity + 3'(parity_error_q[b]);
    end
  end

  assign increments[0] = 32'(command);
  assign increments[1] = 32'(hits);
  assign increments[2] = 32'(misses);
  assign increments[3] = 32'(pendings);
  assign increments[4] = 32'(errors);
  assign increments[5] = 32'(install_q);
  assign increments[6] = 32'(invalidate_q);
  assign increments[7] = 32'(drop_q);
  assign increments[8] = 32'(parity);

  // A clear keeps the events of its own cycle, so none is lost.
  for (genvar i = 0; i < 9; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        values[i] <= '0;
      end else if (clear[i]) begin
        values[i] <= increments[i];
      end else begin
        values[i] <= values[i] + increments[i];
      end
    end
  end

endmodule
