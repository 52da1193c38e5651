-- Cycle model of one spm_bank with its XQ registers and home agent epoch logic.

const
  VARIANT     : 0;    -- 0 is the design, others are broken on purpose
  FENCES      : false;
  CREDITS     : false;

  LINES       : 1;
  BYTES       : 2;
  ENTRIES     : 2;
  QUEUE_DEPTH : (CREDITS ? 4 : (FENCES ? 1 : 2));  -- landing register and stored entries
  PATIENCE    : 2;    -- WRITEBACK_PATIENCE is 4 in the RTL
  STALL_LIMIT : 4;
  MAX_REL     : 3;
  CHOICES     : 8;
  HISTORY     : 3;    -- bus epochs kept by the home agent, this cycle included

  -- BROKEN VARIANTS
  NO_LINE_BLOCK        : 1;
  SECOND_ENTRY         : 2;
  NO_START_COMPARE     : 3;
  CURRENT_EPOCH_ONLY   : 4;
  NEWEST_ENTRY_EPOCH   : 5;
  NO_SRAM_PATIENCE     : 6;
  NO_START_PATIENCE    : 7;
  EARLY_CREDIT         : 8;
  SHORT_HISTORY        : 9;
  NO_SA_COMPARE        : 10;
  THREE_CREDITS        : 11;

type
  port_t     : 0..1;                 -- 0 local, 1 remote
  line_t     : 0..LINES-1;
  byte_t     : 0..BYTES-1;
  entry_t    : 0..ENTRIES-1;
  slot_t     : 0..QUEUE_DEPTH-1;
  fill_t     : 0..QUEUE_DEPTH;
  rel_t      : 0..MAX_REL;           -- E minus the epoch
  seq_t      : 0..QUEUE_DEPTH;
  age_t      : 0..HISTORY-2;
  patience_t : 0..PATIENCE;
  stall_t    : 0..STALL_LIMIT+1;
  choice_t   : 0..CHOICES-1;         -- 0 idle, 1 fence, 2..3 read, 4..7 write
  bits_t     : array [byte_t] of boolean;
  op_t       : enum { READ, WRITE };

  request_t : record
    op    : op_t;
    line  : line_t;
    be    : bits_t;
    data  : bits_t;
    epoch : rel_t;
    seq   : seq_t;                   -- check only
  end;

  xq_t : record
    valid   : boolean;
    request : request_t;
  end;

  -- slot 0 is the head, and the newest entry is in the landing register
  queue_t : record
    fill : fill_t;
    slot : array [slot_t] of request_t;
  end;

  sa_t : record
    valid   : boolean;
    port    : port_t;
    request : request_t;
    hit     : boolean;               -- write: merge, else allocate
    entry   : entry_t;
    raw     : bits_t;                -- read: SRAM data sampled at the SA edge
    expect  : bits_t;                -- check only
  end;

  wcb_entry_t : record
    valid  : boolean;
    line   : line_t;
    data   : bits_t;
    bv     : bits_t;
    epoch  : rel_t;
    oldest : rel_t;                  -- check only, oldest write merged
  end;

  wb_state_t : enum { WB_IDLE, WB_READ, WB_RD, WB_MERGE, WB_WRITE };

  wb_t : record
    state  : wb_state_t;
    entry  : entry_t;
    old    : bits_t;
    merged : bits_t;
    lost   : patience_t;
  end;

  epoch_reg_t : record
    valid : boolean;
    epoch : rel_t;
  end;

var
  -- TOP SIDE
  xq           : array [port_t] of xq_t;
  credit       : array [port_t] of fill_t;
  bus_past     : array [port_t] of array [age_t] of rel_t;
  report_top   : epoch_reg_t;
  fence        : epoch_reg_t;
  drain_top    : epoch_reg_t;

  -- BANK
  credit_pulse : array [port_t] of boolean;
  queue        : array [port_t] of queue_t;
  last_port    : port_t;
  sa           : sa_t;
  wcb          : array [entry_t] of wcb_entry_t;
  wb           : wb_t;
  start_wait   : patience_t;
  report_bank  : epoch_reg_t;
  drain        : epoch_reg_t;
  sram         : array [line_t] of bits_t;

  -- CHECK STATE
  golden       : array [line_t] of bits_t;
  next_seq     : array [port_t] of seq_t;
  grant_seq    : array [port_t] of seq_t;
  stall        : stall_t;

-- HELPERS

function all_bytes(b : bits_t) : boolean;
begin
  for i : byte_t do
    if !b[i] then return false; end;
  end;
  return true;
end;

function older(a : rel_t; b : rel_t) : rel_t;
begin
  if a > b then return a; else return b; end;
end;

function is_write_in_sa() : boolean;
begin
  return sa.valid & sa.request.op = WRITE;
end;

function under_writeback(e : entry_t) : boolean;
begin
  return wcb[e].valid & wb.state != WB_IDLE & wb.entry = e;
end;

function wcb_full() : boolean;
begin
  for e : entry_t do
    if !wcb[e].valid then return false; end;
  end;
  return true;
end;

-- the entry that a write to this line merges into
function hit_entry(l : line_t; var found : boolean) : entry_t;
begin
  for e : entry_t do
    if wcb[e].valid & wcb[e].line = l then
      if !(VARIANT = SECOND_ENTRY & under_writeback(e)) then
        found := true;
        return e;
      end;
    end;
  end;
  found := false;
  return 0;
end;

-- the entry that a read forwards from, under write-back or not
function read_hit(l : line_t; var found : boolean) : entry_t;
begin
  for e : entry_t do
    if wcb[e].valid & wcb[e].line = l then
      found := true;
      return e;
    end;
  end;
  found := false;
  return 0;
end;

function line_in_wcb(l : line_t) : boolean;
var found : boolean;
var e : entry_t;
begin
  e := hit_entry(l, found);
  return found;
end;

function free_entries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if !wcb[e].valid then n := n + 1; end;
  end;
  return n;
end;

function needed(e : entry_t) : boolean;
begin
  return wcb[e].valid
         & (all_bytes(wcb[e].bv)
            | free_entries() <= 1
            | (drain.valid & wcb[e].epoch >= drain.epoch));
end;

-- the next SRAM edge goes to the write-back ahead of a read
function writeback_priority() : boolean;
begin
  if wb.state != WB_READ & wb.state != WB_WRITE then return false; end;
  if wcb_full() then return true; end;
  return VARIANT != NO_SRAM_PATIENCE & wb.lost >= PATIENCE;
end;

function line_blocked(l : line_t) : boolean;
begin
  for e : entry_t do
    if VARIANT != NO_LINE_BLOCK & VARIANT != SECOND_ENTRY & under_writeback(e) & wcb[e].line = l then
      return true;
    end;
    -- A needed write-back kept from starting by writes to its line for
    -- PATIENCE cycles holds those writes back, so that it can start.
    if VARIANT != NO_START_PATIENCE & start_wait >= PATIENCE & wb.state = WB_IDLE
       & needed(e) & wcb[e].line = l then
      return true;
    end;
  end;
  return false;
end;

-- heads are registered: a request is eligible from the cycle after it lands
function eligible(p : port_t) : boolean;
var r : request_t;
var pending_allocation : 0..1;
begin
  if queue[p].fill = 0 then return false; end;
  r := queue[p].slot[0];
  if r.op = READ then
    return !writeback_priority();
  end;
  if line_blocked(r.line) then return false; end;
  if line_in_wcb(r.line) then return true; end;
  if is_write_in_sa() & sa.request.line = r.line then return true; end;
  pending_allocation := 0;
  if is_write_in_sa() & !sa.hit then pending_allocation := 1; end;
  return free_entries() > pending_allocation;
end;

-- round robin, 2 means no grant
function granted_port() : 0..2;
var first : port_t;
begin
  first := 1 - last_port;
  if eligible(first) then return first; end;
  if eligible(1 - first) then return 1 - first; end;
  return 2;
end;

function start_allowed(e : entry_t) : boolean;
var g : 0..2;
var r : request_t;
begin
  if wb.state != WB_IDLE | !wcb[e].valid then return false; end;
  if VARIANT = NO_START_COMPARE then return true; end;
  if is_write_in_sa() & sa.request.line = wcb[e].line then return false; end;
  g := granted_port();
  if g != 2 then
    r := queue[g].slot[0];
    if r.op = WRITE & r.line = wcb[e].line then return false; end;
  end;
  return true;
end;

function needed_start_possible() : boolean;
begin
  for e : entry_t do
    if needed(e) & start_allowed(e) then return true; end;
  end;
  return false;
end;

-- entry to start at this edge, ENTRIES for none
function start_entry() : 0..ENTRIES;
begin
  for e : entry_t do
    if needed(e) & start_allowed(e) then return e; end;
  end;
  return ENTRIES;
end;

function needed_waiting() : boolean;
begin
  for e : entry_t do
    if needed(e) then return true; end;
  end;
  return false;
end;

-- compare of the granted head with the entries and the write in SA, and
-- for a missing write the first entry free after the write in SA
procedure compare_head(r : request_t; var hit : boolean; var index : entry_t);
var found : boolean;
var target : entry_t;
begin
  if r.op = READ then
    target := read_hit(r.line, found);
    if VARIANT = NO_SA_COMPARE then
      hit := found;
      index := target;
      return;
    end;
  else
    target := hit_entry(r.line, found);
  end;
  if is_write_in_sa() & sa.request.line = r.line then
    found := true;
    target := sa.entry;
  end;
  if found | r.op = READ then
    hit := found;
    index := target;
    return;
  end;
  hit := false;
  for e : entry_t do
    if !found & !wcb[e].valid & !(is_write_in_sa() & !sa.hit & sa.entry = e) then
      found := true;
      target := e;
    end;
  end;
  assert found "write granted with no free entry";
  index := target;
end;

-- XQ takes a credit as it loads a request
function choice_ok(p : port_t; c : choice_t) : boolean;
begin
  if c = 0 then return true; end;
  if c = 1 then return FENCES & !fence.valid; end;
  if CREDITS & c >= 4 & c % 2 = 0 then return false; end;
  return credit[p] > 0;
end;

-- A partial write covers byte 0 from the local port and byte 1 from the
-- remote port. Local writes store ones and remote writes zeros, so a lost or
-- misplaced write shows wherever the ports meet on a line.
function decode(p : port_t; c : choice_t) : request_t;
var r : request_t;
begin
  undefine r;
  if c < 4 then
    r.op := READ;
    r.line := (c - 2) % LINES;
    return r;
  end;
  r.op := WRITE;
  r.line := ((c - 4) / 2) % LINES;
  for i : byte_t do
    r.be[i] := (c % 2) = 1 | i = p;
    if r.be[i] then r.data[i] := FENCES | p = 0; end;
  end;
  return r;
end;

-- oldest epoch the bank holds, as its report register will take it
function bank_held() : epoch_reg_t;
var h : epoch_reg_t;
begin
  h.valid := false;
  h.epoch := 0;
  for p : port_t do
    for s : slot_t do
      if s < queue[p].fill & queue[p].slot[s].op = WRITE then
        h.epoch := older(h.epoch, queue[p].slot[s].epoch);
        h.valid := true;
      end;
    end;
  end;
  if is_write_in_sa() then
    h.epoch := older(h.epoch, sa.request.epoch);
    h.valid := true;
  end;
  for e : entry_t do
    if wcb[e].valid then
      h.epoch := older(h.epoch, wcb[e].epoch);
      h.valid := true;
    end;
  end;
  if !h.valid then undefine h.epoch; end;
  return h;
end;

function bus_epoch(p : port_t) : rel_t;
begin
  if xq[p].valid & xq[p].request.op = WRITE then return xq[p].request.epoch; end;
  return 0;
end;

function history_used() : 1..HISTORY;
begin
  if VARIANT = CURRENT_EPOCH_ONLY then return 1; end;
  if VARIANT = SHORT_HISTORY then return HISTORY - 1; end;
  return HISTORY;
end;

function fence_passed() : boolean;
var oldest : rel_t;
begin
  oldest := 0;
  if report_top.valid then oldest := report_top.epoch; end;
  for p : port_t do
    oldest := older(oldest, bus_epoch(p));
    for a : age_t do
      if a + 1 < history_used() then
        oldest := older(oldest, bus_past[p][a]);
      end;
    end;
  end;
  return oldest < fence.epoch;
end;

-- every write that passed XQ with an epoch up to the fence's is in the SRAM
function fence_covered() : boolean;
begin
  for p : port_t do
    if xq[p].valid & xq[p].request.op = WRITE & xq[p].request.epoch >= fence.epoch then
      return false;
    end;
    for s : slot_t do
      if s < queue[p].fill & queue[p].slot[s].op = WRITE & queue[p].slot[s].epoch >= fence.epoch then
        return false;
      end;
    end;
  end;
  if is_write_in_sa() & sa.request.epoch >= fence.epoch then return false; end;
  for e : entry_t do
    if wcb[e].valid & wcb[e].oldest >= fence.epoch then return false; end;
  end;
  return true;
end;

procedure age(var r : rel_t);
begin
  assert r < MAX_REL "epoch window exceeded";
  r := r + 1;
end;

-- E advances: every stored epoch moves one further from it
procedure advance_epoch();
begin
  for p : port_t do
    if xq[p].valid & xq[p].request.op = WRITE then age(xq[p].request.epoch); end;
    for s : slot_t do
      if s < queue[p].fill & queue[p].slot[s].op = WRITE then age(queue[p].slot[s].epoch); end;
    end;
    for a : age_t do
      age(bus_past[p][a]);
    end;
  end;
  if is_write_in_sa() then age(sa.request.epoch); end;
  for e : entry_t do
    if wcb[e].valid then
      age(wcb[e].epoch);
      age(wcb[e].oldest);
    end;
  end;
  if report_bank.valid then age(report_bank.epoch); end;
  if report_top.valid then age(report_top.epoch); end;
  if drain_top.valid then age(drain_top.epoch); end;
  if drain.valid then age(drain.epoch); end;
  age(fence.epoch);
end;

-- CLOCK EDGE

-- Both ports may load XQ at the same edge, so that their requests land
-- together and meet at the arbiter.
ruleset local_choice : choice_t; remote_choice : choice_t do
rule "clock edge"
  choice_ok(0, local_choice) & choice_ok(1, remote_choice)
  & !(local_choice = 1 & remote_choice = 1)
==>
var
  start_choice : 0..ENTRIES;
  grant       : 0..2;
  granted     : request_t;
  granted_hit : boolean;
  granted_entry : entry_t;
  choice      : array [port_t] of choice_t;
  found       : boolean;
  target      : entry_t;
  old_wcb     : array [entry_t] of wcb_entry_t;
  old_sram    : array [line_t] of bits_t;
  old_sa      : sa_t;
  old_wb      : wb_t;
  old_pulse   : array [port_t] of boolean;
  held        : epoch_reg_t;
  bus_now     : array [port_t] of rel_t;
  old_past    : array [age_t] of rel_t;
  freed       : boolean;
  progress    : boolean;
  work        : boolean;
  start_wait_next : patience_t;
  read_data   : bits_t;
  fence_done  : boolean;
  new_fence   : boolean;
begin
  choice[0] := local_choice;
  choice[1] := remote_choice;

  -- DECISIONS FROM THE CURRENT CYCLE
  start_choice := start_entry();
  -- Both heads are compared with every entry and with the write in SA, and
  -- the grant selects one result.
  grant := granted_port();
  if grant != 2 then
    granted := queue[grant].slot[0];
    compare_head(granted, granted_hit, granted_entry);
  else
    undefine granted;
  end;
  for p : port_t do
    bus_now[p] := bus_epoch(p);
  end;
  held := bank_held();
  fence_done := fence.valid & fence_passed();
  if fence_done then
    assert fence_covered() "fence completed early";
  end;
  work := wb.state != WB_IDLE | needed_waiting();
  if wb.state = WB_IDLE & needed_waiting() & !needed_start_possible() then
    if start_wait < PATIENCE then start_wait_next := start_wait + 1; else start_wait_next := PATIENCE; end;
  else
    start_wait_next := 0;
  end;
  old_wcb := wcb;
  old_sram := sram;
  old_sa := sa;
  old_wb := wb;
  old_pulse := credit_pulse;
  progress := false;
  freed := false;

  -- RD: a read in SA takes the hit entry's bytes over the SRAM's
  if old_sa.valid & old_sa.request.op = READ then
    for i : byte_t do
      if old_sa.hit & old_wcb[old_sa.entry].bv[i] then
        read_data[i] := old_wcb[old_sa.entry].data[i];
      else
        read_data[i] := old_sa.raw[i];
      end;
    end;
    assert read_data = old_sa.expect "read returned stale data";
  end;

  -- SRAM EDGE
  -- A read granted in this cycle owns the edge. A write-back operation
  -- prepared at an earlier edge goes only when no read is granted.
  if grant != 2 & granted.op = READ then
    if old_wb.state = WB_READ | old_wb.state = WB_WRITE then
      if wb.lost < PATIENCE then wb.lost := wb.lost + 1; end;
    end;
  elsif old_wb.state = WB_READ then
    wb.old := old_sram[old_wcb[old_wb.entry].line];
    wb.state := WB_RD;
    wb.lost := 0;
    progress := true;
  elsif old_wb.state = WB_WRITE then
    sram[old_wcb[old_wb.entry].line] := old_wb.merged;
    freed := true;
    progress := true;
  end;

  -- WRITE-BACK MERGE STEPS
  if old_wb.state = WB_RD then
    wb.state := WB_MERGE;
    progress := true;
  elsif old_wb.state = WB_MERGE then
    for i : byte_t do
      if old_wcb[old_wb.entry].bv[i] then
        wb.merged[i] := old_wcb[old_wb.entry].data[i];
      else
        wb.merged[i] := old_wb.old[i];
      end;
    end;
    wb.state := WB_WRITE;
    progress := true;
  end;

  -- RD: the write in SA merges or allocates at its registered index
  if old_sa.valid & old_sa.request.op = WRITE then
    target := old_sa.entry;
    -- A merge into an entry freed since the compare sets no valid bit, so
    -- its bytes are lost.
    if old_sa.hit & !old_wcb[target].valid then
      undefine wcb[target];
      wcb[target].valid := false;
    elsif old_sa.hit then
      for i : byte_t do
        if old_sa.request.be[i] then
          wcb[target].data[i] := old_sa.request.data[i];
          wcb[target].bv[i] := true;
        end;
      end;
      if VARIANT = NEWEST_ENTRY_EPOCH then
        wcb[target].epoch := old_sa.request.epoch;
      else
        wcb[target].epoch := older(wcb[target].epoch, old_sa.request.epoch);
      end;
      wcb[target].oldest := older(wcb[target].oldest, old_sa.request.epoch);
    else
      assert !old_wcb[target].valid "write allocated a busy entry";
      wcb[target].valid := true;
      wcb[target].line := old_sa.request.line;
      wcb[target].epoch := old_sa.request.epoch;
      wcb[target].oldest := old_sa.request.epoch;
      for i : byte_t do
        wcb[target].bv[i] := old_sa.request.be[i];
        if old_sa.request.be[i] then
          wcb[target].data[i] := old_sa.request.data[i];
        else
          undefine wcb[target].data[i];
        end;
      end;
    end;
  end;

  -- The valid clear of a finished write-back wins over a merge at the same edge.
  if freed then
    undefine wcb[old_wb.entry];
    wcb[old_wb.entry].valid := false;
    undefine wb;
    wb.state := WB_IDLE;
    wb.lost := 0;
  end;

  -- WRITE-BACK START
  if start_choice < ENTRIES then
    wb.entry := start_choice;
    wb.lost := 0;
    if all_bytes(old_wcb[start_choice].bv) then
      wb.merged := old_wcb[start_choice].data;
      wb.state := WB_WRITE;
    else
      wb.state := WB_READ;
    end;
    progress := true;
  end;
  start_wait := start_wait_next;

  -- ARBITER INTO SA
  undefine sa;
  sa.valid := false;
  if grant != 2 then
    if !CREDITS then
      assert granted.seq = grant_seq[grant] "requests of one port reordered";
      grant_seq[grant] := (grant_seq[grant] + 1) % (QUEUE_DEPTH + 1);
    end;
    sa.valid := true;
    sa.port := grant;
    sa.request := granted;
    sa.hit := granted_hit;
    if granted_hit | granted.op = WRITE then sa.entry := granted_entry; end;
    if granted.op = READ then
      sa.raw := old_sram[granted.line];
      sa.expect := golden[granted.line];
    else
      for i : byte_t do
        if granted.be[i] then golden[granted.line][i] := granted.data[i]; end;
      end;
    end;
    last_port := grant;
    for s : slot_t do
      if s + 1 < queue[grant].fill then
        queue[grant].slot[s] := queue[grant].slot[s + 1];
      end;
    end;
    undefine queue[grant].slot[queue[grant].fill - 1];
    queue[grant].fill := queue[grant].fill - 1;
  end;

  -- LANDING REGISTERS AND CREDITS
  for p : port_t do
    if xq[p].valid then
      assert queue[p].fill < QUEUE_DEPTH "input queue overflow";
      queue[p].slot[queue[p].fill] := xq[p].request;
      queue[p].fill := queue[p].fill + 1;
    end;
    if VARIANT = EARLY_CREDIT then
      credit_pulse[p] := xq[p].valid;
    else
      credit_pulse[p] := grant = p;
    end;
    if old_pulse[p] then
      assert credit[p] < QUEUE_DEPTH "credit above queue depth";
      credit[p] := credit[p] + 1;
    end;
  end;

  -- XQ
  new_fence := false;
  for p : port_t do
    undefine xq[p];
    xq[p].valid := false;
    if choice[p] = 1 then new_fence := true; end;
    if choice[p] >= 2 then
      xq[p].valid := true;
      xq[p].request := decode(p, choice[p]);
      -- the order check is left to the other configurations
      if !CREDITS then
        xq[p].request.seq := next_seq[p];
        next_seq[p] := (next_seq[p] + 1) % (QUEUE_DEPTH + 1);
      end;
      if xq[p].request.op = WRITE then xq[p].request.epoch := 0; end;
      credit[p] := credit[p] - 1;
    end;
  end;

  -- EPOCH REPORT AND HOME AGENT
  report_top := report_bank;
  report_bank := held;
  for p : port_t do
    old_past := bus_past[p];
    for a : age_t do
      if a = 0 then
        bus_past[p][a] := bus_now[p];
      else
        bus_past[p][a] := old_past[a - 1];
      end;
    end;
  end;
  if fence_done then
    undefine fence;
    fence.valid := false;
  end;
  drain := drain_top;
  if new_fence then
    fence.valid := true;
    fence.epoch := 0;
    advance_epoch();
  end;
  drain_top := fence;

  -- STARVATION COUNT
  if work & !progress then
    if stall <= STALL_LIMIT then stall := stall + 1; end;
  else
    stall := 0;
  end;
end;
end;

-- RESET STATE

startstate "reset"
begin
  undefine xq;
  undefine queue;
  undefine sa;
  undefine wcb;
  undefine wb;
  undefine fence;
  undefine drain_top;
  undefine drain;
  undefine report_bank;
  undefine report_top;
  for p : port_t do
    xq[p].valid := false;
    credit[p] := (VARIANT = THREE_CREDITS ? QUEUE_DEPTH - 1 : QUEUE_DEPTH);
    credit_pulse[p] := false;
    queue[p].fill := 0;
    for a : age_t do
      bus_past[p][a] := 0;
    end;
    next_seq[p] := 0;
    grant_seq[p] := 0;
  end;
  last_port := 1;
  sa.valid := false;
  for e : entry_t do
    wcb[e].valid := false;
  end;
  wb.state := WB_IDLE;
  wb.lost := 0;
  start_wait := 0;
  fence.valid := false;
  drain_top.valid := false;
  drain.valid := false;
  report_bank.valid := false;
  report_top.valid := false;
  for l : line_t do
    for i : byte_t do
      sram[l][i] := false;
      golden[l][i] := false;
    end;
  end;
  stall := 0;
end;

-- PROPERTIES

invariant "one entry per line"
  forall a : entry_t do
    forall b : entry_t do
      (a != b & wcb[a].valid & wcb[b].valid) -> wcb[a].line != wcb[b].line
    end
  end;

-- with no write between SA and the WCB, the WCB over the SRAM holds every acknowledged write
invariant "acknowledged write lost"
  is_write_in_sa()
  | forall l : line_t do
      forall i : byte_t do
        exists e : entry_t do
          wcb[e].valid & wcb[e].line = l & wcb[e].bv[i] & wcb[e].data[i] = golden[l][i]
        end
        | (!(exists e : entry_t do wcb[e].valid & wcb[e].line = l & wcb[e].bv[i] end)
           & sram[l][i] = golden[l][i])
      end
    end;

invariant "write-back starved"
  stall <= STALL_LIMIT;

-- at four entries a port lacks a credit only while the bank holds a request back
invariant "credit loop longer than the queue"
  !CREDITS
  | forall p : port_t do
      credit[p] = 0 -> queue[p].fill >= 2
    end;

liveness "fence completes"
  !fence.valid;

liveness "bank drains"
  forall e : entry_t do !wcb[e].valid end
  & queue[0].fill = 0 & queue[1].fill = 0 & !sa.valid;
