-- SIZES
-- One volume, one region of BLOCKS blocks, one bank with one set. Every
-- rule named "clock" is one core_clk cycle of the whole pipeline.
const
  BLOCKS: 2;
  WAYS: 2;
  FILLS: 2;
  LINE: 2;            -- lookup stages from the set read to the beat output
  STREAM: 1;          -- beats between the bank output and the trim stage
  HUB_DEPTH: 2;       -- hub wait buffer
  BANK_DEPTH: 1;      -- bank update buffer
  BACKEND_SLOTS: 2;   -- fetches, installs and invalidates held by the backend
  WRITES: 1;          -- host writes, so versions stay bounded

-- DESIGN CHOICES
-- Each is true in the design. The make target flips one at a time and
-- expects the named property to fail.
const
  READ_AFTER_WRITE: true;       -- else the next update reads in the previous one's write cycle
  TOKEN_AFTER_READS: true;      -- else a token goes without waiting for earlier lookups
  STALE_NEXT_CYCLE: true;       -- else a stale mark lands a cycle later
  ALLOC_NEXT_CYCLE: true;       -- else an allocation lands a cycle later
  TOKEN_STORE: true;            -- else a token waits in the update register for beat room

-- ENVIRONMENT
-- In a stalled run desc_ready may fall for good at any time. Plain installs carry the current
-- data of storage without a fill tag, PLAINS of them a run.
const
  STALLED: false;
  PLAINS: 0;
  CHECK_DRAIN: true;              -- else only safety, for the larger runs

type
  block_t: 0..BLOCKS-1;
  version_t: 0..WRITES;
  tag_t: 0..FILLS-1;
  way_t: 0..WAYS-1;
  ahead_t: 0..LINE;
  data_t: array[block_t] of version_t;
  hits_t: array[block_t] of boolean;
  tags_t: array[tag_t] of boolean;
  ways_t: array[way_t] of boolean;

  way_rec: record
    valid: boolean;
    start: block_t;
    last: block_t;
    data: data_t;
  end;

  fill_rec: record
    valid: boolean;
    stale: boolean;
    armed: boolean;
    start: block_t;
    last: block_t;
    fetched: boolean;
    data: data_t;
  end;

  -- A lookup between its set read and its trim. needs names the fills
  -- whose install wrote the set after this lookup read it.
  lookup_rec: record
    valid: boolean;
    first: block_t;
    last: block_t;
    hit: hits_t;
    needs: tags_t;
  end;

  beat_rec: record
    lookup: lookup_rec;
    token: boolean;
    tag: tag_t;
  end;

  token_rec: record
    tag: tag_t;
    ahead: ahead_t;     -- lookups still to finish, as finished - token_after
  end;

  update_kind_t: enum { INSTALL, INVALIDATE };
  update_rec: record
    valid: boolean;
    kind: update_kind_t;
    start: block_t;
    last: block_t;
    tag_valid: boolean;
    tag: tag_t;
    data: data_t;
    decided: boolean;
    write: boolean;
    token: boolean;
    match: ways_t;      -- read result, from the update's read to its write
    free: ways_t;
  end;

  job_kind_t: enum { FETCH, INSTALL_READY, INVALIDATE_READY };
  job_rec: record
    valid: boolean;
    kind: job_kind_t;
    start: block_t;
    last: block_t;
    tag: tag_t;
    data: data_t;
  end;

var
  -- STORAGE AND GHOSTS
  version: data_t;
  bank_version: data_t;     -- newest version invalidated at the bank
  seq_version: data_t;      -- newest version invalidated at the fill table
  writes: 0..WRITES;
  plains: 0..PLAINS;
  stalled: boolean;         -- desc_ready stays low from now on
  tag_busy: tags_t;         -- allocated and not yet freed

  -- BANK
  ways: array[way_t] of way_rec;
  victim: way_t;
  update_read: update_rec;  -- READ cycle
  update_check: update_rec; -- CHECK cycle
  update_write: update_rec; -- WRITE cycle
  bank_q: array[0..BANK_DEPTH-1] of update_rec;
  bank_n: 0..BANK_DEPTH;
  line: array[0..LINE-1] of lookup_rec;     -- LINE-1 is the beat output
  tokens: array[0..FILLS-1] of token_rec;
  token_n: 0..FILLS;

  -- BEATS, bank output to the trim stage
  stream: array[0..STREAM-1] of beat_rec;
  stream_n: 0..STREAM;

  -- HUB
  hub: array[0..HUB_DEPTH-1] of update_rec;
  hub_n: 0..HUB_DEPTH;

  -- SEQUENCER
  fills: array[tag_t] of fill_rec;
  late_stale: tags_t;       -- only for STALE_NEXT_CYCLE false
  late_version: data_t;
  late_alloc: fill_rec;     -- only for ALLOC_NEXT_CYCLE false
  late_tag: tag_t;

  -- BACKEND
  jobs: array[0..BACKEND_SLOTS-1] of job_rec;

-- HELPERS

function overlap(s1: block_t; l1: block_t; s2: block_t; l2: block_t): boolean;
begin
  return s1 <= l2 & s2 <= l1;
end;

function max_version(a: version_t; b: version_t): version_t;
begin
  if a > b then return a; else return b; end;
end;

function needs_sram(u: update_rec): boolean;
begin
  return u.kind = INVALIDATE | u.write;
end;

function free_job(): boolean;
begin
  return exists j: 0..BACKEND_SLOTS-1 do !jobs[j].valid endexists;
end;

function install_coming(t: tag_t): boolean;
begin
  return (exists j: 0..BACKEND_SLOTS-1 do
            jobs[j].valid & jobs[j].kind != INVALIDATE_READY & jobs[j].tag = t
          endexists)
       | (exists i: 0..HUB_DEPTH-1 do
            i < hub_n & !hub[i].decided & hub[i].kind = INSTALL & hub[i].tag_valid & hub[i].tag = t
          endexists);
end;

function lookups_in_line(): 0..LINE;
var n: 0..LINE;
begin
  n := 0;
  for i: 0..LINE-1 do if line[i].valid then n := n + 1; end; end;
  return n;
end;

procedure clear_update(var u: update_rec);
begin
  undefine u;
  u.valid := false;
end;

procedure clear_lookup(var l: lookup_rec);
begin
  undefine l;
  l.valid := false;
end;

procedure clear_way(w: way_t);
begin
  undefine ways[w];
  ways[w].valid := false;
end;

procedure free_entry(t: tag_t);
begin
  undefine fills[t];
  fills[t].valid := false;
  tag_busy[t] := false;
end;

procedure allocate(t: tag_t; start: block_t; last: block_t);
begin
  undefine fills[t];
  fills[t].valid := true;
  fills[t].stale := false;
  fills[t].armed := false;
  fills[t].start := start;
  fills[t].last := last;
  fills[t].fetched := false;
end;

-- The set as this cycle's reads see it, before any write of the cycle
procedure read_for_update(var u: update_rec);
begin
  for w: way_t do
    u.match[w] := ways[w].valid & overlap(ways[w].start, ways[w].last, u.start, u.last);
    u.free[w] := !ways[w].valid;
  end;
end;

procedure write_update(u: update_rec);
var chosen: way_t;
    found: boolean;
begin
  if u.kind = INVALIDATE then
    for w: way_t do
      if u.match[w] then clear_way(w); end;
    end;
    for b := u.start to u.last do
      bank_version[b] := max_version(bank_version[b], u.data[b]);
    end;
  elsif u.write then
    found := false;
    for w: way_t do
      if !found & (u.match[w] | u.free[w]) then found := true; chosen := w; end;
    end;
    if !found then
      chosen := victim;
      victim := (victim + 1) % WAYS;
    end;
    for w: way_t do
      if w != chosen & u.match[w] then clear_way(w); end;
    end;
    undefine ways[chosen];
    ways[chosen].valid := true;
    ways[chosen].start := u.start;
    ways[chosen].last := u.last;
    for b := u.start to u.last do ways[chosen].data[b] := u.data[b]; end;
  end;
end;

-- Tokens pushed in the cycle a fill's install writes, for the release check
procedure mark_readers(t: tag_t);
begin
  for i: 0..LINE-1 do
    if line[i].valid then line[i].needs[t] := true; end;
  end;
  for i: 0..STREAM-1 do
    if i < stream_n then
      if stream[i].lookup.valid then stream[i].lookup.needs[t] := true; end;
    end;
  end;
end;

procedure pop_stream();
begin
  for i: 0..STREAM-1 do if i + 1 < stream_n then stream[i] := stream[i + 1]; end; end;
  undefine stream[stream_n - 1];
  stream_n := stream_n - 1;
end;

procedure pop_hub();
begin
  for i: 0..HUB_DEPTH-1 do if i + 1 < hub_n then hub[i] := hub[i + 1]; end; end;
  clear_update(hub[hub_n - 1]);
  hub_n := hub_n - 1;
end;

procedure pop_bank();
begin
  for i: 0..BANK_DEPTH-1 do if i + 1 < bank_n then bank_q[i] := bank_q[i + 1]; end; end;
  clear_update(bank_q[bank_n - 1]);
  bank_n := bank_n - 1;
end;

procedure pop_token();
begin
  for i: 0..FILLS-1 do if i + 1 < token_n then tokens[i] := tokens[i + 1]; end; end;
  undefine tokens[token_n - 1];
  token_n := token_n - 1;
end;

startstate "reset"
begin
  for b: block_t do
    version[b] := 0;
    bank_version[b] := 0;
    seq_version[b] := 0;
  end;
  writes := 0;
  plains := 0;
  stalled := false;
  for w: way_t do clear_way(w); end;
  victim := 0;
  clear_update(update_read);
  clear_update(update_check);
  clear_update(update_write);
  for i: 0..BANK_DEPTH-1 do clear_update(bank_q[i]); end;
  bank_n := 0;
  for i: 0..LINE-1 do clear_lookup(line[i]); end;
  undefine tokens;
  token_n := 0;
  undefine stream;
  stream_n := 0;
  for i: 0..HUB_DEPTH-1 do clear_update(hub[i]); end;
  hub_n := 0;
  for f: tag_t do
    free_entry(f);
    late_stale[f] := false;
  end;
  for b: block_t do late_version[b] := 0; end;
  undefine late_alloc;
  late_alloc.valid := false;
  undefine late_tag;
  for j: 0..BACKEND_SLOTS-1 do
    undefine jobs[j];
    jobs[j].valid := false;
  end;
end;

-- HOST AND BACKEND, between clock edges

-- Storage is written first, then the backend sends the invalidate.
ruleset start: block_t; last: block_t; j: 0..BACKEND_SLOTS-1 do
  rule "host writes"
    start <= last & writes < WRITES & !jobs[j].valid
    & forall k: 0..BACKEND_SLOTS-1 do k < j -> jobs[k].valid endforall
  ==>
  begin
    writes := writes + 1;
    undefine jobs[j];
    jobs[j].valid := true;
    jobs[j].kind := INVALIDATE_READY;
    jobs[j].start := start;
    jobs[j].last := last;
    for b := start to last do
      version[b] := version[b] + 1;
      jobs[j].data[b] := version[b];
    end;
  end;
end;

rule "descriptors stall"
  STALLED & !stalled
==>
begin
  stalled := true;
end;

ruleset j: 0..BACKEND_SLOTS-1 do
  rule "backend fetches"
    jobs[j].valid & jobs[j].kind = FETCH & !late_alloc.valid
  ==>
  var t: tag_t;
  begin
    t := jobs[j].tag;
    assert fills[t].valid & fills[t].start = jobs[j].start & fills[t].last = jobs[j].last
      "fetch finds no fill for its tag";
    fills[t].fetched := true;
    for b := jobs[j].start to jobs[j].last do
      jobs[j].data[b] := version[b];
      fills[t].data[b] := version[b];
    end;
    jobs[j].kind := INSTALL_READY;
  end;
end;

-- CLOCK
-- Every decision is taken from the state at the start of the cycle, and
-- every register is written at its end.

procedure clock(lookup_pick: 0..3; update_pick: 0..BACKEND_SLOTS+3; ready: boolean);
var
  -- arrival and verdict
  arriving: boolean;
  arrive_at: 0..HUB_DEPTH-1;
  stale_mask: tags_t;
  arm: boolean;
  arm_tag: tag_t;
  verdict_write: boolean;
  verdict_token: boolean;
  -- hub and bank update path
  issue: boolean;
  take: boolean;
  port_busy: boolean;
  stall_write: boolean;
  read_now: update_rec;
  pushes: 0..2;
  push_tag: array[0..1] of tag_t;
  -- lookups and beats
  inflight: 0..LINE;
  credit: boolean;
  head_valid: boolean;
  token_go: boolean;
  send: boolean;
  retire: boolean;
  beat: beat_rec;
  read_lookup: lookup_rec;
  -- trim
  head: beat_rec;
  step: boolean;
  n: 0..BLOCKS;
  kind: array[0..BLOCKS-1] of 0..2;   -- 0 hit, 1 miss, 2 pending
  first: array[0..BLOCKS-1] of block_t;
  final: array[0..BLOCKS-1] of block_t;
  tag_valid: array[0..BLOCKS-1] of boolean;
  tag: array[0..BLOCKS-1] of tag_t;
  taken: tags_t;
  fetches: 0..BLOCKS;
  spare: 0..BACKEND_SLOTS;
  c: 0..BLOCKS;
  e: block_t;
  stop: boolean;
  found: boolean;
  f: tag_t;
  limit: 0..BLOCKS;
  job: 0..BACKEND_SLOTS;
  new_update: update_rec;
  marks: array[0..1] of boolean;
  seen: data_t;
  old_alloc: fill_rec;
  old_tag: tag_t;
begin
  old_alloc := late_alloc;
  if late_alloc.valid then old_tag := late_tag; end;
  undefine late_alloc;
  late_alloc.valid := false;
  undefine late_tag;

  -- UPDATE ARRIVAL AT THE FILL TABLE
  arriving := false;
  arm := false;
  verdict_write := true;
  verdict_token := false;
  for t: tag_t do stale_mask[t] := false; end;
  for b: block_t do seen[b] := 0; end;
  for i: 0..HUB_DEPTH-1 do
    if i < hub_n & !hub[i].decided then arriving := true; arrive_at := i; end;
  end;
  if arriving then
    if hub[arrive_at].kind = INVALIDATE then
      for t: tag_t do
        stale_mask[t] := fills[t].valid
                         & overlap(fills[t].start, fills[t].last, hub[arrive_at].start, hub[arrive_at].last);
      end;
      for b := hub[arrive_at].start to hub[arrive_at].last do seen[b] := hub[arrive_at].data[b]; end;
    elsif hub[arrive_at].tag_valid then
      f := hub[arrive_at].tag;
      if fills[f].valid & fills[f].start = hub[arrive_at].start & fills[f].last = hub[arrive_at].last then
        verdict_write := !fills[f].stale;
        verdict_token := !fills[f].armed;
        arm := !fills[f].armed;
        arm_tag := f;
      end;
    end;
  end;

  -- TRIM STEP
  step := false;
  if stream_n > 0 then
    head := stream[0];
    n := 0;
    fetches := 0;
    for t: tag_t do taken[t] := false; end;
    if head.lookup.valid then
      c := head.lookup.first;
      while c <= head.lookup.last do
        e := c;
        stop := false;
        for b: block_t do
          if b > c & b <= head.lookup.last & !stop then
            if head.lookup.hit[b] = head.lookup.hit[c] then e := b; else stop := true; end;
          end;
        end;
        if head.lookup.hit[c] then
          kind[n] := 0; first[n] := c; final[n] := e; tag_valid[n] := false;
        else
          found := false;
          for g: tag_t do
            if !found & fills[g].valid & !fills[g].stale & fills[g].start <= c & c <= fills[g].last then
              found := true; f := g;
            end;
          end;
          if found then
            kind[n] := 2; first[n] := c; tag_valid[n] := true; tag[n] := f;
            if fills[f].last < e then final[n] := fills[f].last; else final[n] := e; end;
          else
            limit := BLOCKS;
            for g: tag_t do
              if fills[g].valid & !fills[g].stale & fills[g].start > c & fills[g].start < limit then
                limit := fills[g].start;
              end;
            end;
            kind[n] := 1; first[n] := c;
            if limit - 1 < e then final[n] := limit - 1; else final[n] := e; end;
            found := false;
            for g: tag_t do
              if !found & !fills[g].valid & !taken[g] then found := true; f := g; end;
            end;
            tag_valid[n] := found;
            if found then tag[n] := f; taken[f] := true; fetches := fetches + 1; end;
          end;
        end;
        c := final[n] + 1;
        n := n + 1;
      end;
    end;

    spare := 0;
    for j: 0..BACKEND_SLOTS-1 do if !jobs[j].valid then spare := spare + 1; end; end;
    step := !head.lookup.valid | (ready & fetches <= spare);
  end;

  -- BANK DECISIONS
  issue := hub_n > 0 & hub[0].decided & bank_n < BANK_DEPTH;
  -- A beat popped by this cycle's trim frees its slot at once, which stands
  -- for the deeper queues of the hub and the sequencer.
  credit := stream_n < STREAM | step;
  stall_write := !TOKEN_STORE & update_write.valid & update_write.kind = INSTALL
                 & update_write.token & !credit;
  if READ_AFTER_WRITE then
    take := bank_n > 0 & !stall_write & !update_check.valid
            & (!update_read.valid | !needs_sram(update_read));
  else
    take := bank_n > 0 & !stall_write & (!update_read.valid | !needs_sram(update_read));
  end;
  port_busy := (update_read.valid & needs_sram(update_read)) | update_write.valid;

  read_now := update_read;
  if read_now.valid & needs_sram(read_now) then read_for_update(read_now); end;

  clear_lookup(read_lookup);
  if lookup_pick > 0 then
    read_lookup.valid := true;
    read_lookup.first := (lookup_pick = 2 ? 1 : 0);
    read_lookup.last := (lookup_pick = 1 ? 0 : 1);
    for b: block_t do
      read_lookup.hit[b] := b >= read_lookup.first & b <= read_lookup.last
        & exists w: way_t do ways[w].valid & ways[w].start <= b & b <= ways[w].last endexists;
      end;
    for t: tag_t do read_lookup.needs[t] := false; end;
  end;

  inflight := lookups_in_line();
  head_valid := line[LINE-1].valid;
  token_go := credit & token_n > 0
              & (tokens[0].ahead = 0 | (tokens[0].ahead = 1 & head_valid));
  send := credit & (head_valid | token_go);
  retire := send & head_valid;

  if step then
    for i: 0..BLOCKS-1 do
      if i < n then
        if kind[i] = 2 then
          f := tag[i];
          if fills[f].fetched then
            for b := first[i] to final[i] do
              assert fills[f].data[b] >= seq_version[b] "pending joins data fetched before an invalidate";
            end;
          end;
          assert fills[f].armed | install_coming(f) "pending joins a fill that will never be installed";
        elsif kind[i] = 1 & tag_valid[i] then
          f := tag[i];
          assert !tag_busy[f] "a fill tag is reused only after its fill was freed";
          tag_busy[f] := true;
          if ALLOC_NEXT_CYCLE then
            allocate(f, first[i], final[i]);
          else
            late_alloc.valid := true;
            late_alloc.start := first[i];
            late_alloc.last := final[i];
            late_tag := f;
          end;
          job := BACKEND_SLOTS;
          for j: 0..BACKEND_SLOTS-1 do
            if job = BACKEND_SLOTS & !jobs[j].valid then job := j; end;
          end;
          undefine jobs[job];
          jobs[job].valid := true;
          jobs[job].kind := FETCH;
          jobs[job].start := first[i];
          jobs[job].last := final[i];
          jobs[job].tag := f;
        end;
      end;
    end;

    -- A token frees its fill once every lookup read before the write has passed.
    if head.token then
      f := head.tag;
      assert fills[f].valid & fills[f].armed "token finds no armed fill";
      for i: 0..LINE-1 do
        assert !(line[i].valid & line[i].needs[f])
          "a fill is freed only after every lookup that read the set before its install's write has passed trim";
      end;
      for i: 0..STREAM-1 do
        if i > 0 & i < stream_n then
          assert !(stream[i].lookup.valid & stream[i].lookup.needs[f])
            "a fill is freed only after every lookup that read the set before its install's write has passed trim";
        end;
      end;
      free_entry(f);
    end;
    pop_stream();
  end;

  -- FILL TABLE WRITES FROM THE ARRIVAL, seen by the next cycle
  if old_alloc.valid then
    allocate(old_tag, old_alloc.start, old_alloc.last);
  end;
  if !STALE_NEXT_CYCLE then
    for t: tag_t do
      if late_stale[t] & fills[t].valid then fills[t].stale := true; end;
      late_stale[t] := stale_mask[t];
    end;
    for b: block_t do
      seq_version[b] := max_version(seq_version[b], late_version[b]);
      late_version[b] := seen[b];
    end;
  else
    for t: tag_t do
      if stale_mask[t] & fills[t].valid then fills[t].stale := true; end;
    end;
    for b: block_t do
      seq_version[b] := max_version(seq_version[b], seen[b]);
    end;
  end;
  if arm then fills[arm_tag].armed := true; end;
  if arriving then
    hub[arrive_at].decided := true;
    hub[arrive_at].write := verdict_write;
    hub[arrive_at].token := verdict_token;
  end;
  -- BANK WRITE AND TOKENS
  pushes := 0;
  if update_write.valid & !stall_write then
    write_update(update_write);
    if update_write.kind = INSTALL & update_write.token then
      push_tag[pushes] := update_write.tag;
      marks[pushes] := true;
      pushes := pushes + 1;
    end;
  end;
  if read_now.valid & !needs_sram(read_now) & read_now.kind = INSTALL & read_now.token then
    push_tag[pushes] := read_now.tag;
    marks[pushes] := false;
    pushes := pushes + 1;
  end;

  -- lookups that read before this write, including the one sending now
  for p: 0..1 do
    if p < pushes then
      if marks[p] then mark_readers(push_tag[p]); end;
    end;
  end;

  -- BEAT OUTPUT
  if send then
    undefine beat;
    beat.lookup := line[LINE-1];
    beat.token := token_go;
    if token_go then beat.tag := tokens[0].tag; end;
    assert stream_n < STREAM "beat stream overflow";
    stream[stream_n] := beat;
    stream_n := stream_n + 1;
    clear_lookup(line[LINE-1]);
    if token_go then pop_token(); end;
  end;
  if retire then
    for i: 0..FILLS-1 do
      if i < token_n then
        if tokens[i].ahead > 0 then tokens[i].ahead := tokens[i].ahead - 1; end;
      end;
    end;
  end;
  for p: 0..1 do
    if p < pushes then
      assert token_n < FILLS "token store overflow";
      tokens[token_n].tag := push_tag[p];
      if TOKEN_AFTER_READS then
        tokens[token_n].ahead := inflight - (retire ? 1 : 0);
      else
        tokens[token_n].ahead := 0;
      end;
      token_n := token_n + 1;
    end;
  end;

  -- LOOKUP LINE
  for i := LINE-1 to 0 by -1 do
    if i > 0 then
      if !line[i].valid & line[i - 1].valid then
        line[i] := line[i - 1];
        clear_lookup(line[i - 1]);
      end;
    end;
  end;
  if read_lookup.valid & !port_busy & !line[0].valid then
    line[0] := read_lookup;
  end;

  -- UPDATE SEQUENCE
  if !stall_write then
    clear_update(update_write);
    if update_check.valid then
      update_write := update_check;
      clear_update(update_check);
    end;
    if read_now.valid & needs_sram(read_now) then
      update_check := read_now;
    end;
    clear_update(update_read);
    if take then
      update_read := bank_q[0];
      pop_bank();
    end;
  end;

  -- HUB
  if issue then
    assert bank_n < BANK_DEPTH "bank update buffer overflow";
    bank_q[bank_n] := hub[0];
    bank_q[bank_n].decided := false;
    bank_n := bank_n + 1;
    pop_hub();
  end;
  if update_pick > 0 then
    clear_update(new_update);
    new_update.valid := true;
    new_update.decided := false;
    if update_pick <= BACKEND_SLOTS then
      job := update_pick - 1;
      new_update.start := jobs[job].start;
      new_update.last := jobs[job].last;
      new_update.data := jobs[job].data;
      if jobs[job].kind = INVALIDATE_READY then
        new_update.kind := INVALIDATE;
        new_update.tag_valid := false;
      else
        new_update.kind := INSTALL;
        new_update.tag_valid := true;
        new_update.tag := jobs[job].tag;
      end;
      undefine jobs[job];
      jobs[job].valid := false;
    else
      plains := plains + 1;
      new_update.kind := INSTALL;
      new_update.tag_valid := false;
      new_update.start := (update_pick = BACKEND_SLOTS + 3 ? 1 : 0);
      new_update.last := (update_pick = BACKEND_SLOTS + 2 ? 0 : 1);
      for b := new_update.start to new_update.last do new_update.data[b] := version[b]; end;
    end;
    assert hub_n < HUB_DEPTH "hub wait buffer overflow";
    hub[hub_n] := new_update;
    hub_n := hub_n + 1;
  end;
end;

function can_send(update_pick: 0..BACKEND_SLOTS+3): boolean;
begin
  if update_pick = 0 then return true; end;
  if hub_n >= HUB_DEPTH then return false; end;
  if update_pick > BACKEND_SLOTS then return plains < PLAINS; end;
  return jobs[update_pick - 1].valid & jobs[update_pick - 1].kind != FETCH;
end;

ruleset lookup_pick: 0..3; update_pick: 0..BACKEND_SLOTS+3; ready: boolean do
  rule "clock"
    can_send(update_pick) & (!stalled | !ready)
  ==>
  begin
    clock(lookup_pick, update_pick, ready);
  end;
end;

-- PROPERTIES

invariant "no index entry holds data fetched before an invalidate the bank performed"
  forall w: way_t do
    ways[w].valid ->
      forall b: block_t do
        (ways[w].start <= b & b <= ways[w].last) -> ways[w].data[b] >= bank_version[b]
      endforall
  endforall;

invariant "ways never overlap"
  forall v: way_t do forall w: way_t do
    (v < w & ways[v].valid & ways[w].valid)
      -> !overlap(ways[v].start, ways[v].last, ways[w].start, ways[w].last)
  endforall endforall;

invariant "live fills never overlap"
  forall f: tag_t do forall g: tag_t do
    (f < g & fills[f].valid & fills[g].valid & !fills[f].stale & !fills[g].stale)
      -> !overlap(fills[f].start, fills[f].last, fills[g].start, fills[g].last)
  endforall endforall;

invariant "every live fill is armed or still has its install coming"
  forall f: tag_t do
    fills[f].valid -> (fills[f].armed | install_coming(f))
  endforall;

-- With descriptors held back only the update path must drain.
liveness "no deadlock: the pipeline drains and every fill is released"
  !CHECK_DRAIN
  | hub_n = 0 & bank_n = 0 & !update_read.valid & !update_check.valid & !update_write.valid
    & (stalled
       | (stream_n = 0 & token_n = 0
          & forall i: 0..LINE-1 do !line[i].valid endforall
          & forall f: tag_t do !fills[f].valid endforall));
