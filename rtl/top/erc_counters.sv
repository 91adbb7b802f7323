// Event counters read through the register map.
module erc_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        command,
  input  logic [1:0]  hits,
  input  logic [1:0]  misses,
  input  logic [1:0]  pendings,
  input  logic [1:0]  errors,
  input  logic        install,
  input  logic        invalidate,
  input  logic        drop,
  input  logic [2:0]  parity,
  input  logic [8:0]  clear,        // one bit a counter, in register order
  output logic [31:0] values [9]
);

  logic [31:0] increments [9];

  assign increments[0] = 32'(command);
  assign increments[1] = 32'(hits);
  assign increments[2] = 32'(misses);
  assign increments[3] = 32'(pendings);
  assign increments[4] = 32'(errors);
  assign increments[5] = 32'(install);
  assign increments[6] = 32'(invalidate);
  assign increments[7] = 32'(drop);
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
