-- Message model of the slice: ports, link unit, crossbar, home agent and one bank.

const
  VARIANT      : 0;    -- 0 is the design, others are broken on purpose
  RESETS       : false;  -- true: link and core resets, remote traffic only

  LINES        : 1;
  BYTES        : 2;
  ENTRIES      : 2;
  TAGS         : (RESETS ? 2 : 1);  -- outstanding requests per port
  BANK_CREDITS : 1;
  LINK_DEPTH   : (RESETS ? 2 : 1);  -- receive FIFO, in flits
  TX_DEPTH     : (RESETS ? 2 : 1);  -- transmit FIFO and adapter buffer, in responses
  WIRE         : (RESETS ? 3 : 2);  -- flits or events on a link wire at once
  PATIENCE     : 2;
  MAX_REL      : 3;
  RESPONSES    : 2;    -- bank response queue per port

  -- BROKEN VARIANTS
  NO_LINE_BLOCK     : 1;
  EARLY_LINK_UP     : 2;
  NO_STALE_DRAIN    : 3;
  NO_PATIENCE       : 4;
  ADAPTER_KEEPS_CREDITS : 5;
  ENTRY_EPOCH_LAST  : 6;

type
  port_t    : 0..1;                  -- 0 local, 1 remote
  tag_t     : 0..TAGS-1;
  line_t    : 0..LINES-1;
  byte_t    : 0..BYTES-1;
  entry_t   : 0..ENTRIES-1;
  rel_t     : 0..MAX_REL;            -- E minus the epoch
  bits_t    : array [byte_t] of boolean;
  op_t      : enum { READ, WRITE, FENCE };

  request_t : record
    op    : op_t;
    tag   : tag_t;
    line  : line_t;
    be    : bits_t;
    data  : bits_t;
    epoch : rel_t;
    seq   : boolean;                 -- check only
  end;

  response_t : record
    op  : op_t;
    tag : tag_t;
  end;

  -- slice to adapter wire, in order
  event_kind_t : enum { EV_CREDIT, EV_RESPONSE, EV_LINK_DOWN, EV_LINK_UP };
  event_t : record
    kind     : event_kind_t;
    response : response_t;
  end;

  -- adapter to slice wire, in order
  flit_kind_t : enum { FL_REQUEST, FL_TX_CREDIT };
  flit_t : record
    kind    : flit_kind_t;
    request : request_t;
  end;

  outstanding_t : record
    valid : boolean;
    op    : op_t;
  end;

  wcb_entry_t : record
    valid  : boolean;
    line   : line_t;
    data   : bits_t;
    bv     : bits_t;
    epoch  : rel_t;
    oldest : rel_t;                  -- check only
  end;

  wb_state_t : enum { WB_IDLE, WB_WAIT_READ, WB_WAIT_WRITE };
  sram_op_t  : enum { SRAM_READ, SRAM_WRITE };

  sram_request_t : record
    valid : boolean;
    op    : sram_op_t;
    line  : line_t;
    data  : bits_t;
  end;

  sram_reply_t : record
    valid : boolean;
    op    : sram_op_t;
    data  : bits_t;
  end;

  fence_t : record
    valid : boolean;
    epoch : rel_t;
    tag   : tag_t;
  end;

var
  -- LOCAL REQUESTER AND ADAPTER
  local_out       : array [tag_t] of outstanding_t;
  adapter_out     : array [tag_t] of outstanding_t;
  adapter_up      : boolean;
  adapter_credits : 0..LINK_DEPTH;
  adapter_fill    : 0..TX_DEPTH;       -- responses held in its receive buffer
  adapter_returns : 0..TX_DEPTH;       -- transmit credits still to send
  to_slice        : array [0..WIRE-1] of flit_t;
  to_slice_count  : 0..WIRE;
  to_adapter      : array [0..WIRE-1] of event_t;
  to_adapter_count: 0..WIRE;

  -- LINK UNIT
  link_reset      : boolean;
  core_reset      : boolean;
  link_up         : boolean;
  rx_fifo         : array [0..LINK_DEPTH-1] of request_t;
  rx_fill         : 0..LINK_DEPTH;
  rx_returns      : 0..2*LINK_DEPTH;   -- receive credits crossing to the link side, room for a stale flit
  tx_fifo         : array [0..TX_DEPTH-1] of response_t;
  tx_fill         : 0..TX_DEPTH;
  tx_reserved     : 0..TX_DEPTH;
  tx_credits      : 0..TX_DEPTH;

  -- CORE: REMOTE PORT, CROSSBAR, HOME AGENT
  remote_admitted : 0..2*TAGS;
  remote_discard  : boolean;           -- responses of admitted requests are dropped
  bank_credit     : array [port_t] of 0..BANK_CREDITS;
  credit_return   : array [port_t] of 0..BANK_CREDITS;
  request_queue   : array [port_t] of array [0..BANK_CREDITS-1] of request_t;
  request_fill    : array [port_t] of 0..BANK_CREDITS;
  fence           : array [port_t] of fence_t;
  next_seq       : array [port_t] of boolean;

  -- BANK
  response_queue  : array [port_t] of array [0..RESPONSES-1] of response_t;
  response_fill   : array [port_t] of 0..RESPONSES;
  wcb             : array [entry_t] of wcb_entry_t;
  wb_state        : wb_state_t;
  wb_entry        : entry_t;
  wb_wait         : 0..PATIENCE+1;
  sram_request    : sram_request_t;
  sram_reply      : sram_reply_t;
  sram            : array [line_t] of bits_t;

  -- CHECK STATE
  golden          : array [line_t] of bits_t;
  grant_seq       : array [port_t] of boolean;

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

function wcb_full() : boolean;
begin
  for e : entry_t do
    if !wcb[e].valid then return false; end;
  end;
  return true;
end;

function entry_of(l : line_t; var found : boolean) : entry_t;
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

function under_writeback(l : line_t) : boolean;
begin
  return wb_state != WB_IDLE & wcb[wb_entry].line = l;
end;

function drain_needed(e : entry_t) : boolean;
begin
  for p : port_t do
    if fence[p].valid & wcb[e].epoch >= fence[p].epoch then return true; end;
  end;
  return false;
end;

function needed(e : entry_t) : boolean;
begin
  return wcb[e].valid & (all_bytes(wcb[e].bv) | wcb_full() | drain_needed(e));
end;

function writeback_pending() : boolean;
begin
  if wb_state != WB_IDLE then return true; end;
  for e : entry_t do
    if needed(e) then return true; end;
  end;
  return false;
end;

-- A port writes the same value every time (local ones, remote zeros), over
-- byte 0 (local) or byte 1 (remote), or over the whole line.
function make_request(p : port_t; t : tag_t; c : 0..5) : request_t;
var r : request_t;
begin
  undefine r;
  r.tag := t;
  r.seq := next_seq[p];
  if c < 2 then
    r.op := READ;
    r.line := c % LINES;
    return r;
  end;
  r.op := WRITE;
  r.line := ((c - 2) / 2) % LINES;
  for i : byte_t do
    r.be[i] := (c % 2) = 1 | i = p;
    if r.be[i] then r.data[i] := p = 0; end;
  end;
  r.epoch := 0;
  return r;
end;

procedure age(var r : rel_t);
begin
  assert r < MAX_REL "epoch window exceeded";
  r := r + 1;
end;

-- a fence passes the crossbar: E advances, so every stored epoch ages
procedure take_fence(p : port_t; t : tag_t);
begin
  for q : port_t do
    for s : 0..BANK_CREDITS-1 do
      if s < request_fill[q] & request_queue[q][s].op = WRITE then age(request_queue[q][s].epoch); end;
    end;
    if fence[q].valid then age(fence[q].epoch); end;
  end;
  for e : entry_t do
    if wcb[e].valid then
      age(wcb[e].epoch);
      age(wcb[e].oldest);
    end;
  end;
  fence[p].valid := true;
  fence[p].epoch := 1;
  fence[p].tag := t;
end;

-- a fence waits at its port while the oldest live epoch is MAX_REL behind E
function epoch_room() : boolean;
begin
  for q : port_t do
    if fence[q].valid & fence[q].epoch >= MAX_REL then return false; end;
  end;
  return true;
end;

procedure send_to_adapter(kind : event_kind_t; r : response_t);
begin
  assert to_adapter_count < WIRE "slice to adapter wire overflow";
  to_adapter[to_adapter_count].kind := kind;
  if kind = EV_RESPONSE then
    to_adapter[to_adapter_count].response := r;
  end;
  to_adapter_count := to_adapter_count + 1;
end;

procedure pop_to_adapter();
begin
  for i : 0..WIRE-1 do
    if i + 1 < to_adapter_count then to_adapter[i] := to_adapter[i + 1]; end;
  end;
  undefine to_adapter[to_adapter_count - 1];
  to_adapter_count := to_adapter_count - 1;
end;

procedure pop_to_slice();
begin
  for i : 0..WIRE-1 do
    if i + 1 < to_slice_count then to_slice[i] := to_slice[i + 1]; end;
  end;
  undefine to_slice[to_slice_count - 1];
  to_slice_count := to_slice_count - 1;
end;

-- reset of the link unit as a whole, from either domain
procedure clear_link_unit();
var none : response_t;
begin
  undefine none;
  undefine rx_fifo;
  undefine tx_fifo;
  rx_fill := 0;
  rx_returns := 0;
  tx_fill := 0;
  tx_reserved := 0;
  tx_credits := 0;
  if link_up then
    link_up := false;
    send_to_adapter(EV_LINK_DOWN, none);
  end;
end;

procedure respond(p : port_t; r : response_t);
begin
  assert response_fill[p] < RESPONSES "bank response queue overflow";
  response_queue[p][response_fill[p]] := r;
  response_fill[p] := response_fill[p] + 1;
end;

-- LOCAL REQUESTER

ruleset t : tag_t; c : 0..5 do
rule "local request"
  !RESETS & !core_reset & !local_out[t].valid & bank_credit[0] > 0
==>
begin
  local_out[t].valid := true;
  local_out[t].op := (c < 2 ? READ : WRITE);
  request_queue[0][request_fill[0]] := make_request(0, t, c);
  request_fill[0] := request_fill[0] + 1;
  bank_credit[0] := bank_credit[0] - 1;
  next_seq[0] := !next_seq[0];
end;
end;

ruleset t : tag_t do
rule "local fence"
  !RESETS & !core_reset & !local_out[t].valid & !fence[0].valid & epoch_room()
==>
begin
  local_out[t].valid := true;
  local_out[t].op := FENCE;
  take_fence(0, t);
end;
end;

rule "local response"
  !core_reset & response_fill[0] > 0
==>
var r : response_t;
begin
  r := response_queue[0][0];
  assert local_out[r.tag].valid & local_out[r.tag].op = r.op "local response not expected";
  local_out[r.tag].valid := false;
  for i : 0..RESPONSES-1 do
    if i + 1 < response_fill[0] then response_queue[0][i] := response_queue[0][i + 1]; end;
  end;
  undefine response_queue[0][response_fill[0] - 1];
  response_fill[0] := response_fill[0] - 1;
end;

-- ADAPTER

-- with resets on, the adapter sends fences and whole-line writes only
ruleset t : tag_t; c : 0..6 do
rule "adapter sends request"
  (RESETS -> (c = 6 | c = 3)) & adapter_up & adapter_credits > 0 & !adapter_out[t].valid & to_slice_count < WIRE
==>
var f : flit_t;
begin
  undefine f;
  f.kind := FL_REQUEST;
  if c = 6 then
    f.request.op := FENCE;
    f.request.tag := t;
  else
    f.request := make_request(1, t, c);
    undefine f.request.seq;
  end;
  adapter_out[t].valid := true;
  adapter_out[t].op := f.request.op;
  to_slice[to_slice_count] := f;
  to_slice_count := to_slice_count + 1;
  adapter_credits := adapter_credits - 1;
end;
end;

rule "adapter returns transmit credit"
  adapter_up & adapter_returns > 0 & to_slice_count < WIRE
==>
begin
  to_slice[to_slice_count].kind := FL_TX_CREDIT;
  to_slice_count := to_slice_count + 1;
  adapter_returns := adapter_returns - 1;
end;

rule "adapter consumes response"
  adapter_fill > 0
==>
begin
  adapter_fill := adapter_fill - 1;
  if adapter_up then
    adapter_returns := adapter_returns + 1;
  end;
end;

rule "adapter receives event"
  to_adapter_count > 0
==>
var ev : event_t;
begin
  ev := to_adapter[0];
  pop_to_adapter();
  if ev.kind = EV_CREDIT then
    assert adapter_up "receive credit while link is down";
    assert adapter_credits < LINK_DEPTH "receive credits above buffer space";
    adapter_credits := adapter_credits + 1;
  elsif ev.kind = EV_RESPONSE then
    assert adapter_up "response while link is down";
    assert adapter_out[ev.response.tag].valid & adapter_out[ev.response.tag].op = ev.response.op
      "stale or unexpected response at the adapter";
    assert adapter_fill < TX_DEPTH "response with no buffer space";
    adapter_out[ev.response.tag].valid := false;
    adapter_fill := adapter_fill + 1;
  elsif ev.kind = EV_LINK_DOWN then
    assert adapter_up "link_up fell twice";
    adapter_up := false;
    if VARIANT != ADAPTER_KEEPS_CREDITS then
      adapter_credits := 0;
    end;
    adapter_returns := 0;
    for t : tag_t do
      adapter_out[t].valid := false;
      undefine adapter_out[t].op;
    end;
  else
    assert !adapter_up "link_up rose twice";
    adapter_up := true;
    adapter_returns := TX_DEPTH - adapter_fill;
  end;
end;

-- LINK UNIT

rule "slice receives flit"
  to_slice_count > 0
==>
var f : flit_t;
begin
  f := to_slice[0];
  pop_to_slice();
  -- flits and credits that arrive while link_up is low are ignored
  if link_up then
    if f.kind = FL_REQUEST then
      assert rx_fill < LINK_DEPTH "flit with no receive buffer space";
      rx_fifo[rx_fill] := f.request;
      rx_fill := rx_fill + 1;
    else
      assert tx_credits < TX_DEPTH "transmit credits above buffer space";
      tx_credits := tx_credits + 1;
    end;
  end;
end;

rule "slice returns receive credit"
  link_up & rx_returns > 0 & to_adapter_count < WIRE - 1
==>
var none : response_t;
begin
  undefine none;
  send_to_adapter(EV_CREDIT, none);
  rx_returns := rx_returns - 1;
end;

rule "slice sends response"
  link_up & tx_fill > 0 & tx_credits > 0 & to_adapter_count < WIRE - 1
==>
begin
  send_to_adapter(EV_RESPONSE, tx_fifo[0]);
  for i : 0..TX_DEPTH-1 do
    if i + 1 < tx_fill then tx_fifo[i] := tx_fifo[i + 1]; end;
  end;
  undefine tx_fifo[tx_fill - 1];
  tx_fill := tx_fill - 1;
  tx_credits := tx_credits - 1;
end;

-- link_up rises only after the adapter has seen it low and both wires are
-- empty. This stands for a minimum low time longer than the adapter round trip.
rule "link up"
  !link_reset & !core_reset & !link_up & to_adapter_count < WIRE
  & (VARIANT = NO_STALE_DRAIN | remote_admitted = 0)
  & (VARIANT = EARLY_LINK_UP | (to_slice_count = 0 & to_adapter_count = 0 & !adapter_up))
==>
var none : response_t;
begin
  undefine none;
  link_up := true;
  remote_discard := false;
  rx_returns := LINK_DEPTH;
  send_to_adapter(EV_LINK_UP, none);
end;

rule "link reset"
  RESETS & !link_reset & to_adapter_count < WIRE
==>
begin
  link_reset := true;
  clear_link_unit();
  if VARIANT != NO_STALE_DRAIN then
    remote_discard := remote_admitted > 0;
  end;
end;

rule "link reset ends"
  link_reset
==>
begin
  link_reset := false;
end;

-- CORE: REMOTE PORT

rule "remote admits request"
  !core_reset & link_up & rx_fill > 0 & tx_reserved + tx_fill < TX_DEPTH
  & (rx_fifo[0].op = FENCE -> (!fence[1].valid & epoch_room()))
  & (rx_fifo[0].op != FENCE -> bank_credit[1] > 0)
==>
var r : request_t;
begin
  r := rx_fifo[0];
  for i : 0..LINK_DEPTH-1 do
    if i + 1 < rx_fill then rx_fifo[i] := rx_fifo[i + 1]; end;
  end;
  undefine rx_fifo[rx_fill - 1];
  rx_fill := rx_fill - 1;
  rx_returns := rx_returns + 1;
  tx_reserved := tx_reserved + 1;
  remote_admitted := remote_admitted + 1;
  if r.op = FENCE then
    take_fence(1, r.tag);
  else
    r.seq := next_seq[1];
    next_seq[1] := !next_seq[1];
    request_queue[1][request_fill[1]] := r;
    request_fill[1] := request_fill[1] + 1;
    bank_credit[1] := bank_credit[1] - 1;
  end;
end;

rule "remote takes response"
  !core_reset & response_fill[1] > 0
==>
var r : response_t;
begin
  r := response_queue[1][0];
  for i : 0..RESPONSES-1 do
    if i + 1 < response_fill[1] then response_queue[1][i] := response_queue[1][i + 1]; end;
  end;
  undefine response_queue[1][response_fill[1] - 1];
  response_fill[1] := response_fill[1] - 1;
  assert remote_admitted > 0 "remote response with nothing admitted";
  remote_admitted := remote_admitted - 1;
  if !remote_discard then
    assert tx_reserved > 0 "remote response without a reservation";
    tx_reserved := tx_reserved - 1;
    tx_fifo[tx_fill] := r;
    tx_fill := tx_fill + 1;
  end;
end;

-- CROSSBAR CREDITS

ruleset p : port_t do
rule "bank credit returns"
  !core_reset & credit_return[p] > 0
==>
begin
  credit_return[p] := credit_return[p] - 1;
  assert bank_credit[p] < BANK_CREDITS "bank credit above queue depth";
  bank_credit[p] := bank_credit[p] + 1;
end;
end;

-- HOME AGENT

-- the home agent sees every write stamped at or before the fence, wherever it is
function fence_passed(p : port_t) : boolean;
begin
  for q : port_t do
    for s : 0..BANK_CREDITS-1 do
      if s < request_fill[q] & request_queue[q][s].op = WRITE
         & request_queue[q][s].epoch >= fence[p].epoch then
        return false;
      end;
    end;
  end;
  for e : entry_t do
    if wcb[e].valid & wcb[e].epoch >= fence[p].epoch then return false; end;
  end;
  return true;
end;

ruleset p : port_t do
rule "fence completes"
  !core_reset & fence[p].valid & fence_passed(p) & response_fill[p] < RESPONSES
==>
var r : response_t;
begin
  for e : entry_t do
    assert !(wcb[e].valid & wcb[e].oldest >= fence[p].epoch) "fence completed early";
  end;
  r.op := FENCE;
  r.tag := fence[p].tag;
  respond(p, r);
  undefine fence[p];
  fence[p].valid := false;
end;
end;

-- BANK

ruleset p : port_t do
rule "bank grants request"
  !core_reset & request_fill[p] > 0 & response_fill[p] < RESPONSES
  & (VARIANT = NO_PATIENCE | wb_wait < PATIENCE | !writeback_pending())
  & (request_queue[p][0].op = WRITE ->
       ((VARIANT = NO_LINE_BLOCK | !under_writeback(request_queue[p][0].line))
        & (exists e : entry_t do wcb[e].valid & wcb[e].line = request_queue[p][0].line end
           | !wcb_full())))
==>
var r : request_t;
var found : boolean;
var e : entry_t;
var rsp : response_t;
var data : bits_t;
begin
  r := request_queue[p][0];
  for i : 0..BANK_CREDITS-1 do
    if i + 1 < request_fill[p] then request_queue[p][i] := request_queue[p][i + 1]; end;
  end;
  undefine request_queue[p][request_fill[p] - 1];
  request_fill[p] := request_fill[p] - 1;
  credit_return[p] := credit_return[p] + 1;

  assert r.seq = grant_seq[p] "requests of one port reordered";
  grant_seq[p] := !grant_seq[p];

  if writeback_pending() & wb_wait <= PATIENCE then
    wb_wait := wb_wait + 1;
  end;

  e := entry_of(r.line, found);
  if r.op = READ then
    for i : byte_t do
      if found & wcb[e].bv[i] then data[i] := wcb[e].data[i]; else data[i] := sram[r.line][i]; end;
    end;
    assert data = golden[r.line] "read returned stale data";
  else
    if !found then
      found := false;
      for x : entry_t do
        if !found & !wcb[x].valid then
          found := true;
          e := x;
        end;
      end;
      wcb[e].valid := true;
      wcb[e].line := r.line;
      wcb[e].epoch := r.epoch;
      wcb[e].oldest := r.epoch;
      undefine wcb[e].data;
      for i : byte_t do wcb[e].bv[i] := false; end;
    end;
    for i : byte_t do
      if r.be[i] then
        wcb[e].data[i] := r.data[i];
        wcb[e].bv[i] := true;
        golden[r.line][i] := r.data[i];
      end;
    end;
    if VARIANT = ENTRY_EPOCH_LAST then
      wcb[e].epoch := r.epoch;
    else
      wcb[e].epoch := older(wcb[e].epoch, r.epoch);
    end;
    wcb[e].oldest := older(wcb[e].oldest, r.epoch);
  end;
  rsp.op := r.op;
  rsp.tag := r.tag;
  respond(p, rsp);
end;
end;

-- any entry may start its write-back, as the idle timer and slot rule allow
ruleset e : entry_t do
rule "write-back starts"
  !core_reset & wb_state = WB_IDLE & wcb[e].valid & !sram_request.valid
==>
begin
  wb_entry := e;
  wb_wait := 0;
  sram_request.valid := true;
  sram_request.line := wcb[e].line;
  if all_bytes(wcb[e].bv) then
    sram_request.op := SRAM_WRITE;
    sram_request.data := wcb[e].data;
    wb_state := WB_WAIT_WRITE;
  else
    sram_request.op := SRAM_READ;
    wb_state := WB_WAIT_READ;
  end;
end;
end;

rule "SRAM"
  sram_request.valid & !sram_reply.valid
==>
begin
  sram_reply.valid := true;
  sram_reply.op := sram_request.op;
  if sram_request.op = SRAM_READ then
    sram_reply.data := sram[sram_request.line];
  else
    sram[sram_request.line] := sram_request.data;
  end;
  undefine sram_request;
  sram_request.valid := false;
end;

rule "write-back takes SRAM reply"
  !core_reset & sram_reply.valid
==>
var merged : bits_t;
begin
  wb_wait := 0;
  if sram_reply.op = SRAM_READ then
    assert wb_state = WB_WAIT_READ "read data with no write-back waiting";
    assert !sram_request.valid "SRAM busy at merge";
    for i : byte_t do
      if wcb[wb_entry].bv[i] then merged[i] := wcb[wb_entry].data[i]; else merged[i] := sram_reply.data[i]; end;
    end;
    sram_request.valid := true;
    sram_request.op := SRAM_WRITE;
    sram_request.line := wcb[wb_entry].line;
    sram_request.data := merged;
    wb_state := WB_WAIT_WRITE;
  else
    assert wb_state = WB_WAIT_WRITE "write done with no write-back waiting";
    undefine wcb[wb_entry];
    wcb[wb_entry].valid := false;
    undefine wb_entry;
    wb_state := WB_IDLE;
  end;
  undefine sram_reply;
  sram_reply.valid := false;
end;

-- RESETS OF THE CORE DOMAIN

rule "core reset"
  RESETS & !core_reset & to_adapter_count < WIRE
==>
begin
  core_reset := true;
  clear_link_unit();
  remote_admitted := 0;
  remote_discard := false;
  undefine request_queue;
  undefine response_queue;
  undefine wcb;
  undefine fence;
  undefine sram_request;
  undefine sram_reply;
  for p : port_t do
    bank_credit[p] := BANK_CREDITS;
    credit_return[p] := 0;
    request_fill[p] := 0;
    response_fill[p] := 0;
    fence[p].valid := false;
    next_seq[p] := false;
    grant_seq[p] := false;
  end;
  for e : entry_t do wcb[e].valid := false; end;
  wb_state := WB_IDLE;
  undefine wb_entry;
  wb_wait := 0;
  sram_request.valid := false;
  sram_reply.valid := false;
  -- write-combining contents are lost in a core reset, so reads now owe the SRAM
  golden := sram;
  for t : tag_t do
    local_out[t].valid := false;
    undefine local_out[t].op;
  end;
end;

rule "core reset ends"
  core_reset
==>
begin
  core_reset := false;
end;

-- RESET STATE

startstate "reset"
begin
  undefine local_out;
  undefine adapter_out;
  undefine to_slice;
  undefine to_adapter;
  undefine rx_fifo;
  undefine tx_fifo;
  undefine request_queue;
  undefine response_queue;
  undefine fence;
  undefine wcb;
  undefine wb_entry;
  undefine sram_request;
  undefine sram_reply;
  for t : tag_t do
    local_out[t].valid := false;
    adapter_out[t].valid := false;
  end;
  adapter_up := false;
  adapter_credits := 0;
  adapter_fill := 0;
  adapter_returns := 0;
  to_slice_count := 0;
  to_adapter_count := 0;
  link_reset := false;
  core_reset := false;
  link_up := false;
  rx_fill := 0;
  rx_returns := 0;
  tx_fill := 0;
  tx_reserved := 0;
  tx_credits := 0;
  remote_admitted := 0;
  remote_discard := false;
  for p : port_t do
    bank_credit[p] := BANK_CREDITS;
    credit_return[p] := 0;
    request_fill[p] := 0;
    response_fill[p] := 0;
    fence[p].valid := false;
    next_seq[p] := false;
    grant_seq[p] := false;
  end;
  for e : entry_t do wcb[e].valid := false; end;
  wb_state := WB_IDLE;
  wb_wait := 0;
  sram_request.valid := false;
  sram_reply.valid := false;
  for l : line_t do
    for i : byte_t do
      sram[l][i] := false;
      golden[l][i] := false;
    end;
  end;
end;

-- PROPERTIES

invariant "one entry per line"
  forall a : entry_t do
    forall b : entry_t do
      (a != b & wcb[a].valid & wcb[b].valid) -> wcb[a].line != wcb[b].line
    end
  end;

invariant "acknowledged write lost"
  forall l : line_t do
    forall i : byte_t do
      exists e : entry_t do
        wcb[e].valid & wcb[e].line = l & wcb[e].bv[i] & wcb[e].data[i] = golden[l][i]
      end
      | (!(exists e : entry_t do wcb[e].valid & wcb[e].line = l & wcb[e].bv[i] end)
         & sram[l][i] = golden[l][i])
    end
  end;

invariant "write-back starved"
  wb_wait <= PATIENCE;

-- from every state, all requests and fences can be answered with the link up
liveness "requests answered"
  (forall t : tag_t do !local_out[t].valid & !adapter_out[t].valid end)
  & !fence[0].valid & !fence[1].valid & link_up & adapter_up;
