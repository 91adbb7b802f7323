// Configuration and status registers of the core domain.
module erc_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        access,
  input  logic        write,
  input  logic [9:0]  word,           // haddr[11:2]
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] write_data,     // CTRL keeps two bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] read_data,
  input  logic        core_ready,
  input  logic [4:0]  fill_count,
  input  logic [31:0] counters [9],
  output logic [8:0]  counter_clear,
  output logic        cfg_alloc,
  output logic        cfg_parity_inject
);

  localparam logic [31:0] ID_VALUE = 32'h4552_4301;

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_alloc         <= 1'b1;
      cfg_parity_inject <= 1'b0;
    end else if (access && write && (word == 10'h001)) begin
      cfg_alloc         <= write_data[0];
      cfg_parity_inject <= write_data[1];
    end
  end

  for (genvar i = 0; i < 9; i++) begin : g_clear
    assign counter_clear[i] = access && write && (word == 10'(4 + i));
  end

  // READ
  always_comb begin
    read_data = '0;
    case (word)
      10'h000: read_data = ID_VALUE;
      10'h001: read_data = {30'b0, cfg_parity_inject, cfg_alloc};
      10'h002: read_data = {19'b0, fill_count, 7'b0, core_ready};
      default: begin
        for (int i = 0; i < 9; i++) begin
          if (word == 10'(4 + i)) begin
            read_data = counters[i];
          end
        end
      end
    endcase
  end

endmodule
