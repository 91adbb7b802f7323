`timescale 1ns/1ps

// CONTROL OUTPUT WATCH
// Samples at the falling edge, half a cycle after the registers moved. Cycle N is the value after
// the Nth rising edge since the domain's reset was asserted. END is the value the port must show
// at the end of the run (-1 for either), so that a run held in reset cannot pass.
module four_state_watch #(
  parameter string GROUP = "port",
  parameter string NAME  = "",
  parameter string CLOCK = "",
  parameter int    WIDTH = 1,
  parameter int    END   = -1
) (
  input logic             clk,
  input int               cycle,
  input logic             armed,
  input logic             done,
  input logic [WIDTH-1:0] value
);

  int   first_known   = -1;
  int   first_unknown = -1;
  int   unknown       = 0;
  int   checked       = 0;
  logic [WIDTH-1:0] last;

  always @(negedge clk) begin
    if (cycle > 0 && !done) begin
      if ($isunknown(value)) first_known = -1;
      else if (first_known < 0) first_known = cycle;
      if (armed) begin
        checked++;
        if ($isunknown(value)) begin
          unknown++;
          if (first_unknown < 0) first_unknown = cycle;
        end
      end
      last = value;
    end
  end

  always @(posedge done) begin
    bit pass;
    pass = checked > 0 && unknown == 0 && (END < 0 || last === WIDTH'(END));
    $display("FOUR_STATE %s %s %s %0d checked=%0d first_known=%0d unknown=%0d first_unknown=%0d end=%b expect=%0d %s",
             GROUP, NAME, CLOCK, WIDTH, checked, first_known, unknown, first_unknown, last, END,
             pass ? "PASS" : "FAIL");
    if (!pass) $error("%s: unknown on %0d of %0d checked cycles, first at cycle %0d, %b at the end",
                      NAME, unknown, checked, first_unknown, last);
  end

endmodule


// RESET SEQUENCE OF ONE CLOCK DOMAIN
// The reset is asserted away from the clock edges, held for HOLD cycles and released; the run then
// goes on for RUN cycles. The watch is armed from cycle ARM, the edge by which the interface
// document has the block's control outputs at 0.
module four_state_domain #(
  parameter string NAME   = "clk",
  parameter real   PERIOD = 1.25,
  parameter real   PHASE  = 0.0,
  parameter int    HOLD   = 16,
  parameter int    RUN    = 350,
  parameter int    ARM    = 4
) (
  output logic clk,
  output logic reset,
  output int   cycle,
  output logic armed,
  output logic done
);

  assign armed = cycle >= ARM;

  initial begin
    clk   = 1'b0;
    reset = 1'b0;
    cycle = 0;
    done  = 1'b0;
    #(PHASE);
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #(PHASE + PERIOD * 2.25);
    reset = 1'b1;
    @(posedge clk);
    cycle = 1;
    repeat (HOLD - 1) begin
      @(posedge clk);
      cycle++;
    end
    #(PERIOD * 0.3);
    reset = 1'b0;
    repeat (RUN) begin
      @(posedge clk);
      cycle++;
    end
    @(negedge clk);
    #(PERIOD * 0.1);
    $display("FOUR_STATE_DOMAIN %s period=%0.3f hold=%0d run=%0d arm=%0d", NAME, PERIOD, HOLD, RUN, ARM);
    done = 1'b1;
  end

endmodule


// PARTITION CONTROL OUTPUTS
module four_state_bank_watch #(
  parameter string GROUP = "port",
  parameter string CLOCK = "clk"
) (
  input logic clk,
  input int   cycle,
  input logic armed,
  input logic done,
  input logic lookup_credit,
  input logic update_credit,
  input logic beat_valid,
  input logic ready,
  input logic parity_error
);

  four_state_watch #(.GROUP(GROUP), .NAME("lookup_credit"), .CLOCK(CLOCK), .END(0)) w_lookup_credit (
    .clk (clk), .cycle (cycle), .armed (armed), .done (done), .value (lookup_credit));
  four_state_watch #(.GROUP(GROUP), .NAME("update_credit"), .CLOCK(CLOCK), .END(0)) w_update_credit (
    .clk (clk), .cycle (cycle), .armed (armed), .done (done), .value (update_credit));
  four_state_watch #(.GROUP(GROUP), .NAME("beat_valid"), .CLOCK(CLOCK), .END(0)) w_beat_valid (
    .clk (clk), .cycle (cycle), .armed (armed), .done (done), .value (beat_valid));
  four_state_watch #(.GROUP(GROUP), .NAME("ready"), .CLOCK(CLOCK), .END(1)) w_ready (
    .clk (clk), .cycle (cycle), .armed (armed), .done (done), .value (ready));
  four_state_watch #(.GROUP(GROUP), .NAME("parity_error"), .CLOCK(CLOCK), .END(0)) w_parity_error (
    .clk (clk), .cycle (cycle), .armed (armed), .done (done), .value (parity_error));

endmodule

module four_state_seq_watch #(
  parameter string GROUP = "port",
  parameter string CLOCK = "clk"
) (
  input logic       clk,
  input int         cycle,
  input logic       armed,
  input logic       done,
  input logic       cmd_info_credit,
  input logic       beat_credit,
  input logic       update_credit,
  input logic       verdict_valid,
  input logic [1:0] desc_valid,
  input logic       ready
);

  four_state_watch #(.GROUP(GROUP), .NAME("cmd_info_credit"), .CLOCK(CLOCK), .END(0)) w_cmd_info_credit (
    .clk (clk), .cycle (cycle), .armed (armed), .done (done), .value (cmd_info_credit));
  four_state_watch #(.GROUP(GROUP), .NAME("beat_credit"), .CLOCK(CLOCK), .END(0)) w_beat_credit (
    .clk (clk), .cycle (cycle), .armed (armed), .done (done), .value (beat_credit));
  four_state_watch #(.GROUP(GROUP), .NAME("update_credit"), .CLOCK(CLOCK), .END(0)) w_update_credit (
    .clk (clk), .cycle (cycle), .armed (armed), .done (done), .value (update_credit));
  four_state_watch #(.GROUP(GROUP), .NAME("verdict_valid"), .CLOCK(CLOCK), .END(0)) w_verdict_valid (
    .clk (clk), .cycle (cycle), .armed (armed), .done (done), .value (verdict_valid));
  four_state_watch #(.GROUP(GROUP), .NAME("desc_valid"), .CLOCK(CLOCK), .WIDTH(2), .END(0)) w_desc_valid (
    .clk (clk), .cycle (cycle), .armed (armed), .done (done), .value (desc_valid));
  four_state_watch #(.GROUP(GROUP), .NAME("ready"), .CLOCK(CLOCK), .END(1)) w_ready (
    .clk (clk), .cycle (cycle), .armed (armed), .done (done), .value (ready));

endmodule


// TOP LEVEL
// Both domains are reset together and then left idle: no command, backend or AHB-Lite transfer,
// descriptors always taken, functional mode. The AHB-Lite master is connected directly, its
// HREADY driven by the slave's HREADYOUT. Data that no valid, select or scan_en qualifies is driven
// X, the widest legal idle input.
module four_state_top_tb;

  logic core_clk, core_reset, core_armed, core_done;
  logic fabric_clk, fabric_reset, fabric_armed, fabric_done;
  int   core_cycle, fabric_cycle;

  four_state_domain #(.NAME("core_clk"), .PERIOD(1.25), .HOLD(16), .RUN(350)) u_core (
    .clk (core_clk), .reset (core_reset), .cycle (core_cycle), .armed (core_armed), .done (core_done));

  four_state_domain #(.NAME("fabric_clk"), .PERIOD(2.5), .PHASE(0.9), .HOLD(8), .RUN(175)) u_fabric (
    .clk (fabric_clk), .reset (fabric_reset), .cycle (fabric_cycle), .armed (fabric_armed),
    .done (fabric_done));

  logic       cmd_ready;
  logic [1:0] desc_valid;
  logic       bk_ready;
  logic       ahb_hreadyout;
  logic       ahb_hresp;

  ozieri_erc dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (!core_reset),
    .fabric_rst_n  (!fabric_reset),
    .cmd_valid     (1'b0),
    .cmd_ready     (cmd_ready),
    .cmd_data      ('x),
    .desc_valid    (desc_valid),
    .desc_ready    (1'b1),
    .desc_data     (),
    .bk_valid      (1'b0),
    .bk_ready      (bk_ready),
    .bk_data       ('x),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('x),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'bx),
    .ahb_hsize     (3'bx),
    .ahb_hwdata    ('x),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('x),
    .scan_out      ()
  );

  // PORTS
  four_state_watch #(.NAME("cmd_ready"), .CLOCK("core_clk"), .END(1)) w_cmd_ready (
    .clk (core_clk), .cycle (core_cycle), .armed (core_armed), .done (core_done), .value (cmd_ready));
  four_state_watch #(.NAME("desc_valid"), .CLOCK("core_clk"), .WIDTH(2), .END(0)) w_desc_valid (
    .clk (core_clk), .cycle (core_cycle), .armed (core_armed), .done (core_done), .value (desc_valid));
  four_state_watch #(.NAME("bk_ready"), .CLOCK("core_clk"), .END(1)) w_bk_ready (
    .clk (core_clk), .cycle (core_cycle), .armed (core_armed), .done (core_done), .value (bk_ready));
  four_state_watch #(.NAME("ahb_hreadyout"), .CLOCK("fabric_clk"), .END(1)) w_ahb_hreadyout (
    .clk (fabric_clk), .cycle (fabric_cycle), .armed (fabric_armed), .done (fabric_done),
    .value (ahb_hreadyout));
  four_state_watch #(.NAME("ahb_hresp"), .CLOCK("fabric_clk"), .END(0)) w_ahb_hresp (
    .clk (fabric_clk), .cycle (fabric_cycle), .armed (fabric_armed), .done (fabric_done),
    .value (ahb_hresp));

  // PARTITION LINKS
  // The partitions register their reset once more than the top's port logic, so their outputs are
  // at 0 one edge later, still by cycle 4.
  four_state_bank_watch #(.GROUP("u_bank0"), .CLOCK("core_clk")) w_bank0 (
    .clk (core_clk), .cycle (core_cycle), .armed (core_armed), .done (core_done),
    .lookup_credit (dut.u_bank0.lookup_credit), .update_credit (dut.u_bank0.update_credit),
    .beat_valid (dut.u_bank0.beat_valid), .ready (dut.u_bank0.ready),
    .parity_error (dut.u_bank0.parity_error));
  four_state_bank_watch #(.GROUP("u_bank1"), .CLOCK("core_clk")) w_bank1 (
    .clk (core_clk), .cycle (core_cycle), .armed (core_armed), .done (core_done),
    .lookup_credit (dut.u_bank1.lookup_credit), .update_credit (dut.u_bank1.update_credit),
    .beat_valid (dut.u_bank1.beat_valid), .ready (dut.u_bank1.ready),
    .parity_error (dut.u_bank1.parity_error));
  four_state_bank_watch #(.GROUP("u_bank2"), .CLOCK("core_clk")) w_bank2 (
    .clk (core_clk), .cycle (core_cycle), .armed (core_armed), .done (core_done),
    .lookup_credit (dut.u_bank2.lookup_credit), .update_credit (dut.u_bank2.update_credit),
    .beat_valid (dut.u_bank2.beat_valid), .ready (dut.u_bank2.ready),
    .parity_error (dut.u_bank2.parity_error));
  four_state_bank_watch #(.GROUP("u_bank3"), .CLOCK("core_clk")) w_bank3 (
    .clk (core_clk), .cycle (core_cycle), .armed (core_armed), .done (core_done),
    .lookup_credit (dut.u_bank3.lookup_credit), .update_credit (dut.u_bank3.update_credit),
    .beat_valid (dut.u_bank3.beat_valid), .ready (dut.u_bank3.ready),
    .parity_error (dut.u_bank3.parity_error));
  four_state_seq_watch #(.GROUP("u_seq"), .CLOCK("core_clk")) w_seq (
    .clk (core_clk), .cycle (core_cycle), .armed (core_armed), .done (core_done),
    .cmd_info_credit (dut.u_seq.cmd_info_credit), .beat_credit (dut.u_seq.beat_credit),
    .update_credit (dut.u_seq.update_credit), .verdict_valid (dut.u_seq.verdict_valid),
    .desc_valid (dut.u_seq.desc_valid), .ready (dut.u_seq.ready));

  initial begin
    wait (core_done && fabric_done);
    #1;
    $finish;
  end

endmodule


// BANK PARTITION
// rst comes from a register of the top, so here it is synchronous and active high. Unqualified
// data is X, as at the top.
module four_state_bank_tb;

  logic clk, reset, armed, done;
  int   cycle;

  four_state_domain #(.PERIOD(1.25), .HOLD(16), .RUN(350)) u_clock (
    .clk (clk), .reset (reset), .cycle (cycle), .armed (armed), .done (done));

  logic lookup_credit;
  logic update_credit;
  logic beat_valid;
  logic ready;
  logic parity_error;

  erc_bank dut (
    .clk               (clk),
    .rst               (reset),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           ('x),
    .scan_out          (),
    .lookup_valid      (1'b0),
    .lookup_data       ('x),
    .lookup_credit     (lookup_credit),
    .update_valid      (1'b0),
    .update_data       ('x),
    .update_credit     (update_credit),
    .beat_valid        (beat_valid),
    .beat_data         (),
    .beat_credit       (1'b0),
    .cfg_epoch         (8'h00),
    .cfg_parity_inject (1'b0),
    .ready             (ready),
    .parity_error      (parity_error)
  );

  four_state_bank_watch w_ports (
    .clk (clk), .cycle (cycle), .armed (armed), .done (done),
    .lookup_credit (lookup_credit), .update_credit (update_credit), .beat_valid (beat_valid),
    .ready (ready), .parity_error (parity_error));

  initial begin
    wait (done);
    #1;
    $finish;
  end

endmodule


// SEQUENCER PARTITION
// cfg_alloc is held at 1, the reset value of CTRL alloc_enable. Unqualified data is X.
module four_state_seq_tb;

  logic clk, reset, armed, done;
  int   cycle;

  four_state_domain #(.PERIOD(1.25), .HOLD(16), .RUN(350)) u_clock (
    .clk (clk), .reset (reset), .cycle (cycle), .armed (armed), .done (done));

  logic       cmd_info_credit;
  logic       beat_credit;
  logic       update_credit;
  logic       verdict_valid;
  logic [1:0] desc_valid;
  logic       ready;

  erc_seq dut (
    .clk             (clk),
    .rst             (reset),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('x),
    .scan_out        (),
    .cmd_info_valid  (1'b0),
    .cmd_info_data   ('x),
    .cmd_info_credit (cmd_info_credit),
    .beat_valid      (1'b0),
    .beat_data       ('x),
    .beat_credit     (beat_credit),
    .update_valid    (1'b0),
    .update_data     ('x),
    .update_credit   (update_credit),
    .verdict_valid   (verdict_valid),
    .verdict_data    (),
    .desc_valid      (desc_valid),
    .desc_data       (),
    .desc_credit     (1'b0),
    .cfg_alloc       (1'b1),
    .ready           (ready),
    .fill_count      ()
  );

  four_state_seq_watch w_ports (
    .clk (clk), .cycle (cycle), .armed (armed), .done (done),
    .cmd_info_credit (cmd_info_credit), .beat_credit (beat_credit), .update_credit (update_credit),
    .verdict_valid (verdict_valid), .desc_valid (desc_valid), .ready (ready));

  initial begin
    wait (done);
    #1;
    $finish;
  end

endmodule
