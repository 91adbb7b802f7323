  // DIRECTED RUNS
  function automatic void queue_command(command_t c);
    cmd_source.push_back('{cmd: c, may_alter: 1'b0, workload: 1'b0});
  endfunction

  function automatic bit picked_is(int n, int kind, int offset, int length);
    return n < picked.size() && picked[n].kind == kind && picked[n].offset == offset && picked[n].length == length;
  endfunction

  function automatic bit has_tag(int n);
    return n < picked.size() && picked[n].slot[5];
  endfunction

  function automatic int tag_at(int n);
    return int'(picked[n].slot[4:0]);
  endfunction

  // The runs need commands back to back at the port, so the drivers leave no gaps
  task automatic directed_setup();
    cmd_auto         = 1'b0;
    bk_auto          = 1'b0;
    cmd_gap_zero     = 100;
    bk_gap_zero      = 100;
    cmd_no_alloc     = 0;
    ready_mode       = READY_HIGH;
    answer_delay_min = 4;
    answer_delay_max = 60;
    answer_banks     = 4'hF;
  endtask

  // KEY MATCH OF A COMMAND THAT FOLLOWS A SPLIT COMMAND
  // The second command of each pair becomes current in the cycle after the first allocates its last
  // fill. In that cycle its key match for the new entry comes from comparing the two commands' keys,
  // since the entry's key registers are written at that edge. Both commands read blocks 250 to 255 of
  // their region and 0 to 3 of the next, with no extent in the index and every fill answer held.
  localparam bit [31:0] SPLIT_VOLUME = 32'h0515_0000;
  localparam bit [31:0] SPLIT_REGION = 32'h0000_1500;

  task automatic split_pair(command_t first, command_t second, output int first_tags[$], output int second_tags[$]);
    queue_command(first);
    queue_command(second);
    wait_command(second.tag);
    first_tags.delete();
    second_tags.delete();
    pick_logged(first.tag);
    if (!(picked.size() == 2 && picked_is(0, KIND_MISS, 0, 6) && picked_is(1, KIND_MISS, 6, first.count - 6) &&
          has_tag(0) && has_tag(1)))
      fail($sformatf("split read %04h got%s, expected two tagged misses", first.tag, picked_text()));
    foreach (picked[i]) first_tags.push_back(tag_at(i));
    pick_logged(second.tag);
    foreach (picked[i]) second_tags.push_back(tag_at(i));
  endtask

  // The second command has another key, so both of its pieces miss and take new fills
  task automatic split_other_key(bit [31:0] region, bit [31:0] volume, bit [31:0] other_region, string what);
    command_t first;
    command_t second;
    int       first_tags[$];
    int       second_tags[$];
    first  = make_command(SPLIT_VOLUME, region, 250, 10);
    second = make_command(volume, other_region, 250, 10);
    split_pair(first, second, first_tags, second_tags);
    pick_logged(second.tag);
    if (!(picked.size() == 2 && picked_is(0, KIND_MISS, 0, 6) && picked_is(1, KIND_MISS, 6, 4) && has_tag(0) &&
          has_tag(1)) || first_tags.size() != 2 || second_tags[1] == first_tags[1] || second_tags[0] == first_tags[0])
      fail($sformatf("%s: read %04h after split read %04h got%s, expected two misses with new tags", what, second.tag,
                     first.tag, picked_text()));
  endtask

  // Every entry in turn as the fill written in the cycle before the next command becomes current.
  // Round k writes entry k, with the table filling from tag 0 and every answer held. In the split
  // form the first command's blocks in region r hit an extent installed beforehand, so its only
  // fill is the one in region r+1. The second command has another volume and no allocation, so each
  // of its pieces must be one untagged miss.
  localparam bit [31:0] SWEEP_VOLUME = 32'h0518_0000;
  localparam bit [31:0] OTHER_VOLUME = 32'h0519_0000;
  localparam bit [31:0] SWEEP_REGION = 32'h0000_1800;

  task automatic entry_sweep(bit split);
    bit [27:0] slots[FILLS];
    if (split) begin
      for (int k = 0; k < FILLS; k++) begin
        slots[k] = random_slot();
        send_update(make_update(1'b0, SWEEP_VOLUME + 32'(k), SWEEP_REGION, 250, 255, slots[k]));
      end
      cycles(UPDATE_WINDOW);
    end
    answers_enabled = 1'b0;
    for (int k = 0; k < FILLS; k++) begin
      command_t  first;
      command_t  second;
      bit [31:0] region;
      bit        good;
      region = split ? SWEEP_REGION : SWEEP_REGION + 32'h10;
      if (split) begin
        first  = make_command(SWEEP_VOLUME + 32'(k), region, 250, 10);
        second = make_command(OTHER_VOLUME + 32'(k), region, 250, 10, 1'b1);
      end else begin
        first  = make_command(SWEEP_VOLUME + 32'(k), region, 8, 4);
        second = make_command(OTHER_VOLUME + 32'(k), region, 8, 4, 1'b1);
      end
      queue_command(first);
      queue_command(second);
      wait_command(second.tag);

      pick_logged(first.tag);
      if (split) good = picked.size() == 2 && picked_is(0, KIND_HIT, 0, 6) && picked[0].slot == slots[k] &&
                        picked_is(1, KIND_MISS, 6, 4) && has_tag(1) && tag_at(1) == k;
      else good = picked.size() == 1 && picked_is(0, KIND_MISS, 0, 4) && has_tag(0) && tag_at(0) == k;
      if (!good)
        fail($sformatf("%s round %0d: read %04h got%s, expected %sa miss with tag %0d", split ? "split" : "single", k,
                       first.tag, picked_text(), split ? "a hit and " : "", k));

      pick_logged(second.tag);
      if (split) good = picked.size() == 2 && picked_is(0, KIND_MISS, 0, 6) && !has_tag(0) &&
                        picked_is(1, KIND_MISS, 6, 4) && !has_tag(1);
      else good = picked.size() == 1 && picked_is(0, KIND_MISS, 0, 4) && !has_tag(0);
      if (!good)
        fail($sformatf("%s round %0d: read %04h of another volume after read %04h got%s, expected untagged misses only",
                       split ? "split" : "single", k, second.tag, first.tag, picked_text()));
    end
    settle_fills();
  endtask

  task automatic split_keys();
    command_t first;
    command_t second;
    int       first_tags[$];
    int       second_tags[$];
    answers_enabled = 1'b0;

    // Another volume and region, another region, another volume
    split_other_key(SPLIT_REGION, SPLIT_VOLUME + 32'h1, SPLIT_REGION + 32'h100, "other key");
    split_other_key(SPLIT_REGION + 32'h4, SPLIT_VOLUME, SPLIT_REGION + 32'h84, "other region");
    split_other_key(SPLIT_REGION + 32'h8, SPLIT_VOLUME + 32'h2, SPLIT_REGION + 32'h8, "other volume");
    settle_fills();

    // The same key: both pieces are pending on the first command's fills
    answers_enabled = 1'b0;
    first  = make_command(SPLIT_VOLUME, SPLIT_REGION + 32'h10, 250, 10);
    second = make_command(SPLIT_VOLUME, SPLIT_REGION + 32'h10, 250, 10);
    split_pair(first, second, first_tags, second_tags);
    pick_logged(second.tag);
    if (!(picked.size() == 2 && picked_is(0, KIND_PENDING, 0, 6) && picked_is(1, KIND_PENDING, 6, 4) &&
          first_tags.size() == 2 && second_tags[0] == first_tags[0] && second_tags[1] == first_tags[1]))
      fail($sformatf("same key: read %04h after split read %04h got%s, expected two pendings on its fills", second.tag,
                     first.tag, picked_text()));

    // The second command's first region is the first command's second region
    first  = make_command(SPLIT_VOLUME, SPLIT_REGION + 32'h20, 250, 10);
    second = make_command(SPLIT_VOLUME, SPLIT_REGION + 32'h21, 0, 8);
    split_pair(first, second, first_tags, second_tags);
    pick_logged(second.tag);
    if (!(picked.size() == 2 && picked_is(0, KIND_PENDING, 0, 4) && picked_is(1, KIND_MISS, 4, 4) &&
          first_tags.size() == 2 && second_tags[0] == first_tags[1] && has_tag(1)))
      fail($sformatf("region r+1 then r: read %04h after split read %04h got%s, expected a pending on its second fill and a tagged miss",
                     second.tag, first.tag, picked_text()));

    // The second command's second region is the region that the first command read alone
    first  = make_command(SPLIT_VOLUME, SPLIT_REGION + 32'h31, 0, 4);
    second = make_command(SPLIT_VOLUME, SPLIT_REGION + 32'h30, 250, 10);
    queue_command(first);
    queue_command(second);
    wait_command(second.tag);
    pick_logged(first.tag);
    first_tags.delete();
    if (picked.size() == 1 && picked_is(0, KIND_MISS, 0, 4) && has_tag(0)) first_tags.push_back(tag_at(0));
    else fail($sformatf("read %04h got%s, expected one tagged miss", first.tag, picked_text()));
    pick_logged(second.tag);
    if (!(picked.size() == 2 && picked_is(0, KIND_MISS, 0, 6) && has_tag(0) && picked_is(1, KIND_PENDING, 6, 4) &&
          first_tags.size() == 1 && tag_at(1) == first_tags[0]))
      fail($sformatf("region r then r+1: read %04h after read %04h got%s, expected a tagged miss and a pending on its fill",
                     second.tag, first.tag, picked_text()));
    settle_fills();

    entry_sweep(1'b1);
    entry_sweep(1'b0);
  endtask

  // FILL ENDS IN THE UPPER HALF OF A BLOCK QUARTER
  // A miss piece with a fill inside it that ends short of the piece gives a miss, a pending to the
  // fill's end and a miss. Each round opens one fill and then reads across it without allocating, so
  // round k's fill holds tag k and every tag is the fill after the cursor once. The fills end at
  // blocks 64 to 127 and 192 to 255, where bit 6 of the end is set.
  localparam bit [31:0] FILL_END_VOLUME = 32'h0516_0000;
  localparam bit [31:0] FILL_END_REGION = 32'h0000_1600;

  task automatic fill_ends();
    answers_enabled = 1'b0;
    for (int k = 0; k < FILLS; k++) begin
      command_t  open;
      command_t  across;
      bit [31:0] volume;
      int        start;
      int        length;
      volume = FILL_END_VOLUME + 32'(k);
      start  = (k % 2 == 0) ? 64 + 2 * k : 192 + 2 * k;
      length = 1 + k % 4;
      open   = make_command(volume, FILL_END_REGION, start, length);
      across = make_command(volume, FILL_END_REGION, start - 5, length + 11, 1'b1);
      queue_command(open);
      queue_command(across);
      wait_command(across.tag);
      pick_logged(open.tag);
      if (!(picked.size() == 1 && picked_is(0, KIND_MISS, 0, length) && has_tag(0) && tag_at(0) == k))
        fail($sformatf("round %0d: read %04h of [%0d,%0d] got%s, expected one miss with tag %0d", k, open.tag, start,
                       start + length - 1, picked_text(), k));
      pick_logged(across.tag);
      if (!(picked.size() == 3 && picked_is(0, KIND_MISS, 0, 5) && !has_tag(0) &&
            picked_is(1, KIND_PENDING, 5, length) && has_tag(1) && tag_at(1) == k &&
            picked_is(2, KIND_MISS, 5 + length, 6) && !has_tag(2)))
        fail($sformatf("round %0d: read %04h across fill %0d [%0d,%0d] got%s, expected miss, pending to block %0d, miss",
                       k, across.tag, k, start, start + length - 1, picked_text(), start + length - 1));
    end
    settle_fills();
  endtask

  // EIGHT HITS IN ONE LOOKUP
  // Eight one-block extents fill an empty set, installed in turn so that way w holds block
  // 2 ((w + round) mod 8) + 1. Over eight rounds every way of every bank takes every rank, and reads of
  // the whole set and of its first six extents must give the hits in block order with a miss in
  // every gap.
  localparam bit [31:0] FULL_VOLUME = 32'h051A_0000;

  function automatic bit [31:0] full_region(int bank, int round);
    bit [31:0] region;
    region = 32'h0000_1A00 + 32'(4 * round);
    return region + 32'(bank_of(FULL_VOLUME, region) ^ bank);
  endfunction

  task automatic read_full_set(bit [31:0] region, int count, bit [27:0] slots[8], int round);
    bit good;
    read_back(make_command(FULL_VOLUME, region, 0, count, 1'b1));
    good = picked.size() == count;
    for (int n = 0; n < count && good; n++) begin
      if (n % 2 == 0) good = picked_is(n, KIND_MISS, n, 1) && !has_tag(n);
      else good = picked_is(n, KIND_HIT, n, 1) && picked[n].slot == slots[n / 2];
    end
    if (!good)
      fail($sformatf("round %0d: read of blocks 0 to %0d of r%08h got%s, expected a miss and a hit in turn", round,
                     count - 1, region, picked_text()));
  endtask

  task automatic full_sets();
    for (int round = 0; round < 8; round++) begin
      bit [27:0] slots [BANKS][8];     // by block pair
      for (int w = 0; w < 8; w++) begin
        int pair;
        pair = (w + round) % 8;
        for (int b = 0; b < BANKS; b++) begin
          slots[b][pair] = random_slot();
          send_update(make_update(1'b0, FULL_VOLUME, full_region(b, round), 2 * pair + 1, 2 * pair + 1,
                                  slots[b][pair]));
        end
      end
      cycles(UPDATE_WINDOW);
      for (int b = 0; b < BANKS; b++) begin
        read_full_set(full_region(b, round), 16, slots[b], round);
        read_full_set(full_region(b, round), 12, slots[b], round);
      end
    end
  endtask

  // CORE RESET BETWEEN TWO EDGES WHILE AN UPDATE CROSSES TO THE SEQUENCER
  // One install is planned to transfer at a known edge, and a core reset pulse ends just before that
  // edge or one or two edges later, so that the install is in the backend port, on the link to the
  // sequencer or waiting for its verdict when the reset starts. The reset drops it. After the clear
  // a new install must be applied and read back as one hit, the dropped one must read as one miss,
  // and the backend port must keep taking updates.
  localparam bit [31:0] DROPPED_VOLUME = 32'h0517_0000;
  localparam bit [31:0] DROPPED_REGION = 32'h0000_1700;

  // The bench forgets an offer that is open when the reset is seen, so the port is watched here
  realtime      edge_time    = 0.0;
  realtime      bk_take_time = -1.0;
  logic [127:0] bk_take_data = '0;

  always @(posedge core_clk) begin
    edge_time = $realtime;
    if (bk_valid === 1'b1 && bk_ready === 1'b1) begin
      bk_take_time = $realtime;
      bk_take_data = bk_data;
    end
  end

  task automatic reset_under_update(int shift);
    bk_item_t  dropped;
    bk_item_t  install;
    command_t  read;
    bit [31:0] lost_region;
    bit [31:0] kept_region;
    longint    transfer;
    realtime   transfer_time;
    lost_region   = DROPPED_REGION + 32'(8 * shift);
    kept_region   = DROPPED_REGION + 32'(8 * shift + 4);
    dropped       = make_update(1'b0, DROPPED_VOLUME, lost_region, 0, 7, random_slot());
    transfer      = now_cycle + 4;
    transfer_time = -1.0;
    dropped.not_before = transfer - 1;
    bk_wait = 0;
    bk_queue.push_front(dropped);

    // Pulse inside the cycle that ends at the first edge of the reset
    while (now_cycle < transfer + shift - 1) begin
      @(posedge core_clk);
      #(period_ns / 10.0);
      if (now_cycle == transfer) transfer_time = edge_time;
    end
    #(period_ns * real'(random_range(15, 40)) / 100.0);
    core_rst_n = 1'b0;
    #(period_ns * real'(random_range(15, 40)) / 100.0);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    #(period_ns / 10.0);
    if (now_cycle == transfer) transfer_time = edge_time;
    if (bk_take_time != transfer_time || bk_take_data != pack_backend(dropped.data) || down_edge != transfer + shift)
      fail($sformatf("bench: shift %0d, the install did not transfer at edge %0d with the reset beginning at edge %0d (reset at %0d)",
                     shift, transfer, transfer + shift, down_edge));
    wait_core_up();

    install = make_update(1'b0, DROPPED_VOLUME, kept_region, 8, 15, random_slot());
    send_update(install);
    cycles(UPDATE_WINDOW);
    read_back(make_command(DROPPED_VOLUME, kept_region, 8, 8, 1'b1));
    if (!(picked.size() == 1 && picked_is(0, KIND_HIT, 0, 8) && picked[0].slot == install.data.slot))
      fail($sformatf("shift %0d: the install after the reset read back as%s, expected one hit at slot %07h", shift,
                     picked_text(), install.data.slot));
    read_back(make_command(DROPPED_VOLUME, lost_region, 0, 8, 1'b1));
    if (!(picked.size() == 1 && picked_is(0, KIND_MISS, 0, 8) && !has_tag(0)))
      fail($sformatf("shift %0d: the install dropped by the reset read back as%s, expected one untagged miss", shift,
                     picked_text()));
  endtask

  task automatic resets_under_update();
    for (int shift = 0; shift <= 2; shift++) reset_under_update(shift);
  endtask

  // STATUS READ ACROSS THE START OF A CORE RESET
  // core_rst_n falls while a STATUS read waits for the core, at a point swept in fifths of a core
  // period from before the read's address phase to beyond its last data-phase cycle, so that the
  // fall meets every core and fabric edge of the data phase from either side. Each read must end
  // with ERROR, or with OKAY and core_ready 1. The core is up again before the next read.
  localparam int STATUS_EDGES_FIRST = 2;    // core edges after the fabric edge that opens the read
  localparam int STATUS_EDGES_LAST  = 22;
  localparam int STATUS_RESET_HOLD  = 3;

  real status_fractions [5] = '{0.1, 0.3, 0.5, 0.7, 0.9};
  int  status_okay          = 0;
  int  status_okay_across   = 0;    // OKAY with the reset seen before the response
  int  status_error         = 0;
  int  status_first_cycle   = 0;    // earliest and latest fall, in core cycles from the address phase
  int  status_last_cycle    = 0;

  function automatic string cycle_text(int shift);
    return (shift < 0) ? $sformatf("X-%0d", -shift) : $sformatf("X+%0d", shift);
  endfunction

  // The fall stays a tenth of a period clear of the core edges, so that no point depends on the
  // order of a clock edge and the reset at one instant
  task automatic status_read_across_reset(int edges, real phase);
    ahb_op_t ops[$];
    bit      abandoned;
    realtime address_time;
    int      edges_before;
    int      shift;
    ops.push_back(ahb_op(1'b0, REG_STATUS));
    @(posedge fabric_clk);
    address_time = $realtime + 2.0 * fabric_ns;
    edges_before = 0;

    // Read, reset pulse, core edges up to the address phase
    fork
      ahb_run(ops, abandoned);
      begin
        cycles(edges);
        #(period_ns * phase);
        core_rst_n = 1'b0;
        cycles(STATUS_RESET_HOLD);
        #(period_ns * fraction());
        core_rst_n = 1'b1;
      end
      begin
        @(posedge core_clk);
        while ($realtime <= address_time) begin
          edges_before++;
          @(posedge core_clk);
        end
      end
    join

    // Core cycle X holds the address phase
    shift = edges - edges_before;
    if (shift < status_first_cycle) status_first_cycle = shift;
    if (shift > status_last_cycle) status_last_cycle = shift;
    if (abandoned) begin
      fail($sformatf("STATUS read with core_rst_n falling %0d%% into core cycle %s was abandoned", int'(100.0 * phase),
                     cycle_text(shift)));
    end else if (!ops[0].error && ops[0].rdata[0] !== 1'b1) begin
      fail($sformatf("STATUS read with its address phase in core cycle X and core_rst_n falling %0d%% into cycle %s got OKAY with core_ready 0 (0x%08h, cycles %0d to %0d, reset seen at %0d)",
                     int'(100.0 * phase), cycle_text(shift), ops[0].rdata, ops[0].start, ops[0].stop, down_edge));
    end else begin
      check_read(ops[0], 1'b0);
      if (ops[0].error) status_error++;
      else status_okay++;
      if (!ops[0].error && across_reset(ops[0])) status_okay_across++;
    end
    if (trace)
      $display("cycle %0d: STATUS read, fall %0d%% into core cycle %s: %s 0x%08h", now_cycle, int'(100.0 * phase),
               cycle_text(shift), ops[0].error ? "ERROR" : "OKAY", ops[0].rdata);
    wait_core_up();
  endtask

  // The sweep must reach both answers and reads that the core served just before its reset
  task automatic status_sweep();
    for (int edges = STATUS_EDGES_FIRST; edges <= STATUS_EDGES_LAST; edges++)
      foreach (status_fractions[i]) status_read_across_reset(edges, status_fractions[i]);
    $display("STATUS sweep: falls from core cycle %s to %s, %0d OKAY (%0d served before a reset seen in their data phase), %0d ERROR",
             cycle_text(status_first_cycle), cycle_text(status_last_cycle), status_okay, status_okay_across,
             status_error);
    if (status_first_cycle >= 0 || status_okay_across == 0 || status_error == 0)
      fail("STATUS sweep: no fall before the address phase, no OKAY across the start of a reset or no ERROR");
  endtask

  // REGISTER WRITE CUT BY A FABRIC RESET
  // The master shares fabric_rst_n, so from the fall of the pin it drives other write data and IDLE.
  // The fall is swept over the data phase of a write, and once the slave is out of reset the
  // register must read the old or the written value. Old and written differ in every readable bit,
  // and the other data differs from both, so a mixture or a write of the other data shows.
  real cut_offsets [10] = '{0.02, 0.06, 0.104, 0.2, 0.35, 0.5, 0.65, 0.8, 0.94, 0.98};   // fabric periods after an edge
  int  cut_old          = 0;    // reads that found the old value, and the written one
  int  cut_written      = 0;

  // The write's address phase is at edge F, and the pin falls offset fabric periods after F
  task automatic cut_write(bit [11:0] address, bit [31:0] written, bit [31:0] other, real offset);
    ahb_op_t op;
    int      waited;
    op = ahb_op(1'b1, address, written);
    @(posedge fabric_clk);
    #(fabric_ns / 10.0);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    op.start   = now_cycle;
    write_started(op);

    // Master, then the reset it shares
    fork
      begin
        @(posedge fabric_clk);
        if (fabric_rst_n && ahb_hready !== 1'b1) fail("bench: the cut write's address phase was not taken");
        #(fabric_ns / 10.0);
        if (fabric_rst_n) begin
          ahb_hwdata = written;
          ahb_hsel   = 1'b0;
          ahb_htrans = 2'b00;
        end
      end
      begin
        #(fabric_ns * (0.9 + offset));
        fabric_rst_n = 1'b0;
        ahb_hwdata   = other;
        ahb_htrans   = 2'b00;
        #(3.0 * fabric_ns);
        fabric_rst_n = 1'b1;
      end
    join
    ahb_hsel = 1'b0;
    op.stop  = now_cycle;
    write_done(op, 1'b1);

    // Slave out of reset
    waited = 0;
    do begin
      @(posedge fabric_clk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < 8);
    if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout still 0 eight fabric edges after the cut write's reset");
  endtask

  task automatic cut_point(bit [11:0] address, string name, bit [31:0] mask, bit [31:0] old, bit [31:0] written,
                           bit [31:0] other, real offset);
    ahb_op_t   ops[$];
    bit        abandoned;
    bit [31:0] value;
    reg_write_read(address, old);
    cut_write(address, written, other, offset);

    // Old or written
    ops.push_back(ahb_op(1'b0, address));
    ahb_run(ops, abandoned);
    value = ops[0].rdata;
    if (abandoned || ops[0].error) begin
      fail($sformatf("%s read after a fabric reset %0.3f fabric periods after the write's address phase got %s", name,
                     offset, abandoned ? "no answer" : "ERROR"));
    end else if (value != (old & mask) && value != (written & mask)) begin
      fail($sformatf("%s reads 0x%08h after a write of 0x%08h cut by a fabric reset %0.3f fabric periods after its address phase, expected the old 0x%08h or the written 0x%08h (the master drove 0x%08h from the reset)",
                     name, value, written, offset, old & mask, written & mask, other));
    end else begin
      check_read(ops[0], 1'b0);
      if (value == (old & mask)) cut_old++;
      else cut_written++;
    end
    if (trace)
      $display("cycle %0d: %s cut %0.3f fabric periods after F: old 0x%08h written 0x%08h other 0x%08h read 0x%08h",
               now_cycle, name, offset, old, written, other, value);
  endtask

  // Offsets just before F, then through the cycles that follow F, F+1, F+2 and F+3
  task automatic cut_sweep(bit [11:0] address, string name, bit [31:0] mask);
    real offsets[$];
    offsets.push_back(-0.1);
    offsets.push_back(-0.02);
    for (int e = 0; e < 4; e++) foreach (cut_offsets[i]) offsets.push_back(real'(e) + cut_offsets[i]);
    foreach (offsets[i]) begin
      bit [31:0] old;
      bit [31:0] other;
      old   = random_word() & mask;
      other = random_word();
      while (((other ^ old) & mask) == '0 || ((other ^ ~old) & mask) == '0) other = random_word();
      cut_point(address, name, mask, old, (random_word() & ~mask) | (~old & mask), other, offsets[i]);
    end
    $display("%s cut sweep: %0d falls from %0.2f to %0.2f fabric periods after the address phase, old value %0d times, written %0d times",
             name, offsets.size(), offsets[0], offsets[offsets.size() - 1], cut_old, cut_written);
    if (cut_old == 0 || cut_written == 0) fail($sformatf("%s cut sweep: the write never or always took effect", name));
  endtask

  // RUNS
  task automatic test_split_keys();
    max_cycles = 12000;
    power_up();
    directed_setup();
    split_keys();
    final_checks();
  endtask

  task automatic test_fill_end();
    max_cycles = 8000;
    power_up();
    directed_setup();
    fill_ends();
    final_checks();
  endtask

  task automatic test_full_sets();
    max_cycles = 12000;
    power_up();
    directed_setup();
    full_sets();
    final_checks();
  endtask

  task automatic test_reset_update();
    max_cycles = 8000;
    power_up();
    directed_setup();
    resets_under_update();
    final_checks();
  endtask

  task automatic test_status_core_reset();
    max_cycles = 40000;
    power_up();
    status_sweep();
    final_checks();
  endtask

  task automatic test_ctrl_fabric_cut();
    max_cycles = 12000;
    power_up();
    cut_sweep(REG_CTRL, "CTRL", 32'h0000_0003);
    reg_write_read(REG_CTRL, 32'h1);
    final_checks();
  endtask

  // The fill table run and the directed runs share one of the design's twelve runs. A core reset
  // between them starts the directed part with an empty index and every fill tag free.
  task automatic test_fill_table_directed();
    test_fill_table();
    directed_setup();
    core_reset(16);
    wait_core_up();
    max_cycles = now_cycle + 30000;
    full_sets();
    split_keys();
    fill_ends();
    resets_under_update();
    final_checks();
  endtask
