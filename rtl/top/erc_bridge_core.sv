// Core side of the register bridge.
module erc_bridge_core (
  input  logic        clk,
  input  logic        request,        // fabric domain, held until acknowledge
  input  logic        request_write,  // fabric domain, held with request
  input  logic [9:0]  request_word,
  input  logic [31:0] request_data,
  input  logic        core_ready,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_data,
  output logic        access,
  output logic        write,
  output logic [9:0]  word,
  output logic [31:0] write_data,
  input  logic [31:0] read_data
);

  logic request_sync;
  logic start;
  logic busy;

  erc_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // HANDSHAKE
  // These flops have no reset, so that the bridge keeps answering while the
  // core is in reset. They settle from the fabric's request level.
  assign start = request_sync && !acknowledge && !busy;

  always_ff @(posedge clk) begin
    busy        <= start;
    acknowledge <= busy || (acknowledge && request_sync);
  end

  always_ff @(posedge clk) begin
    if (start) begin
      write      <= request_write;
      word       <= request_word;
      write_data <= request_data;
    end
  end

  // RESPONSE
  // An access seen in reset or clearing does nothing and answers with an error.
  assign access = busy && core_ready;

  always_ff @(posedge clk) begin
    if (busy) begin
      response_error <= !core_ready;
      response_data  <= core_ready ? read_data : 32'h0;
    end
  end

endmodule
