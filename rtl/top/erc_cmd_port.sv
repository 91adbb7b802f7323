// West-edge command port with a registered ready and a two-entry buffer.
module erc_cmd_port
  import erc_pkg::*;
(
  input  logic  clk,
  input  logic  rst,
  input  logic  enable,          // every partition reports ready
  input  logic  cmd_valid,
  output logic  cmd_ready,
  input  cmd_t  cmd_data,
  output logic  head_valid,
  output cmd_t  head_data,
  input  logic  pop,
  output logic  accepted          // one cycle after each transfer
);

  localparam int FIELDS = $bits(cmd_t) - 65 + 1;

  logic [FIELDS-1:0] entries [2];
  logic [1:0]        count;
  logic              read_ptr;
  logic              write_ptr;
  logic              push;
  logic [1:0]        count_next;
  logic [FIELDS-1:0] head_fields;

  // CAPTURE
  // Only the OR of the reserved bits is kept, because the error check needs nothing more.
  assign push = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_ptr] <= {(|cmd_data.reserved), cmd_data.no_alloc, cmd_data.count,
                             cmd_data.offset, cmd_data.region, cmd_data.volume, cmd_data.tag};
    end
  end

  // POINTERS AND READY
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      count     <= '0;
      read_ptr  <= 1'b0;
      write_ptr <= 1'b0;
      cmd_ready <= 1'b0;
      accepted  <= 1'b0;
    end else begin
      count     <= count_next;
      read_ptr  <= read_ptr ^ pop;
      write_ptr <= write_ptr ^ push;
      cmd_ready <= enable && (count_next != 2'd2);
      accepted  <= push;
    end
  end

  // HEAD
  assign head_valid  = count != '0;
  assign head_fields = entries[read_ptr];

  always_comb begin
    head_data          = '0;
    head_data.reserved = {64'b0, head_fields[FIELDS-1]};
    {head_data.no_alloc, head_data.count, head_data.offset, head_data.region,
     head_data.volume, head_data.tag} = head_fields[FIELDS-2:0];
  end

endmodule
