// In-flight fill table with update verdicts, releases, allocations and the key match of the current command.
module erc_seq_fill_table
  import erc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,

  // update link
  input  logic                   update_valid,
  input  seq_update_t            update,
  output verdict_t               verdict,

  // release and allocation from the trim stage
  input  logic                   release_valid,
  input  logic [FILL_W-1:0]      release_tag,
  input  logic [1:0]             alloc_valid,
  input  logic [1:0][FILL_W-1:0] alloc_tag,
  input  logic [1:0]             alloc_high,   // region r+1 of the command
  input  logic [1:0][7:0]        alloc_start,
  input  logic [1:0][7:0]        alloc_end,

  // command keys
  input  logic [31:0]            current_volume,
  input  logic [31:0]            current_region,
  input  logic [31:0]            current_region_next,
  input  logic [31:0]            next_volume,
  input  logic [31:0]            next_region,
  input  logic                   advance,

  // table state
  output logic [FILLS-1:0]       fill_valid,
  output logic [FILLS-1:0]       fill_stale,
  output logic [FILLS-1:0][7:0]  fill_start,
  output logic [FILLS-1:0][7:0]  fill_end,
  output logic [FILLS-1:0]       match_low,    // key equals the current command's region r
  output logic [FILLS-1:0]       match_high,   // key equals its region r+1
  output logic [4:0]             fill_count
);

  logic [FILLS-1:0]        fill_armed;
  logic [FILLS-1:0][31:0]  fill_volume;
  logic [FILLS-1:0][31:0]  fill_region;

  logic [FILLS-1:0] write0;
  logic [FILLS-1:0] write1;
  logic [FILLS-1:0] written;
  logic [FILLS-1:0] written_low;
  logic [FILLS-1:0] written_high;
  logic [FILLS-1:0] freed;
  logic [FILLS-1:0] key_equal;
  logic [FILLS-1:0] overlap;
  logic [FILLS-1:0] exact;
  logic [FILLS-1:0] selected;
  logic [FILLS-1:0] mark_stale;
  logic [FILLS-1:0] arm;
  logic [FILLS-1:0] next_low;
  logic [FILLS-1:0] next_high;
  logic [31:0]      next_region_next;
  logic [FILLS-1:0] held_low;     // key match, without the last cycle's writes
  logic [FILLS-1:0] held_high;
  logic [FILLS-1:0] recent_low;   // written in the last cycle
  logic [FILLS-1:0] recent_high;
  logic             advanced;
  logic             recent_low_low;
  logic             recent_next_low;
  logic             recent_low_next;
  logic             same_low_low;
  logic             same_next_low;
  logic             same_low_next;
  logic             install_hit;
  logic             selected_armed;
  logic             selected_stale;

  // ALLOCATION AND RELEASE DECODE
  always_comb begin
    for (int i = 0; i < FILLS; i++) begin
      write0[i]       = alloc_valid[0] & (alloc_tag[0] == FILL_W'(i));
      write1[i]       = alloc_valid[1] & (alloc_tag[1] == FILL_W'(i));
      written[i]      = write0[i] | write1[i];
      written_low[i]  = (write0[i] & ~alloc_high[0]) | (write1[i] & ~alloc_high[1]);
      written_high[i] = (write0[i] & alloc_high[0]) | (write1[i] & alloc_high[1]);
      freed[i]        = release_valid & (release_tag == FILL_W'(i)) & fill_valid[i] & fill_armed[i];
    end
  end

  // UPDATE CHECK
  always_comb begin
    for (int i = 0; i < FILLS; i++) begin
      key_equal[i]  = (fill_volume[i] == update.volume) & (fill_region[i] == update.region);
      overlap[i]    = (fill_start[i] <= update.last) & (fill_end[i] >= update.start);
      exact[i]      = fill_valid[i] & key_equal[i] & (fill_start[i] == update.start) & (fill_end[i] == update.last);
      selected[i]   = update.tag_valid & (update.fill_tag == FILL_W'(i));
      mark_stale[i] = update_valid & update.invalidate & fill_valid[i] & key_equal[i] & overlap[i];
      arm[i]        = update_valid & ~update.invalidate & selected[i] & exact[i] & ~fill_armed[i];
    end
  end

  assign install_hit    = |(selected & exact);
  assign selected_armed = |(selected & fill_armed);
  assign selected_stale = |(selected & fill_stale);

  always_comb begin
    verdict.write = 1'b1;
    verdict.token = 1'b0;
    if (~update.invalidate & install_hit) begin
      verdict.write = ~selected_stale;
      verdict.token = ~selected_armed;
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= '0;
      fill_stale <= '0;
      fill_armed <= '0;
    end else begin
      for (int i = 0; i < FILLS; i++) begin
        if (written[i]) begin
          fill_valid[i] <= 1'b1;
          fill_stale[i] <= 1'b0;
          fill_armed[i] <= 1'b0;
        end else begin
          fill_valid[i] <= fill_valid[i] & ~freed[i];
          fill_stale[i] <= fill_stale[i] | mark_stale[i];
          fill_armed[i] <= (fill_armed[i] | arm[i]) & ~freed[i];
        end
      end
    end
  end

  // Keys and extents are written only on allocation
  for (genvar i = 0; i < FILLS; i++) begin : g_entry
    logic        entry_clk;
    logic [31:0] volume;
    logic [31:0] region;
    logic [7:0]  first_block;
    logic [7:0]  last_block;

    erc_clock_gate u_gate (
      .clk         (clk),
      .enable      (written[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      volume      <= current_volume;
      region      <= written_high[i] ? current_region_next : current_region;
      first_block <= write1[i] ? alloc_start[1] : alloc_start[0];
      last_block  <= write1[i] ? alloc_end[1] : alloc_end[0];
    end

    assign fill_volume[i] = volume;
    assign fill_region[i] = region;
    assign fill_start[i]  = first_block;
    assign fill_end[i]    = last_block;
  end

  // KEY MATCH OF THE COMMAND AT THE TRIM STAGE
  // The match is computed a cycle early for the next command. Entries written in a
  // cycle still hold their old key then, so their match comes from the
  // command-to-command compare. That correction is applied a cycle later, behind the
  // match registers, to keep the allocation off their inputs.
  assign next_region_next = next_region + 32'd1;

  always_comb begin
    for (int i = 0; i < FILLS; i++) begin
      next_low[i]  = (fill_volume[i] == next_volume) & (fill_region[i] == next_region);
      next_high[i] = (fill_volume[i] == next_volume) & (fill_region[i] == next_region_next);
    end
  end

  assign same_low_low  = (current_volume == next_volume) & (current_region == next_region);
  assign same_next_low = (current_volume == next_volume) & (current_region_next == next_region);
  assign same_low_next = (current_volume == next_volume) & (current_region == next_region_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      recent_low  <= '0;
      recent_high <= '0;
    end else begin
      recent_low  <= written_low;
      recent_high <= written_high;
    end
  end

  always_ff @(posedge clk) begin
    advanced        <= advance;
    recent_low_low  <= same_low_low;
    recent_next_low <= same_next_low;
    recent_low_next <= same_low_next;
  end

  always_comb begin
    for (int i = 0; i < FILLS; i++) begin
      if (recent_low[i]) begin
        match_low[i]  = ~advanced | recent_low_low;
        match_high[i] = advanced & recent_low_next;
      end else if (recent_high[i]) begin
        match_low[i]  = advanced & recent_next_low;
        match_high[i] = ~advanced | recent_low_low;
      end else begin
        match_low[i]  = held_low[i];
        match_high[i] = held_high[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      held_low  <= next_low;
      held_high <= next_high;
    end else begin
      held_low  <= match_low;
      held_high <= match_high;
    end
  end

  // FILL COUNT
  always_comb begin
    fill_count = '0;
    for (int i = 0; i < FILLS; i++) begin
      fill_count = fill_count + 5'(fill_valid[i]);
    end
  end

endmodule
