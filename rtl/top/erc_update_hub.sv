// Backend path at the hub: fill-table update, verdict wait and bank update.
module erc_update_hub
  import erc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_mode,

  input  logic                    op_valid,            // backend port head, from the east
  input  logic [$bits(bk_t)-14:0] op_data,
  output logic                    seq_available,       // registered, to the east
  output logic                    wait_space,          // registered, to the east

  output logic                    seq_update_valid,
  output seq_update_t             seq_update_data,
  input  logic                    seq_update_credit,
  input  logic                    verdict_valid,
  input  verdict_t                verdict_data,

  output logic [BANKS-1:0]        bank_update_valid,
  output bank_update_t            bank_update_data,
  input  logic [BANKS-1:0]        bank_update_credit
);

  localparam int WAIT_W = $clog2(SEQ_UPDATE_DEPTH);

  /* verilator lint_off UNUSEDSIGNAL */
  bk_t                 head;              // the reserved bits stay at the east edge
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]          last_block;
  logic                forward;

  bank_update_t        waiting [SEQ_UPDATE_DEPTH];
  logic [1:0]          waiting_bank [SEQ_UPDATE_DEPTH];
  logic [7:0]          head_set;
  logic [1:0]          head_bank;
  verdict_t            verdicts [SEQ_UPDATE_DEPTH];
  logic [SEQ_UPDATE_DEPTH-1:0] decided;
  logic [WAIT_W-1:0]   wait_write_ptr;
  logic [WAIT_W-1:0]   wait_read_ptr;
  logic [WAIT_W-1:0]   verdict_ptr;
  logic [WAIT_W:0]     wait_count;
  logic                wait_space_next;
  logic [BANKS-1:0]    bank_available;
  logic [1:0]          issue_bank;
  logic                issue;
  bank_update_t        issue_data;

  // HAND-OVER
  // The east pops its buffer under the same condition from the same registers.
  assign head      = bk_t'({13'b0, op_data});
  assign last_block = head.start + head.len_m1;
  assign forward   = op_valid && seq_available && wait_space;

  erc_credit_counter #(.DEPTH(SEQ_UPDATE_DEPTH)) u_seq_credit (
    .clk       (clk),
    .rst       (rst),
    .take      (forward),
    .give      (seq_update_credit),
    .available (seq_available)
  );

  // FILL-TABLE UPDATE
  logic forward_clk;

  erc_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward),
    .test_enable (test_mode),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    seq_update_data.invalidate <= head.op;
    seq_update_data.tag_valid  <= head.tag_valid;
    seq_update_data.fill_tag   <= head.fill_tag;
    seq_update_data.volume     <= head.volume;
    seq_update_data.region     <= head.region;
    seq_update_data.start      <= head.start;
    seq_update_data.last       <= last_block;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_update_valid <= 1'b0;
    end else begin
      seq_update_valid <= forward;
    end
  end

  // VERDICT WAIT
  // The verdict supplies the write and token fields when the entry leaves.
  assign head_set  = set_of(head.volume, head.region);
  assign head_bank = bank_of(head.volume, head.region);

  for (genvar i = 0; i < SEQ_UPDATE_DEPTH; i++) begin : g_wait
    logic        wait_clk;
    logic        entry_invalidate;
    logic [4:0]  entry_fill_tag;
    logic [7:0]  entry_set;
    logic [27:0] entry_slot;
    logic [7:0]  entry_len_m1;
    logic [7:0]  entry_start;
    logic [31:0] entry_region;
    logic [31:0] entry_volume;
    logic [1:0]  entry_bank;

    erc_clock_gate u_gate (
      .clk         (clk),
      .enable      (forward && (wait_write_ptr == WAIT_W'(i))),
      .test_enable (test_mode),
      .gated_clk   (wait_clk)
    );

    always_ff @(posedge wait_clk) begin
      entry_invalidate <= head.op;
      entry_fill_tag   <= head.fill_tag;
      entry_set        <= head_set;
      entry_slot       <= head.slot;
      entry_len_m1     <= head.len_m1;
      entry_start      <= head.start;
      entry_region     <= head.region;
      entry_volume     <= head.volume;
      entry_bank       <= head_bank;
    end

    assign waiting[i] = '{invalidate: entry_invalidate, write: 1'b0, token: 1'b0,
                          fill_tag: entry_fill_tag, set: entry_set, slot: entry_slot,
                          len_m1: entry_len_m1, start: entry_start, region: entry_region,
                          volume: entry_volume};
    assign waiting_bank[i] = entry_bank;
  end

  always_ff @(posedge clk) begin
    if (verdict_valid) begin
      verdicts[verdict_ptr] <= verdict_data;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_update_credit
    erc_credit_counter #(.DEPTH(UPDATE_DEPTH)) u_credit (
      .clk       (clk),
      .rst       (rst),
      .take      (issue && (issue_bank == 2'(b))),
      .give      (bank_update_credit[b]),
      .available (bank_available[b])
    );
  end

  assign issue_bank = waiting_bank[wait_read_ptr];
  assign issue      = decided[wait_read_ptr] && bank_available[issue_bank];

  always_comb begin
    issue_data       = waiting[wait_read_ptr];
    issue_data.write = verdicts[wait_read_ptr].write;
    issue_data.token = verdicts[wait_read_ptr].token;
  end

  // A forward never comes without space and an issue never without an entry.
  assign wait_space_next = (wait_count < (WAIT_W + 1)'(SEQ_UPDATE_DEPTH - 1)) || issue
                        || ((wait_count == (WAIT_W + 1)'(SEQ_UPDATE_DEPTH - 1)) && !forward);

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_write_ptr <= '0;
      wait_read_ptr  <= '0;
      verdict_ptr    <= '0;
      wait_count     <= '0;
      wait_space     <= 1'b1;
      decided        <= '0;
    end else begin
      wait_write_ptr <= wait_write_ptr + WAIT_W'(forward);
      wait_read_ptr  <= wait_read_ptr + WAIT_W'(issue);
      verdict_ptr    <= verdict_ptr + WAIT_W'(verdict_valid);
      wait_count     <= wait_count + (WAIT_W + 1)'(forward) - (WAIT_W + 1)'(issue);
      wait_space     <= wait_space_next;
      for (int i = 0; i < SEQ_UPDATE_DEPTH; i++) begin
        if (verdict_valid && (verdict_ptr == WAIT_W'(i))) begin
          decided[i] <= 1'b1;
        end else if (issue && (wait_read_ptr == WAIT_W'(i))) begin
          decided[i] <= 1'b0;
        end
      end
    end
  end

  // BANK UPDATE
  logic issue_clk;

  erc_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_mode),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    bank_update_data <= issue_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_update_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_update_valid[b] <= issue && (issue_bank == 2'(b));
      end
    end
  end

endmodule
