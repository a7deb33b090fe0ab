-- SIZES

const
  RECORDS      : 5;   -- journal records sent to this bank
  PAGES        : 3;   -- journal pages, those without records here included
  SLOTS        : 2;   -- staging slots
  BOUNDARIES   : 2;   -- page-boundary entries
  ENTRIES      : 2;   -- coalescing-buffer entries
  SETS         : 2;
  WAYS         : 2;
  LINE_ENTRIES : 2;
  TAGS         : 3;
  LPNS         : SETS * TAGS * LINE_ENTRIES;
  LINES        : SETS * TAGS;
  CHOICES      : 5;   -- LPNs a record may carry
  FLUSH_OPS    : SETS * WAYS;
  GARBAGE      : RECORDS + 1;

type
  value_t   : 0..GARBAGE;   -- 0 is the snapshot value, k the PPA of record k
  index_t   : 1..RECORDS;
  lpn_t     : 0..LPNS - 1;
  line_t    : 0..LINES - 1;
  set_t     : 0..SETS - 1;
  way_t     : 0..WAYS - 1;
  tag_t     : 0..TAGS - 1;
  entry_t   : 0..LINE_ENTRIES - 1;
  choice_t  : 0..CHOICES - 1;
  page_t    : 0..PAGES - 1;
  verdict_t : enum { PENDING, APPLY, DROP };
  op_t      : enum { OP_RECORD, OP_FLUSH };

  mask_t : array [entry_t] of boolean;
  data_t : array [entry_t] of value_t;
  lines_t : array [way_t] of data_t;

  way_word_t : record
    valid : boolean;
    tag   : tag_t;
    mask  : mask_t;
  end;

  tag_word_t : record
    way  : array [way_t] of way_word_t;
    repl : way_t;   -- victim when both ways are valid
  end;

  record_t : record
    lpn   : lpn_t;
    value : index_t;
  end;

  stage_t : record
    valid  : boolean;
    kind   : op_t;
    rec    : record_t;
    set    : set_t;
    way    : way_t;     -- way to clear, or way written in A3
    bypass : boolean;   -- matched the set of the stage ahead while in A1
  end;

  buffer_entry_t : record
    line : line_t;
    data : data_t;
    mask : mask_t;
  end;

  boundary_t : record
    staged  : 0..SLOTS;   -- records of the page still in staging
    verdict : verdict_t;
  end;

var
  -- JOURNAL AND DISPATCHER
  journal_lpn     : array [index_t] of lpn_t;
  journal_page    : array [index_t] of page_t;
  page_verdict    : array [page_t] of verdict_t;
  records_sent    : 0..RECORDS;
  pages_sent      : 0..PAGES;
  verdicts_sent   : 0..PAGES;
  dropping        : boolean;

  -- STAGING
  staging         : array [0..SLOTS - 1] of record_t;
  staged          : 0..SLOTS;
  read_parity     : 0..1;   -- SRAM that holds staging[0]
  head_valid      : boolean;
  head            : record_t;
  boundary        : array [0..BOUNDARIES - 1] of boundary_t;
  boundaries      : 0..BOUNDARIES;
  open_staged     : 0..SLOTS;   -- records of the open page

  -- PIPELINE
  a1              : stage_t;
  a2              : stage_t;
  a3              : stage_t;
  read_tag        : tag_word_t;   -- macro outputs, valid in the cycle after a read
  read_data       : lines_t;
  a3_tag          : tag_word_t;
  a3_data         : data_t;
  a3_data_write   : boolean;
  a3_evict        : boolean;
  a3_victim       : buffer_entry_t;

  -- MACROS
  tags            : array [set_t] of tag_word_t;
  lines           : array [set_t] of lines_t;

  -- COALESCING BUFFER
  buffer          : array [0..ENTRIES - 1] of buffer_entry_t;
  buffered        : 0..ENTRIES;
  issued          : 0..ENTRIES;   -- the oldest entries, waiting for a response

  -- CONTROL
  clearing        : boolean;
  clear_set       : 0..SETS;
  flushing        : boolean;
  flush_next      : 0..FLUSH_OPS;
  flushed         : boolean;

  -- DRAM
  dram            : array [lpn_t] of value_t;

-- ADDRESS FIELDS

function lpn_of(choice : choice_t) : lpn_t;
begin
  -- two LPNs of one line, two more lines of set 0, one line of set 1
  switch choice
    case 0: return 0;
    case 1: return 1;
    case 2: return 4;
    case 3: return 8;
  else
    return 2;
  end;
end;

function line_of(lpn : lpn_t) : line_t;
begin
  return lpn / LINE_ENTRIES;
end;

function set_of(lpn : lpn_t) : set_t;
begin
  return line_of(lpn) % SETS;
end;

function tag_of(lpn : lpn_t) : tag_t;
begin
  return line_of(lpn) / SETS;
end;

function entry_of(lpn : lpn_t) : entry_t;
begin
  return lpn % LINE_ENTRIES;
end;

function other_way(way : way_t) : way_t;
begin
  return (way + 1) % WAYS;
end;

-- GOLDEN TABLE

function expected(lpn : lpn_t) : value_t;
var
  value : value_t;
begin
  value := 0;
  for k : index_t do
    if journal_lpn[k] = lpn & page_verdict[journal_page[k]] = APPLY then
      value := k;
    end;
  end;
  return value;
end;

function sent_lpn(lpn : lpn_t) : boolean;
begin
  return exists k : index_t do k <= records_sent & journal_lpn[k] = lpn end;
end;

-- STAGE HELPERS

procedure clear_stage(var stage : stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_way(var word : way_word_t);
begin
  word.valid := false;
  word.tag := 0;
  for e : entry_t do
    word.mask[e] := false;
  end;
end;

procedure clear_word(var word : tag_word_t);
begin
  for w : way_t do
    clear_way(word.way[w]);
  end;
  word.repl := 0;
end;

function in_flight() : 0..3;
var
  count : 0..3;
begin
  count := 0;
  if a1.valid then count := count + 1; end;
  if a2.valid then count := count + 1; end;
  if a3.valid then count := count + 1; end;
  return count;
end;

-- page of staging[0]: the first boundary entry that still holds records
function head_boundary() : 0..BOUNDARIES;
begin
  for b := 0 to BOUNDARIES - 1 do
    if b < boundaries then
      if boundary[b].staged > 0 then
        return b;
      end;
    end;
  end;
  return BOUNDARIES;
end;

function head_verdict() : verdict_t;
var
  b : 0..BOUNDARIES;
begin
  b := head_boundary();
  if b = BOUNDARIES then
    return PENDING;
  end;
  return boundary[b].verdict;
end;

function bank_ready() : boolean;
begin
  return !clearing & !flushing & !flushed;
end;

function pipeline_empty() : boolean;
begin
  return !a1.valid & !a2.valid & !a3.valid;
end;

function bank_idle() : boolean;
begin
  return staged = 0 & boundaries = 0 & open_staged = 0 & pipeline_empty() & buffered = 0 & !clearing & !flushing;
end;

function replay_done() : boolean;
begin
  return records_sent = RECORDS & pages_sent = PAGES & verdicts_sent = PAGES;
end;

function pending_boundary() : 0..BOUNDARIES;
begin
  for b := 0 to BOUNDARIES - 1 do
    if b < boundaries then
      if boundary[b].verdict = PENDING then
        return b;
      end;
    end;
  end;
  return BOUNDARIES;
end;

function staged_in_pages() : 0..SLOTS * BOUNDARIES;
var
  count : 0..SLOTS * BOUNDARIES;
begin
  count := 0;
  for b := 0 to BOUNDARIES - 1 do
    if b < boundaries then
      count := count + boundary[b].staged;
    end;
  end;
  return count;
end;

-- A2: COMPARE, VICTIM AND MERGE

procedure compare_and_merge(stage : stage_t; word_in : tag_word_t; data_in : lines_t;
                            var result : stage_t; var word : tag_word_t;
                            var result_data : data_t; var data_write : boolean;
                            var evict : boolean; var victim : buffer_entry_t);
var
  data  : lines_t;
  hit   : boolean;
  way   : way_t;
  tag   : tag_t;
  entry : entry_t;
begin
  word := word_in;
  data := data_in;
  result := stage;
  evict := false;
  undefine victim;
  assert !(word.way[0].valid & word.way[1].valid & word.way[0].tag = word.way[1].tag)
    "one line held by both ways";

  if stage.kind = OP_FLUSH then
    way := stage.way;
    if word.way[way].valid then
      evict := true;
      victim.line := word.way[way].tag * SETS + stage.set;
      victim.data := data[way];
      victim.mask := word.way[way].mask;
    end;
    clear_way(word.way[way]);
    word.repl := 0;
    data_write := false;
    undefine result_data;
  else
    tag := tag_of(stage.rec.lpn);
    entry := entry_of(stage.rec.lpn);
    hit := false;
    for w : way_t do
      if word.way[w].valid & word.way[w].tag = tag then
        hit := true;
        way := w;
      end;
    end;

    if !hit then
      -- victim: an invalid way, else the replacement bit
      if !word.way[0].valid then
        way := 0;
      elsif !word.way[1].valid then
        way := 1;
      else
        way := word.repl;
        evict := true;
        victim.line := word.way[way].tag * SETS + stage.set;
        victim.data := data[way];
        victim.mask := word.way[way].mask;
      end;

      -- The macro keeps stale data outside the mask. The model writes
      -- GARBAGE there instead, so that a wrong mask bit reaches DRAM.
      for e : entry_t do
        data[way][e] := GARBAGE;
      end;
      clear_way(word.way[way]);
      word.way[way].valid := true;
      word.way[way].tag := tag;
    end;

    data[way][entry] := stage.rec.value;
    word.way[way].mask[entry] := true;
    word.repl := other_way(way);
    data_write := true;
    result_data := data[way];
  end;

  result.way := way;
end;

-- STAGING

procedure pop_staging();
var
  b : 0..BOUNDARIES;
begin
  b := head_boundary();
  assert b < BOUNDARIES "staged record outside a closed page";
  boundary[b].staged := boundary[b].staged - 1;
  for i := 0 to SLOTS - 2 do
    staging[i] := staging[i + 1];
  end;
  undefine staging[SLOTS - 1];
  staged := staged - 1;
  read_parity := 1 - read_parity;
  head_valid := false;
  undefine head;
end;

-- ONE CLOCK CYCLE

procedure cycle(lanes : 0..2; page_end : boolean; verdict : verdict_t;
                ev_ready : boolean; wr_valid : boolean);
var
  next_a1         : stage_t;
  next_a2         : stage_t;
  next_a3         : stage_t;
  next_read_tag   : tag_word_t;
  next_read_data  : lines_t;
  next_tag        : tag_word_t;
  next_data       : data_t;
  next_data_write : boolean;
  next_evict      : boolean;
  next_victim     : buffer_entry_t;
  word            : tag_word_t;
  data            : lines_t;
  written         : array [0..1] of boolean;
  may_issue       : boolean;
  incoming_apply  : boolean;
  take            : verdict_t;
  free_boundary   : boolean;
  start_buffered  : 0..ENTRIES;
  push            : boolean;
  b               : 0..BOUNDARIES;
  rec             : record_t;
  lpn             : lpn_t;
  value           : value_t;
begin
  -- INPUTS THE BANK MUST NEVER SEE
  if lanes > 0 | page_end then
    assert bank_ready() "dispatch while the bank is not ready";
  end;
  assert staged + lanes <= SLOTS "record without a slot credit";
  if page_end then
    assert boundaries < BOUNDARIES "page end without a boundary credit";
  end;
  if verdict != PENDING then
    assert pending_boundary() < BOUNDARIES "verdict without a closed page";
  end;
  if ev_ready then
    assert issued < buffered "ev_ready without ev_valid";
  end;
  if wr_valid then
    assert issued > 0 "write response without a write";
  end;
  assert !(a1.valid & a3.valid) "macro read and write in one cycle";

  free_boundary := boundaries > 0 & boundary[0].verdict != PENDING & boundary[0].staged = 0;
  start_buffered := buffered;

  -- A2
  clear_stage(next_a3);
  undefine next_tag;
  undefine next_data;
  undefine next_victim;
  next_data_write := false;
  next_evict := false;
  if a2.valid then
    if a2.bypass then
      assert a3.valid & a3.set = a2.set "bypass without the record ahead";
      word := a3_tag;
    else
      word := read_tag;
    end;
    for w : way_t do
      if a2.bypass & a3_data_write & a3.way = w then
        data[w] := a3_data;
      else
        data[w] := read_data[w];
      end;
    end;
    compare_and_merge(a2, word, data, next_a3, next_tag, next_data,
                      next_data_write, next_evict, next_victim);
  end;

  -- A1
  clear_stage(next_a2);
  undefine next_read_tag;
  undefine next_read_data;
  if a1.valid then
    next_a2 := a1;
    next_a2.bypass := a2.valid & a2.set = a1.set;
    next_read_tag := tags[a1.set];
    next_read_data := lines[a1.set];
  end;

  -- A3
  push := a3.valid & a3_evict;
  if a3.valid then
    tags[a3.set] := a3_tag;
    if a3_data_write then
      lines[a3.set][a3.way] := a3_data;
    end;
  end;

  -- TAG CLEAR AFTER RESET
  if clearing then
    assert pipeline_empty() "record in the pipeline during the tag clear";
    clear_word(tags[clear_set]);
    clear_set := clear_set + 1;
    if clear_set = SETS then
      clearing := false;
    end;
  end;

  -- STAGING SRAMS WRITTEN THIS CYCLE
  written[0] := false;
  written[1] := false;
  for i := 0 to 1 do
    if i < lanes then
      written[(read_parity + staged + i) % 2] := true;
    end;
  end;

  -- ISSUE INTO A1
  clear_stage(next_a1);
  may_issue := !a2.valid & start_buffered + in_flight() < ENTRIES;
  take := head_verdict();
  b := head_boundary();
  -- The head flop feeds A1 in the cycle after the verdict is registered,
  -- so a verdict that arrives now already releases it.
  incoming_apply := verdict = APPLY & b < BOUNDARIES & b = pending_boundary();

  if flushing then
    if flush_next < FLUSH_OPS & may_issue then
      next_a1.valid := true;
      next_a1.kind := OP_FLUSH;
      next_a1.set := flush_next / WAYS;
      next_a1.way := flush_next % WAYS;
      next_a1.bypass := false;
      flush_next := flush_next + 1;
    end;
  elsif staged > 0 & may_issue &
        ((take = APPLY & (head_valid | !written[read_parity])) | (head_valid & incoming_apply)) then
    if head_valid then
      assert head = staging[0] "head flop differs from staging";
    end;
    next_a1.valid := true;
    next_a1.kind := OP_RECORD;
    next_a1.rec := staging[0];
    next_a1.set := set_of(staging[0].lpn);
    next_a1.way := 0;
    next_a1.bypass := false;
    pop_staging();
  elsif staged > 0 & take = DROP then
    pop_staging();
  end;

  -- DISPATCH
  for i := 0 to 1 do
    if i < lanes then
      records_sent := records_sent + 1;
      journal_page[records_sent] := pages_sent;
      rec.lpn := journal_lpn[records_sent];
      rec.value := records_sent;
      -- a record written at the read pointer is copied into the head flop
      if staged = 0 then
        head_valid := true;
        head := rec;
      end;
      staging[staged] := rec;
      staged := staged + 1;
      open_staged := open_staged + 1;
    end;
  end;

  -- VERDICT
  if verdict != PENDING then
    b := pending_boundary();
    boundary[b].verdict := verdict;
    page_verdict[verdicts_sent] := verdict;
    verdicts_sent := verdicts_sent + 1;
    if verdict = DROP then
      dropping := true;
    end;
  end;

  -- BOUNDARY CREDIT
  if free_boundary then
    for i := 0 to BOUNDARIES - 2 do
      boundary[i] := boundary[i + 1];
    end;
    undefine boundary[BOUNDARIES - 1];
    boundaries := boundaries - 1;
  end;

  -- PAGE END
  if page_end then
    boundary[boundaries].staged := open_staged;
    boundary[boundaries].verdict := PENDING;
    boundaries := boundaries + 1;
    open_staged := 0;
    pages_sent := pages_sent + 1;
  end;

  -- EVICTION HANDSHAKE
  if ev_ready then
    issued := issued + 1;
  end;

  -- WRITE RESPONSE
  if wr_valid then
    for e : entry_t do
      if buffer[0].mask[e] then
        lpn := buffer[0].line * LINE_ENTRIES + e;
        value := buffer[0].data[e];
        assert value != GARBAGE "masked entry that no record wrote";
        assert sent_lpn(lpn) "write to an LPN that no record named";
        assert value > dram[lpn] "write to one LPN out of journal order";
        dram[lpn] := value;
      end;
    end;
    for i := 0 to ENTRIES - 2 do
      buffer[i] := buffer[i + 1];
    end;
    undefine buffer[ENTRIES - 1];
    buffered := buffered - 1;
    issued := issued - 1;
  end;

  -- BUFFER PUSH FROM A3
  if push then
    assert start_buffered < ENTRIES "eviction without a reserved entry";
    buffer[buffered] := a3_victim;
    buffered := buffered + 1;
  end;

  -- END OF THE FLUSH WALK
  if flushing & flush_next = FLUSH_OPS & pipeline_empty() & !next_a1.valid then
    flushing := false;
    flushed := true;
  end;

  -- CLOCK EDGE
  a1 := next_a1;
  a2 := next_a2;
  a3 := next_a3;
  read_tag := next_read_tag;
  read_data := next_read_data;
  a3_tag := next_tag;
  a3_data := next_data;
  a3_data_write := next_data_write;
  a3_evict := next_evict;
  a3_victim := next_victim;
end;

-- ENVIRONMENT

function dispatch_allowed(lanes : 0..2; page_end : boolean) : boolean;
var
  left : 0..RECORDS;
begin
  if lanes = 0 & !page_end then
    return true;
  end;
  if !bank_ready() | pages_sent = PAGES | records_sent + lanes > RECORDS then
    return false;
  end;
  if staged + lanes > SLOTS | open_staged + lanes > SLOTS then
    return false;
  end;
  if page_end then
    left := RECORDS - records_sent - lanes;
    return boundaries < BOUNDARIES & left <= (PAGES - pages_sent - 1) * SLOTS;
  end;
  return true;
end;

function verdict_allowed(verdict : verdict_t) : boolean;
begin
  switch verdict
    case PENDING: return true;
    case APPLY:   return verdicts_sent < pages_sent & !dropping;
  else
    return verdicts_sent < pages_sent;
  end;
end;

function replay_finished() : boolean;
begin
  return replay_done() & flushed & staged = 0 & boundaries = 0 & pipeline_empty() & buffered = 0;
end;

-- RULES

ruleset lanes : 0..2; page_end : boolean; verdict : verdict_t;
        ev_ready : boolean; wr_valid : boolean do
  rule "cycle"
    dispatch_allowed(lanes, page_end) & verdict_allowed(verdict) &
    (!ev_ready | issued < buffered) & (!wr_valid | issued > 0)
  ==>
  begin
    cycle(lanes, page_end, verdict, ev_ready, wr_valid);
  end;
end;

rule "flush request"
  replay_done() & bank_idle() & !flushed
==>
begin
  cycle(0, false, PENDING, false, false);
  flushing := true;
  flush_next := 0;
end;

-- RESET

ruleset c1 : choice_t; c2 : choice_t; c3 : choice_t; c4 : choice_t; c5 : choice_t do
  startstate "reset"
  begin
    journal_lpn[1] := lpn_of(c1);
    journal_lpn[2] := lpn_of(c2);
    journal_lpn[3] := lpn_of(c3);
    journal_lpn[4] := lpn_of(c4);
    journal_lpn[5] := lpn_of(c5);
    for k : index_t do
      journal_page[k] := 0;
    end;
    for p : page_t do
      page_verdict[p] := PENDING;
    end;
    records_sent := 0;
    pages_sent := 0;
    verdicts_sent := 0;
    dropping := false;

    undefine staging;
    staged := 0;
    read_parity := 0;
    head_valid := false;
    undefine head;
    undefine boundary;
    boundaries := 0;
    open_staged := 0;

    clear_stage(a1);
    clear_stage(a2);
    clear_stage(a3);
    undefine read_tag;
    undefine read_data;
    undefine a3_tag;
    undefine a3_data;
    undefine a3_victim;
    a3_data_write := false;
    a3_evict := false;

    -- macros power up at all ones: every way valid with the top tag
    for s : set_t do
      for w : way_t do
        tags[s].way[w].valid := true;
        tags[s].way[w].tag := TAGS - 1;
        for e : entry_t do
          tags[s].way[w].mask[e] := true;
          lines[s][w][e] := GARBAGE;
        end;
      end;
      tags[s].repl := WAYS - 1;
    end;

    undefine buffer;
    buffered := 0;
    issued := 0;

    clearing := true;
    clear_set := 0;
    flushing := false;
    flush_next := 0;
    flushed := false;

    for l : lpn_t do
      dram[l] := 0;
    end;
  end;
end;

-- PROPERTIES

invariant "head flop holds the record at the read pointer"
  head_valid -> (staged > 0 & head = staging[0]);

invariant "buffer entries and reservations within the buffer"
  buffered + in_flight() <= ENTRIES;

invariant "staged records belong to their pages"
  staged = open_staged + staged_in_pages();

invariant "one line in at most one way"
  !clearing -> forall s : set_t do
    !(tags[s].way[0].valid & tags[s].way[1].valid & tags[s].way[0].tag = tags[s].way[1].tag)
  end;

invariant "DRAM holds the last applied record of each LPN"
  replay_finished() -> forall l : lpn_t do dram[l] = expected(l) end;

invariant "the flush leaves the tag array clear"
  replay_finished() -> forall s : set_t do
    forall w : way_t do !tags[s].way[w].valid end
  end;

liveness "every state reaches the end of replay with all responses collected"
  replay_finished();

-- COLLISIONS THE RUN MUST REACH

cover "record takes the pending tag word of the record ahead"
  a2.valid & a2.bypass;

cover "record follows a record of its own line whose way was just evicted"
  a2.valid & a2.bypass & a2.kind = OP_RECORD & a3_evict &
  a3_victim.line = line_of(a2.rec.lpn);

cover "two records of one LPN in A2 and A3"
  a2.valid & a3.valid & a2.kind = OP_RECORD & a3.kind = OP_RECORD &
  a2.rec.lpn = a3.rec.lpn;

cover "record held back for a buffer entry"
  staged > 0 & head_verdict() = APPLY & !a2.valid & buffered + in_flight() >= ENTRIES;

cover "evicted line allocated again before its write response"
  exists i : 0..ENTRIES - 1 do
    i < buffered & exists w : way_t do
      tags[buffer[i].line % SETS].way[w].valid &
      tags[buffer[i].line % SETS].way[w].tag = buffer[i].line / SETS
    end
  end;

cover "staging slots run out"
  staged = SLOTS;

cover "boundary entries run out"
  boundaries = BOUNDARIES;

cover "head flop waits on a closed page"
  head_valid & head_boundary() < BOUNDARIES & head_boundary() = pending_boundary();

cover "records of a dropped page leave staging"
  staged > 0 & head_verdict() = DROP;

cover "flush walk evicts a line"
  a3.valid & a3.kind = OP_FLUSH & a3_evict;
