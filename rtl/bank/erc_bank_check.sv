// Way check and clip of a set read, held in a two-entry buffer for the rank stage.
module erc_bank_check
  import erc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,
  input  entry_t [WAYS-1:0]      entries,
  input  logic                   request_lookup,  // the set read last edge was a lookup
  input  logic [31:0]            volume,
  input  logic [31:0]            region,
  input  logic [7:0]             first,
  input  logic [7:0]             last,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WAYS-1:0]        head_hit,
  output logic [WAYS-1:0][4:0]   head_start,
  output logic [WAYS-1:0][4:0]   head_stop,
  output logic [WAYS-1:0][27:0]  head_slot,
  output logic [4:0]             head_span,
  output logic [WAYS-1:0]        update_match,
  output logic [WAYS-1:0]        update_free,
  output logic                   parity_seen
);

  logic [WAYS-1:0]       hit;
  logic [WAYS-1:0]       match;
  logic [WAYS-1:0]       free;
  logic [WAYS-1:0]       bad;
  logic [WAYS-1:0][4:0]  start;
  logic [WAYS-1:0][4:0]  stop;
  logic [WAYS-1:0][27:0] slot;
  logic [4:0]            span;

  // WAY CHECKS
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    erc_bank_way_check u_way_check (
      .entry        (entries[w]),
      .volume       (volume),
      .region       (region),
      .first        (first),
      .last         (last),
      .hit          (hit[w]),
      .match        (match[w]),
      .free         (free[w]),
      .bad          (bad[w]),
      .start_offset (start[w]),
      .stop_offset  (stop[w]),
      .slot         (slot[w])
    );
  end

  assign span = last[4:0] - first[4:0];

  // UPDATE RESULT
  // The update path reads these only in the cycle after its own set read.
  always_ff @(posedge clk) begin
    update_match <= match;
    update_free  <= free;
  end

  always_ff @(posedge clk) begin
    if (rst)
      parity_seen <= 1'b0;
    else
      parity_seen <= request_lookup && (bad != '0);
  end

  // BUFFER CONTROL
  // Issue never sends a read that finds both entries held, so a lookup read
  // is always captured in the cycle after it.
  logic       write_slot;
  logic       read_slot;
  logic [1:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      count      <= 2'd0;
    end else begin
      if (request_lookup)
        write_slot <= !write_slot;
      if (pop)
        read_slot <= !read_slot;
      if (request_lookup && !pop)
        count <= count + 2'd1;
      else if (pop && !request_lookup)
        count <= count - 2'd1;
    end
  end

  assign head_valid = (count != 2'd0);

  // BUFFER ENTRIES
  logic [1:0][WAYS-1:0]        held_hit;
  logic [1:0][WAYS-1:0][4:0]   held_start;
  logic [1:0][WAYS-1:0][4:0]   held_stop;
  logic [1:0][WAYS-1:0][27:0]  held_slot;
  logic [1:0][4:0]             held_span;

  for (genvar s = 0; s < 2; s++) begin : g_entry
    logic                  entry_clk;
    logic [WAYS-1:0]       hit_q;
    logic [WAYS-1:0][4:0]  start_q;
    logic [WAYS-1:0][4:0]  stop_q;
    logic [WAYS-1:0][27:0] slot_q;
    logic [4:0]            span_q;

    erc_clock_gate u_gate (
      .clk         (clk),
      .enable      (request_lookup && (write_slot == s[0])),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      hit_q   <= hit;
      start_q <= start;
      stop_q  <= stop;
      slot_q  <= slot;
      span_q  <= span;
    end

    assign held_hit[s]   = hit_q;
    assign held_start[s] = start_q;
    assign held_stop[s]  = stop_q;
    assign held_slot[s]  = slot_q;
    assign held_span[s]  = span_q;
  end

  assign head_hit   = held_hit[read_slot];
  assign head_start = held_start[read_slot];
  assign head_stop  = held_stop[read_slot];
  assign head_slot  = held_slot[read_slot];
  assign head_span  = held_span[read_slot];

endmodule
