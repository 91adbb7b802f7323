// East-edge backend port: pin buffer, drop check and the accepted operation to the hub.
module erc_backend_port
  import erc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_mode,
  input  logic                    enable,            // every partition reports ready

  input  logic                    bk_valid,
  output logic                    bk_ready,
  input  bk_t                     bk_data,

  output logic                    op_valid,          // to the hub
  output logic [$bits(bk_t)-14:0] op_data,           // bk_t without the reserved bits
  input  logic                    seq_available,     // from the hub
  input  logic                    wait_space,        // from the hub

  output logic                    install_event,
  output logic                    invalidate_event,
  output logic                    drop_event
);

  localparam int OP_W = $bits(bk_t) - 13;

  logic            past_end;
  logic            drop;
  logic            head_valid;
  logic            head_drop;
  logic            head_op;
  logic            forward;
  logic            pop;

  // DROP CHECK
  // The check runs on the pin data, so that the buffer head needs no logic before the link.
  assign past_end = ({1'b0, bk_data.start} + {1'b0, bk_data.len_m1}) > 9'd255;
  assign drop = (bk_data.reserved != '0)
             || past_end
             || (bk_data.tag_valid && (bk_data.fill_tag >= 5'(FILLS)))
             || (bk_data.op && ((bk_data.slot != '0) || (bk_data.fill_tag != '0) || bk_data.tag_valid));

  // PIN BUFFER
  erc_port_buffer #(.WIDTH(OP_W + 1)) u_buffer (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .enable     (enable),
    .in_valid   (bk_valid),
    .in_ready   (bk_ready),
    .in_data    ({drop, bk_data[OP_W-1:0]}),
    .head_valid (head_valid),
    .head_data  ({head_drop, op_data}),
    .pop        (pop)
  );

  // HAND-OVER
  // The hub takes the operation under the same condition from the same registers.
  assign head_op  = op_data[0];
  assign op_valid = head_valid && !head_drop;
  assign forward  = op_valid && seq_available && wait_space;
  assign pop      = forward || (head_valid && head_drop);

  always_ff @(posedge clk) begin
    if (rst) begin
      install_event    <= 1'b0;
      invalidate_event <= 1'b0;
      drop_event       <= 1'b0;
    end else begin
      install_event    <= forward && !head_op;
      invalidate_event <= forward && head_op;
      drop_event       <= head_valid && head_drop;
    end
  end

endmodule
