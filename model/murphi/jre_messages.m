-- SIZES

const
  BANKS        : 2;
  RECORDS      : 3;   -- journal records
  PAGES        : 3;   -- journal pages sent before the end of replay
  SLOTS        : 2;   -- staging slots per bank
  BOUNDARIES   : 2;   -- page-boundary entries per bank
  ENTRIES      : 2;   -- coalescing-buffer entries per bank
  LINE_ENTRIES : 2;
  LINES        : 2;   -- line b belongs to bank b
  LPNS         : LINES * LINE_ENTRIES;
  CHOICES      : 3;   -- records name LPN 0 to 2, and LPN 3 keeps its snapshot value
  SNAP_ID      : BANKS;   -- AWID of the snapshot writer
  PENDING_MAX  : BANKS * ENTRIES + LINES;   -- writes DRAM can hold
  SNAP_VALUE   : 1;

type
  value_t   : 0..RECORDS + 1;   -- 0 before replay, 1 snapshot, k + 1 record k
  index_t   : 1..RECORDS;
  lpn_t     : 0..LPNS - 1;
  line_t    : 0..LINES - 1;
  bank_t    : 0..BANKS - 1;
  id_t      : 0..BANKS;
  entry_t   : 0..LINE_ENTRIES - 1;
  choice_t  : 0..CHOICES - 1;
  page_t    : 0..PAGES;
  verdict_t : enum { PENDING, APPLY, DROP };
  phase_t   : enum { SNAPSHOT, JOURNAL, DROPPING, DRAINING, FLUSHING, DONE };

  mask_t : array [entry_t] of boolean;
  data_t : array [entry_t] of value_t;

  record_t : record
    lpn   : lpn_t;
    value : value_t;
  end;

  boundary_t : record
    staged  : 0..SLOTS;
    verdict : verdict_t;
  end;

  buffer_entry_t : record
    data : data_t;
    mask : mask_t;
    sent : boolean;   -- accepted by the chain, waiting for its response
  end;

  write_t : record
    id   : id_t;
    line : line_t;
    data : data_t;
    mask : mask_t;
  end;

  bank_state_t : record
    staging     : array [0..SLOTS - 1] of record_t;
    staged      : 0..SLOTS;
    boundary    : array [0..BOUNDARIES - 1] of boundary_t;
    boundaries  : 0..BOUNDARIES;
    open_staged : 0..SLOTS;
    line_valid  : boolean;   -- the bank's line is in its cache
    line_data   : data_t;
    line_mask   : mask_t;
    buffer      : array [0..ENTRIES - 1] of buffer_entry_t;
    buffered    : 0..ENTRIES;
    flushing    : boolean;
  end;

var
  -- TOP
  phase          : phase_t;
  journal_lpn    : array [index_t] of lpn_t;
  journal_page   : array [index_t] of page_t;
  page_verdict   : array [page_t] of verdict_t;
  records_sent   : 0..RECORDS;
  pages_closed   : page_t;
  verdicts_sent  : page_t;
  open_records   : 0..RECORDS;   -- records of the open page, all banks
  slot_credit    : array [bank_t] of 0..SLOTS;
  page_credit    : array [bank_t] of 0..BOUNDARIES;

  -- SNAPSHOT WRITER
  snap_issued    : 0..LINES;
  snap_answered  : 0..LINES;

  -- BANKS
  bank           : array [bank_t] of bank_state_t;

  -- EVICTION CHAIN, MASTER AND DRAM
  chain_valid    : boolean;
  chain          : write_t;
  pending        : array [0..PENDING_MAX - 1] of write_t;
  pending_count  : 0..PENDING_MAX;
  dram           : array [lpn_t] of value_t;

-- ADDRESS FIELDS

function lpn_of(choice : choice_t) : lpn_t;
begin
  return choice;
end;

function line_of(lpn : lpn_t) : line_t;
begin
  return lpn / LINE_ENTRIES;
end;

function bank_of(lpn : lpn_t) : bank_t;
begin
  return line_of(lpn) % BANKS;
end;

function entry_of(lpn : lpn_t) : entry_t;
begin
  return lpn % LINE_ENTRIES;
end;

-- GOLDEN TABLE

function expected(lpn : lpn_t) : value_t;
var
  value : value_t;
begin
  value := SNAP_VALUE;
  for k : index_t do
    if k <= records_sent & journal_lpn[k] = lpn & page_verdict[journal_page[k]] = APPLY then
      value := k + 1;
    end;
  end;
  return value;
end;

-- BANK HELPERS

function head_boundary(b : bank_t) : 0..BOUNDARIES;
begin
  for i := 0 to BOUNDARIES - 1 do
    if i < bank[b].boundaries then
      if bank[b].boundary[i].staged > 0 then
        return i;
      end;
    end;
  end;
  return BOUNDARIES;
end;

function head_verdict(b : bank_t) : verdict_t;
var
  i : 0..BOUNDARIES;
begin
  i := head_boundary(b);
  if i = BOUNDARIES then
    return PENDING;
  end;
  return bank[b].boundary[i].verdict;
end;

function pending_boundary(b : bank_t) : 0..BOUNDARIES;
begin
  for i := 0 to BOUNDARIES - 1 do
    if i < bank[b].boundaries then
      if bank[b].boundary[i].verdict = PENDING then
        return i;
      end;
    end;
  end;
  return BOUNDARIES;
end;

function sent_entries(b : bank_t) : 0..ENTRIES;
var
  count : 0..ENTRIES;
begin
  count := 0;
  for i := 0 to ENTRIES - 1 do
    if i < bank[b].buffered then
      if bank[b].buffer[i].sent then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function bank_idle(b : bank_t) : boolean;
begin
  return bank[b].staged = 0 & bank[b].boundaries = 0 & bank[b].buffered = 0 & !bank[b].flushing;
end;

function bank_ready(b : bank_t) : boolean;
begin
  return !bank[b].flushing & !bank[b].line_valid;
end;

function all_idle() : boolean;
begin
  return forall b : bank_t do bank_idle(b) end;
end;

function snapshot_answered() : boolean;
begin
  return snap_issued = LINES & snap_answered = LINES;
end;

function in_dram(id : id_t) : 0..PENDING_MAX;
var
  count : 0..PENDING_MAX;
begin
  count := 0;
  for i := 0 to PENDING_MAX - 1 do
    if i < pending_count then
      if pending[i].id = id then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function in_chain(id : id_t) : 0..1;
begin
  if chain_valid then
    if chain.id = id then
      return 1;
    end;
  end;
  return 0;
end;

-- MESSAGES INTO A BANK

procedure deliver_record(b : bank_t; rec : record_t);
begin
  if bank[b].staged = SLOTS then
    error "record for a full staging FIFO";
  end;
  if bank[b].flushing then
    error "record during a flush";
  end;
  bank[b].staging[bank[b].staged] := rec;
  bank[b].staged := bank[b].staged + 1;
  bank[b].open_staged := bank[b].open_staged + 1;
end;

procedure deliver_page_end(b : bank_t);
var
  i : 0..BOUNDARIES;
begin
  if bank[b].boundaries = BOUNDARIES then
    error "page end for a full boundary queue";
  end;
  i := bank[b].boundaries;
  bank[b].boundary[i].staged := bank[b].open_staged;
  bank[b].boundary[i].verdict := PENDING;
  bank[b].boundaries := i + 1;
  bank[b].open_staged := 0;
end;

procedure deliver_verdict(b : bank_t; verdict : verdict_t);
var
  i : 0..BOUNDARIES;
begin
  i := pending_boundary(b);
  if i = BOUNDARIES then
    error "verdict without an unresolved page";
  end;
  bank[b].boundary[i].verdict := verdict;
end;

procedure deliver_response(id : id_t);
begin
  if id = SNAP_ID then
    if snap_answered = snap_issued then
      error "snapshot response without a snapshot write";
    end;
    snap_answered := snap_answered + 1;
  else
    if bank[id].buffered = 0 then
      error "write response for an empty buffer";
    end;
    if !bank[id].buffer[0].sent then
      error "write response before the oldest eviction was sent";
    end;
    for i := 0 to ENTRIES - 2 do
      bank[id].buffer[i] := bank[id].buffer[i + 1];
    end;
    undefine bank[id].buffer[ENTRIES - 1];
    bank[id].buffered := bank[id].buffered - 1;
  end;
end;

procedure deliver_flush(b : bank_t);
begin
  if !bank_idle(b) then
    error "flush while the bank is not idle";
  end;
  bank[b].flushing := true;
end;

-- BANK STEPS

procedure pop_staging(b : bank_t);
var
  i : 0..BOUNDARIES;
begin
  i := head_boundary(b);
  bank[b].boundary[i].staged := bank[b].boundary[i].staged - 1;
  for s := 0 to SLOTS - 2 do
    bank[b].staging[s] := bank[b].staging[s + 1];
  end;
  undefine bank[b].staging[SLOTS - 1];
  bank[b].staged := bank[b].staged - 1;
  slot_credit[b] := slot_credit[b] + 1;
end;

procedure evict_line(b : bank_t);
var
  i : 0..ENTRIES;
begin
  i := bank[b].buffered;
  bank[b].buffer[i].data := bank[b].line_data;
  bank[b].buffer[i].mask := bank[b].line_mask;
  bank[b].buffer[i].sent := false;
  bank[b].buffered := i + 1;
  bank[b].line_valid := false;
  undefine bank[b].line_data;
  undefine bank[b].line_mask;
end;

-- TOP: SNAPSHOT PHASE

rule "snapshot writer offers a beat"
  phase = SNAPSHOT & snap_issued < LINES & !chain_valid
==>
begin
  chain_valid := true;
  chain.id := SNAP_ID;
  chain.line := snap_issued;
  for e : entry_t do
    chain.data[e] := SNAP_VALUE;
    chain.mask[e] := true;
  end;
  snap_issued := snap_issued + 1;
  if snap_issued = LINES then
    phase := JOURNAL;
  end;
end;

-- TOP: JOURNAL PHASE

ruleset target : bank_t do
  rule "dispatch a record"
    phase = JOURNAL & records_sent < RECORDS & pages_closed < PAGES &
    bank_of(journal_lpn[records_sent + 1]) = target & slot_credit[target] > 0
  ==>
  var
    rec : record_t;
  begin
    records_sent := records_sent + 1;
    journal_page[records_sent] := pages_closed;
    rec.lpn := journal_lpn[records_sent];
    rec.value := records_sent + 1;
    slot_credit[target] := slot_credit[target] - 1;
    open_records := open_records + 1;
    deliver_record(target, rec);
  end;
end;

-- A page end goes to every bank, so it needs a boundary credit from each.
rule "dispatch a page end"
  (phase = JOURNAL | (phase = DROPPING & verdicts_sent = pages_closed & open_records > 0)) &
  pages_closed < PAGES & forall b : bank_t do page_credit[b] > 0 end
==>
begin
  for b : bank_t do
    page_credit[b] := page_credit[b] - 1;
    deliver_page_end(b);
  end;
  pages_closed := pages_closed + 1;
  open_records := 0;
end;

rule "page verified"
  phase = JOURNAL & verdicts_sent < pages_closed
==>
begin
  page_verdict[verdicts_sent] := APPLY;
  verdicts_sent := verdicts_sent + 1;
  for b : bank_t do
    deliver_verdict(b, APPLY);
  end;
end;

-- A torn or stale page, or the stream's end, stops dispatch at any point.
rule "torn or stale page"
  phase = JOURNAL
==>
begin
  phase := DROPPING;
end;

-- END OF REPLAY

-- The closed pages are dropped before the open page is closed, because
-- its page end needs a boundary entry that only a dropped page can free.
rule "drop an unresolved page"
  phase = DROPPING & verdicts_sent < pages_closed
==>
begin
  page_verdict[verdicts_sent] := DROP;
  verdicts_sent := verdicts_sent + 1;
  for b : bank_t do
    deliver_verdict(b, DROP);
  end;
end;

rule "every page resolved"
  phase = DROPPING & verdicts_sent = pages_closed & open_records = 0
==>
begin
  phase := DRAINING;
end;

rule "flush every bank"
  phase = DRAINING & all_idle()
==>
begin
  for b : bank_t do
    deliver_flush(b);
  end;
  phase := FLUSHING;
end;

rule "replay done"
  phase = FLUSHING & all_idle() & (forall b : bank_t do bank_ready(b) end) & snapshot_answered()
==>
begin
  phase := DONE;
end;

-- BANK

ruleset b : bank_t do
  rule "apply the head record"
    bank[b].staged > 0 & head_verdict(b) = APPLY
  ==>
  var
    rec : record_t;
    e   : entry_t;
  begin
    rec := bank[b].staging[0];
    e := entry_of(rec.lpn);
    assert line_of(rec.lpn) = b "record in the wrong bank";
    if !bank[b].line_valid then
      bank[b].line_valid := true;
      for i : entry_t do
        bank[b].line_data[i] := 0;
        bank[b].line_mask[i] := false;
      end;
    end;
    bank[b].line_data[e] := rec.value;
    bank[b].line_mask[e] := true;
    pop_staging(b);
  end;

  rule "drop the head record"
    bank[b].staged > 0 & head_verdict(b) = DROP
  ==>
  begin
    pop_staging(b);
  end;

  -- one boundary credit at a time, oldest page first
  rule "free the oldest boundary entry"
    bank[b].boundaries > 0 & bank[b].boundary[0].verdict != PENDING &
    bank[b].boundary[0].staged = 0
  ==>
  begin
    for i := 0 to BOUNDARIES - 2 do
      bank[b].boundary[i] := bank[b].boundary[i + 1];
    end;
    undefine bank[b].boundary[BOUNDARIES - 1];
    bank[b].boundaries := bank[b].boundaries - 1;
    page_credit[b] := page_credit[b] + 1;
  end;

  -- a capacity eviction, at any time the buffer has room
  rule "evict the line"
    bank[b].line_valid & bank[b].buffered < ENTRIES
  ==>
  begin
    evict_line(b);
  end;

  rule "flush walk done"
    bank[b].flushing & !bank[b].line_valid
  ==>
  begin
    bank[b].flushing := false;
  end;

  -- Journal evictions wait at the chain until every snapshot write is answered.
  rule "chain takes the oldest eviction"
    !chain_valid & snapshot_answered() &
    exists i : 0..ENTRIES - 1 do i < bank[b].buffered & !bank[b].buffer[i].sent end
  ==>
  var
    i : 0..ENTRIES;
  begin
    i := sent_entries(b);
    assert !bank[b].buffer[i].sent "evictions sent out of order";
    bank[b].buffer[i].sent := true;
    chain_valid := true;
    chain.id := b;
    chain.line := b;
    chain.data := bank[b].buffer[i].data;
    chain.mask := bank[b].buffer[i].mask;
  end;
end;

-- MASTER AND DRAM

rule "master issues AW and W"
  chain_valid & pending_count < PENDING_MAX
==>
begin
  pending[pending_count] := chain;
  pending_count := pending_count + 1;
  chain_valid := false;
  undefine chain;
end;

-- DRAM completes writes of one AWID in order and of different AWIDs in any order.
ruleset i : 0..PENDING_MAX - 1 do
  rule "DRAM completes a write"
    i < pending_count &
    !(exists j : 0..PENDING_MAX - 1 do j < i & pending[j].id = pending[i].id end)
  ==>
  var
    lpn : lpn_t;
  begin
    for e : entry_t do
      if pending[i].mask[e] then
        lpn := pending[i].line * LINE_ENTRIES + e;
        assert pending[i].data[e] > dram[lpn] "write to one LPN out of order";
        dram[lpn] := pending[i].data[e];
      end;
    end;
    deliver_response(pending[i].id);
    for j := 0 to PENDING_MAX - 2 do
      if j >= i then
        pending[j] := pending[j + 1];
      end;
    end;
    undefine pending[PENDING_MAX - 1];
    pending_count := pending_count - 1;
  end;
end;

-- RESET

ruleset c1 : choice_t; c2 : choice_t; c3 : choice_t do
  startstate "reset"
  begin
    phase := SNAPSHOT;
    journal_lpn[1] := lpn_of(c1);
    journal_lpn[2] := lpn_of(c2);
    journal_lpn[3] := lpn_of(c3);
    for k : index_t do
      journal_page[k] := 0;
    end;
    for p : page_t do
      page_verdict[p] := PENDING;
    end;
    records_sent := 0;
    pages_closed := 0;
    verdicts_sent := 0;
    open_records := 0;

    snap_issued := 0;
    snap_answered := 0;

    for b : bank_t do
      slot_credit[b] := SLOTS;
      page_credit[b] := BOUNDARIES;
      undefine bank[b];
      bank[b].staged := 0;
      bank[b].boundaries := 0;
      bank[b].open_staged := 0;
      bank[b].line_valid := false;
      bank[b].buffered := 0;
      bank[b].flushing := false;
    end;

    chain_valid := false;
    undefine chain;
    undefine pending;
    pending_count := 0;
    for l : lpn_t do
      dram[l] := 0;
    end;
  end;
end;

-- PROPERTIES

invariant "every staging slot has one owner"
  forall b : bank_t do slot_credit[b] + bank[b].staged = SLOTS end;

invariant "every boundary entry has one owner"
  forall b : bank_t do page_credit[b] + bank[b].boundaries = BOUNDARIES end;

invariant "every sent eviction is in one place"
  forall b : bank_t do
    sent_entries(b) = in_chain(b) + in_dram(b)
  end;

invariant "every snapshot write is in one place"
  snap_issued - snap_answered = in_chain(SNAP_ID) + in_dram(SNAP_ID);

invariant "no journal write before the snapshot is answered"
  !snapshot_answered() -> forall b : bank_t do sent_entries(b) = 0 end;

invariant "DRAM holds the last applied record of each LPN and the snapshot elsewhere"
  phase = DONE -> forall l : lpn_t do dram[l] = expected(l) end;

liveness "every state reaches the end of replay with all responses collected"
  phase = DONE;

-- COLLISIONS THE RUN MUST REACH

cover "a page end waits for a boundary credit while another bank has room"
  phase = JOURNAL & page_credit[0] = 0 & page_credit[1] > 0 & bank[0].boundaries = BOUNDARIES &
  bank[0].boundary[0].staged > 0;

cover "a record waits for a slot credit"
  phase = JOURNAL & records_sent < RECORDS & slot_credit[bank_of(journal_lpn[records_sent + 1])] = 0;

cover "a journal eviction waits for the snapshot responses"
  !snapshot_answered() & exists b : bank_t do bank[b].buffered > 0 end;

cover "one line written twice with both writes outstanding"
  exists b : bank_t do sent_entries(b) = ENTRIES end;

cover "DRAM holds writes of both banks"
  in_dram(0) > 0 & in_dram(1) > 0;

cover "the open page waits for a boundary credit at the end of replay"
  phase = DROPPING & open_records > 0 & verdicts_sent = pages_closed &
  exists b : bank_t do page_credit[b] = 0 end;

cover "a dropped page still has staged records"
  exists b : bank_t do bank[b].staged > 0 & head_verdict(b) = DROP end;

cover "a flush evicts a line"
  exists b : bank_t do bank[b].flushing & bank[b].line_valid end;
