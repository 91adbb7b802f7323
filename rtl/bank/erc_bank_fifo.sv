// Small first-in first-out buffer for link entries and release tokens.
module erc_bank_fifo #(
  parameter int WIDTH   = 8,
  parameter int DEPTH   = 4,
  parameter int INDEX_W = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  logic [WIDTH-1:0]   slots [DEPTH];
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W:0]   count;

  function automatic logic [INDEX_W-1:0] advance(logic [INDEX_W-1:0] index);
    if (int'(index) == DEPTH - 1)
      return '0;
    return index + 1'b1;
  endfunction

  // STORAGE
  always_ff @(posedge clk) begin
    if (push)
      slots[write_index] <= push_data;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push)
        write_index <= advance(write_index);
      if (pop)
        read_index <= advance(read_index);
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  assign empty = (count == '0);

  // READ
  // The loop keeps the read mux to the slots that exist when DEPTH is not a power of two.
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (int'(read_index) == i)
        head = slots[i];
    end
  end

endmodule
