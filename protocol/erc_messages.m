-- SIZES
-- One volume, one region of BLOCKS blocks, one bank with one set.
const
  BLOCKS: 2;
  WAYS: 2;
  FILLS: 2;
  LOOKUP_DEPTH: 1;
  BEAT_DEPTH: 1;      -- lookups between the SRAM read and the trim stage
  UPDATE_DEPTH: 1;    -- backend port into the sequencer
  WAIT_DEPTH: 1;      -- verdicts waiting for the bank
  DESC_DEPTH: 1;
  BACKEND_SLOTS: 2;   -- fetches, installs and invalidates held by the backend
  WRITES: 1;          -- host writes, so versions stay bounded
  RESETS: 1;

-- DESIGN CHOICES
-- Each is true in the design. The make target flips one at a time and
-- expects the named property to fail.
const
  STALE_AT_ARRIVAL: true;       -- else stale marks travel with the pieces
  BACKEND_SKIPS_UNTAGGED: true; -- else data of untagged misses is installed
  BACKEND_SKIPS_OLD: true;      -- else data of misses before a core reset is installed
  CONSUMER_KEEPS_TAG: true;     -- else the consumer drops a tag at its install
  TOKEN_STORE: true;            -- else tokens take room in the piece stream
  TRIM_NEVER_WAITS: true;       -- else trim waits for a free fill entry

-- CONSUMER
-- The eager consumer takes a descriptor whenever the backend has room. The
-- strict one waits until the backend has nothing outstanding, the worst
-- case of a consumer that waits for installs before taking descriptors.
const
  STRICT_CONSUMER: false;

type
  block_t: 0..BLOCKS-1;
  bound_t: 0..BLOCKS;
  version_t: 0..WRITES;
  tag_t: 0..FILLS-1;
  way_t: 0..WAYS-1;
  data_t: array[block_t] of version_t;

  way_rec: record
    valid: boolean;
    start: block_t;
    last: block_t;
    data: data_t;       -- version of each block when it was fetched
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

  lookup_rec: record
    first: block_t;
    last: block_t;
  end;

  beat_kind_t: enum { PIECES, TOKEN, MARK };
  beat_rec: record
    kind: beat_kind_t;
    first: block_t;
    last: block_t;
    hit: array[block_t] of boolean;
    tag: tag_t;
    data: data_t;       -- mark: versions written by the invalidate
  end;

  update_kind_t: enum { INSTALL, INVALIDATE };
  update_rec: record
    kind: update_kind_t;
    start: block_t;
    last: block_t;
    tag_valid: boolean;
    tag: tag_t;
    data: data_t;       -- install: versions fetched, invalidate: versions written
    write: boolean;
    token: boolean;
  end;

  desc_kind_t: enum { HIT, MISS, PENDING };
  desc_rec: record
    kind: desc_kind_t;
    start: block_t;
    last: block_t;
    tag_valid: boolean;
    tag: tag_t;
  end;

  job_kind_t: enum { FETCH, INSTALL_READY, INVALIDATE_READY };
  job_rec: record
    valid: boolean;
    kind: job_kind_t;
    start: block_t;
    last: block_t;
    tag_valid: boolean;
    tag: tag_t;
    old: boolean;       -- miss issued before the last core reset
    data: data_t;
  end;

const
  BEAT_SLOTS: BEAT_DEPTH + FILLS + WRITES;

var
  -- STORAGE AND GHOSTS
  version: data_t;          -- current version of each block in storage
  bank_version: data_t;     -- newest version invalidated at the bank
  seq_version: data_t;      -- newest version invalidated at the fill table
  writes: 0..WRITES;
  resets: 0..RESETS;

  -- BANK
  ways: array[way_t] of way_rec;
  victim: way_t;
  lookup_q: array[0..LOOKUP_DEPTH-1] of lookup_rec;
  lookup_n: 0..LOOKUP_DEPTH;

  -- PIECE STREAM AND TOKENS, bank to trim
  beat_q: array[0..BEAT_SLOTS-1] of beat_rec;
  beat_n: 0..BEAT_SLOTS;
  cursor: bound_t;

  -- SEQUENCER
  fills: array[tag_t] of fill_rec;
  update_q: array[0..UPDATE_DEPTH-1] of update_rec;
  update_n: 0..UPDATE_DEPTH;
  wait_q: array[0..WAIT_DEPTH-1] of update_rec;
  wait_n: 0..WAIT_DEPTH;
  desc_q: array[0..DESC_DEPTH-1] of desc_rec;
  desc_n: 0..DESC_DEPTH;

  -- CONSUMER AND BACKEND
  kept: array[tag_t] of boolean;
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

function beats_of(kind: beat_kind_t): 0..BEAT_SLOTS;
var n: 0..BEAT_SLOTS;
begin
  n := 0;
  for i: 0..BEAT_SLOTS-1 do
    if i < beat_n then
      if beat_q[i].kind = kind then n := n + 1; end;
    end;
  end;
  return n;
end;

function stream_full(): boolean;
begin
  if TOKEN_STORE then
    return beats_of(PIECES) >= BEAT_DEPTH;
  else
    return beats_of(PIECES) + beats_of(TOKEN) >= BEAT_DEPTH;
  end;
end;

function free_job(): boolean;
begin
  return exists j: 0..BACKEND_SLOTS-1 do !jobs[j].valid endexists;
end;

function free_fill(): boolean;
begin
  return exists f: tag_t do !fills[f].valid endexists;
end;

function covering(c: block_t): boolean;
begin
  return exists f: tag_t do
    fills[f].valid & !fills[f].stale & fills[f].start <= c & c <= fills[f].last
  endexists;
end;

-- The install of a fill still to come from the backend
function install_coming(t: tag_t): boolean;
begin
  return (exists i: 0..DESC_DEPTH-1 do
            i < desc_n & desc_q[i].kind = MISS & desc_q[i].tag_valid & desc_q[i].tag = t
          endexists)
       | (exists j: 0..BACKEND_SLOTS-1 do
            jobs[j].valid & jobs[j].kind != INVALIDATE_READY & jobs[j].tag_valid
            & jobs[j].tag = t & !jobs[j].old
          endexists)
       | (exists i: 0..UPDATE_DEPTH-1 do
            i < update_n & update_q[i].kind = INSTALL & update_q[i].tag_valid & update_q[i].tag = t
          endexists);
end;

-- Only for the variant in which trim waits for a free entry
function trim_waits(): boolean;
var c: block_t;
begin
  if TRIM_NEVER_WAITS | beat_n = 0 then return false; end;
  if beat_q[0].kind != PIECES | free_fill() then return false; end;
  if isundefined(cursor) then c := beat_q[0].first; else c := cursor; end;
  return !beat_q[0].hit[c] & !covering(c);
end;

procedure push_beat(beat: beat_rec);
begin
  assert beat_n < BEAT_SLOTS "piece stream overflow";
  beat_q[beat_n] := beat;
  beat_n := beat_n + 1;
end;

procedure pop_beat();
begin
  for i: 0..BEAT_SLOTS-1 do if i + 1 < beat_n then beat_q[i] := beat_q[i + 1]; end; end;
  undefine beat_q[beat_n - 1];
  beat_n := beat_n - 1;
end;

procedure push_desc(kind: desc_kind_t; start: block_t; last: block_t; tag_valid: boolean; tag: tag_t);
begin
  assert desc_n < DESC_DEPTH "descriptor overflow";
  undefine desc_q[desc_n];
  desc_q[desc_n].kind := kind;
  desc_q[desc_n].start := start;
  desc_q[desc_n].last := last;
  desc_q[desc_n].tag_valid := tag_valid;
  if tag_valid then desc_q[desc_n].tag := tag; end;
  desc_n := desc_n + 1;
end;

procedure free_entry(t: tag_t);
begin
  undefine fills[t];
  fills[t].valid := false;
end;

procedure mark_stale(start: block_t; last: block_t; data: data_t);
begin
  for f: tag_t do
    if fills[f].valid & overlap(fills[f].start, fills[f].last, start, last) then
      fills[f].stale := true;
    end;
  end;
  for b := start to last do
    seq_version[b] := max_version(seq_version[b], data[b]);
  end;
end;

procedure clear_core();
begin
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
  end;
  victim := 0;
  undefine lookup_q;
  lookup_n := 0;
  undefine beat_q;
  beat_n := 0;
  undefine cursor;
  for f: tag_t do free_entry(f); end;
  undefine update_q;
  update_n := 0;
  undefine wait_q;
  wait_n := 0;
  undefine desc_q;
  desc_n := 0;
end;

startstate "reset"
begin
  for b: block_t do
    version[b] := 0;
    bank_version[b] := 0;
    seq_version[b] := 0;
  end;
  writes := 0;
  resets := 0;
  clear_core();
  for t: tag_t do kept[t] := false; end;
  for j: 0..BACKEND_SLOTS-1 do
    undefine jobs[j];
    jobs[j].valid := false;
  end;
end;

-- HOST

ruleset first: block_t; last: block_t do
  rule "host reads"
    first <= last & lookup_n < LOOKUP_DEPTH
  ==>
  begin
    lookup_q[lookup_n].first := first;
    lookup_q[lookup_n].last := last;
    lookup_n := lookup_n + 1;
  end;
end;

-- The storage is written first, then the backend sends the invalidate.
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
    jobs[j].tag_valid := false;
    jobs[j].old := false;
    for b := start to last do
      version[b] := version[b] + 1;
      jobs[j].data[b] := version[b];
    end;
  end;
end;

rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  clear_core();
  for t: tag_t do kept[t] := false; end;
  for j: 0..BACKEND_SLOTS-1 do
    if jobs[j].valid & jobs[j].kind != INVALIDATE_READY then
      if jobs[j].kind = INSTALL_READY & BACKEND_SKIPS_OLD then
        undefine jobs[j];
        jobs[j].valid := false;
      else
        jobs[j].old := true;
      end;
    end;
  end;
end;

-- BANK

rule "bank reads the set for a lookup"
  lookup_n > 0 & !stream_full()
==>
var beat: beat_rec;
begin
  undefine beat;
  beat.kind := PIECES;
  beat.first := lookup_q[0].first;
  beat.last := lookup_q[0].last;
  for b: block_t do
    beat.hit[b] := b >= beat.first & b <= beat.last
                   & exists w: way_t do ways[w].valid & ways[w].start <= b & b <= ways[w].last endexists;
  end;
  push_beat(beat);

  for i: 0..LOOKUP_DEPTH-1 do if i + 1 < lookup_n then lookup_q[i] := lookup_q[i + 1]; end; end;
  undefine lookup_q[lookup_n - 1];
  lookup_n := lookup_n - 1;
end;

-- An update's read-modify-write is one step, so a second update never reads
-- a set that is about to change.
rule "bank performs an update"
  wait_n > 0
  & (TOKEN_STORE | wait_q[0].kind = INVALIDATE | !wait_q[0].token | !stream_full())
==>
var u: update_rec;
    chosen: bound_t;
    beat: beat_rec;
begin
  u := wait_q[0];

  if u.kind = INSTALL & u.write then
    chosen := WAYS;
    for w: way_t do
      if chosen = WAYS & (!ways[w].valid | overlap(ways[w].start, ways[w].last, u.start, u.last)) then
        chosen := w;
      end;
    end;
    if chosen = WAYS then
      chosen := victim;
      victim := (victim + 1) % WAYS;
    end;
    for w: way_t do
      if w != chosen & ways[w].valid & overlap(ways[w].start, ways[w].last, u.start, u.last) then
        undefine ways[w];
        ways[w].valid := false;
      end;
    end;
    undefine ways[chosen];
    ways[chosen].valid := true;
    ways[chosen].start := u.start;
    ways[chosen].last := u.last;
    for b := u.start to u.last do ways[chosen].data[b] := u.data[b]; end;
  end;

  if u.kind = INSTALL & u.token then
    undefine beat;
    beat.kind := TOKEN;
    beat.tag := u.tag;
    push_beat(beat);
  end;

  if u.kind = INVALIDATE then
    for w: way_t do
      if ways[w].valid & overlap(ways[w].start, ways[w].last, u.start, u.last) then
        undefine ways[w];
        ways[w].valid := false;
      end;
    end;
    for b := u.start to u.last do
      bank_version[b] := max_version(bank_version[b], u.data[b]);
    end;
    if !STALE_AT_ARRIVAL then
      undefine beat;
      beat.kind := MARK;
      beat.first := u.start;
      beat.last := u.last;
      beat.data := u.data;
      push_beat(beat);
    end;
  end;

  for i: 0..WAIT_DEPTH-1 do if i + 1 < wait_n then wait_q[i] := wait_q[i + 1]; end; end;
  undefine wait_q[wait_n - 1];
  wait_n := wait_n - 1;
end;

-- SEQUENCER

rule "sequencer takes an update"
  update_n > 0 & wait_n < WAIT_DEPTH
==>
var u: update_rec;
begin
  u := update_q[0];
  u.write := true;
  u.token := false;

  if u.kind = INVALIDATE then
    if STALE_AT_ARRIVAL then
      mark_stale(u.start, u.last, u.data);
    end;
  elsif u.tag_valid then
    if fills[u.tag].valid & fills[u.tag].start = u.start & fills[u.tag].last = u.last then
      u.token := !fills[u.tag].armed;
      u.write := !fills[u.tag].stale;
      fills[u.tag].armed := true;
    end;
  end;

  wait_q[wait_n] := u;
  wait_n := wait_n + 1;

  for i: 0..UPDATE_DEPTH-1 do if i + 1 < update_n then update_q[i] := update_q[i + 1]; end; end;
  undefine update_q[update_n - 1];
  update_n := update_n - 1;
end;

rule "trim passes a token"
  beat_n > 0 & beat_q[0].kind = TOKEN
==>
var t: tag_t;
begin
  t := beat_q[0].tag;
  assert fills[t].valid & fills[t].armed "token finds no armed fill";
  free_entry(t);
  pop_beat();
end;

rule "trim passes a stale mark"
  beat_n > 0 & beat_q[0].kind = MARK
==>
begin
  mark_stale(beat_q[0].first, beat_q[0].last, beat_q[0].data);
  pop_beat();
end;

-- One descriptor a step, from the cursor
rule "trim step"
  beat_n > 0 & beat_q[0].kind = PIECES & desc_n < DESC_DEPTH & !trim_waits()
==>
var c: block_t;
    e: block_t;
    n: bound_t;
    stop: boolean;
    found: boolean;
    f: tag_t;
    t: tag_t;
    piece_last: block_t;
    next: bound_t;
begin
  if isundefined(cursor) then c := beat_q[0].first; else c := cursor; end;

  -- run of equal hit bits from the cursor
  e := c;
  stop := false;
  for b: block_t do
    if b > c & b <= beat_q[0].last & !stop then
      if beat_q[0].hit[b] = beat_q[0].hit[c] then e := b; else stop := true; end;
    end;
  end;

  if beat_q[0].hit[c] then
    push_desc(HIT, c, e, false, 0);
    piece_last := e;
  else
    found := false;
    for g: tag_t do
      if !found & fills[g].valid & !fills[g].stale & fills[g].start <= c & c <= fills[g].last then
        found := true;
        f := g;
      end;
    end;

    if found then
      if fills[f].last < e then piece_last := fills[f].last; else piece_last := e; end;
      if fills[f].fetched then
        for b := c to piece_last do
          assert fills[f].data[b] >= seq_version[b] "pending joins data fetched before an invalidate";
        end;
      end;
      assert fills[f].armed | install_coming(f) "pending joins a fill that will never be installed";
      push_desc(PENDING, c, piece_last, true, f);
    else
      n := BLOCKS;
      for g: tag_t do
        if fills[g].valid & !fills[g].stale & fills[g].start > c & fills[g].start < n then
          n := fills[g].start;
        end;
      end;
      if n - 1 < e then piece_last := n - 1; else piece_last := e; end;

      found := false;
      for g: tag_t do
        if !found & !fills[g].valid then
          found := true;
          t := g;
        end;
      end;
      if found then
        undefine fills[t];
        fills[t].valid := true;
        fills[t].stale := false;
        fills[t].armed := false;
        fills[t].start := c;
        fills[t].last := piece_last;
        fills[t].fetched := false;
        push_desc(MISS, c, piece_last, true, t);
      else
        push_desc(MISS, c, piece_last, false, 0);
      end;
    end;
  end;

  next := piece_last + 1;
  if next > beat_q[0].last then
    undefine cursor;
    pop_beat();
  else
    cursor := next;
  end;
end;

-- CONSUMER
ruleset j: 0..BACKEND_SLOTS-1 do
  rule "consumer takes a descriptor"
    desc_n > 0 & !jobs[j].valid
    & forall k: 0..BACKEND_SLOTS-1 do k < j -> jobs[k].valid endforall
    & (!STRICT_CONSUMER | forall k: 0..BACKEND_SLOTS-1 do !jobs[k].valid endforall)
  ==>
  var d: desc_rec;
  begin
    d := desc_q[0];

    if d.kind = MISS then
      undefine jobs[j];
      jobs[j].valid := true;
      jobs[j].kind := FETCH;
      jobs[j].start := d.start;
      jobs[j].last := d.last;
      jobs[j].tag_valid := d.tag_valid;
      if d.tag_valid then
        jobs[j].tag := d.tag;
        kept[d.tag] := true;
      end;
      jobs[j].old := false;
    elsif d.kind = PENDING then
      assert kept[d.tag] "pending descriptor for a tag whose completion was dropped";
    end;

    for i: 0..DESC_DEPTH-1 do if i + 1 < desc_n then desc_q[i] := desc_q[i + 1]; end; end;
    undefine desc_q[desc_n - 1];
    desc_n := desc_n - 1;
  end;
end;

-- BACKEND

ruleset j: 0..BACKEND_SLOTS-1 do
  rule "backend fetches"
    jobs[j].valid & jobs[j].kind = FETCH
  ==>
  var drop: boolean;
  begin
    for b := jobs[j].start to jobs[j].last do
      jobs[j].data[b] := version[b];
    end;

    if jobs[j].tag_valid & !jobs[j].old then
      assert fills[jobs[j].tag].valid & fills[jobs[j].tag].start = jobs[j].start
             & fills[jobs[j].tag].last = jobs[j].last "fetch finds no fill for its tag";
      fills[jobs[j].tag].fetched := true;
      for b := jobs[j].start to jobs[j].last do
        fills[jobs[j].tag].data[b] := jobs[j].data[b];
      end;
    end;

    drop := (!jobs[j].tag_valid & BACKEND_SKIPS_UNTAGGED) | (jobs[j].old & BACKEND_SKIPS_OLD);
    if drop then
      undefine jobs[j];
      jobs[j].valid := false;
    else
      jobs[j].kind := INSTALL_READY;
    end;
  end;

  rule "backend sends an update"
    jobs[j].valid & jobs[j].kind != FETCH & update_n < UPDATE_DEPTH
  ==>
  begin
    undefine update_q[update_n];
    update_q[update_n].start := jobs[j].start;
    update_q[update_n].last := jobs[j].last;
    update_q[update_n].data := jobs[j].data;
    if jobs[j].kind = INVALIDATE_READY then
      update_q[update_n].kind := INVALIDATE;
      update_q[update_n].tag_valid := false;
    else
      update_q[update_n].kind := INSTALL;
      update_q[update_n].tag_valid := jobs[j].tag_valid;
      if jobs[j].tag_valid then
        update_q[update_n].tag := jobs[j].tag;
        if !CONSUMER_KEEPS_TAG then kept[jobs[j].tag] := false; end;
      end;
    end;
    update_n := update_n + 1;

    undefine jobs[j];
    jobs[j].valid := false;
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

invariant "at most one token per fill, and only for an armed fill"
  forall i: 0..BEAT_SLOTS-1 do
    (i < beat_n & beat_q[i].kind = TOKEN)
      -> (fills[beat_q[i].tag].valid & fills[beat_q[i].tag].armed
          & forall k: 0..BEAT_SLOTS-1 do
              (k < beat_n & k != i & beat_q[k].kind = TOKEN) -> beat_q[k].tag != beat_q[i].tag
            endforall)
  endforall;

invariant "every live fill is armed or still has its install coming"
  forall f: tag_t do
    fills[f].valid -> (fills[f].armed | install_coming(f))
  endforall;

liveness "the core drains and every fill is released"
  lookup_n = 0 & beat_n = 0 & update_n = 0 & wait_n = 0 & desc_n = 0
  & forall f: tag_t do !fills[f].valid endforall;
