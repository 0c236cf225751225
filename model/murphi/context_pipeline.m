-- Ulua-FHR partition context pipeline: CAM lookup, read, update, write back

-- Sizes
-- A token is one XGEM fragment. It enters the lookup stage with its header
-- word B, so two tokens are at least two cycles apart (PLI = 0). The update
-- stage applies the whole fragment: a new page when it crosses one, and at
-- LF = 1 the frame end with its flow-table check and COMMIT or FREE.
const
  CONTEXTS: 2;
  PORT_IDS: 2;
  PAGES: 3;
  DESCS: 2;
  PAGE_QUEUE: 2;
  DESC_QUEUE: 1;
  CONTEXT_PAGES: 2;
  SEQ_MOD: 2;

-- Interlocks, each as the specification states it. run.sh builds one case
-- per interlock without it, and every case must fail.
  LOOKUP_SEES_PIPELINE: true;
  RECLAIM_IN_PIPELINE: true;

type
  ContextId: 0..CONTEXTS-1;
  PortId: 0..PORT_IDS-1;
  PageId: 0..PAGES-1;
  DescId: 0..DESCS-1;
  PageCount: 0..CONTEXT_PAGES;
  Seq: 0..SEQ_MOD-1;
  Owner: enum { QUEUE, CONTEXT, LINK };
  TokenKind: enum { FRAGMENT, RECLAIM };

  ContextState: record
    valid: boolean;
    port_id: PortId;
    pages: array[0..CONTEXT_PAGES-1] of PageId;
    count: PageCount;
    seq: Seq;
    bad: boolean;
  end;

  Token: record
    kind: TokenKind;
    port_id: PortId;
    last: boolean;
    new_page: boolean;
    good: boolean;
    seq: Seq;
    context: ContextId;
    single: boolean;
    dropped: boolean;
    work: ContextState;
  end;

  Stage: record
    full: boolean;
    token: Token;
  end;

var
  -- context table: CAM (valid, port ID) and contents
  table: array[ContextId] of ContextState;

  -- flow table, one flow per port ID here
  flow_valid: array[PortId] of boolean;
  flow_expected: array[PortId] of Seq;

  -- pre-granted pages and descriptors
  page_queue: array[0..PAGE_QUEUE-1] of PageId;
  page_queue_count: 0..PAGE_QUEUE;
  desc_queue: array[0..DESC_QUEUE-1] of DescId;
  desc_queue_count: 0..DESC_QUEUE;

  -- pipeline: the lookup stage works on the arriving token
  read: Stage;
  update: Stage;
  write: Stage;

  -- checker state
  page_owner: array[PageId] of Owner;
  page_context: array[PageId] of ContextId;
  desc_owner: array[DescId] of Owner;
  open_context: array[PortId] of ContextId;
  next_seq: array[PortId] of Seq;

-- Helpers

procedure ReleasePage(pg: PageId; c: ContextId);
begin
  assert page_owner[pg] = CONTEXT & page_context[pg] = c "page released by a context that does not hold it";
  page_owner[pg] := LINK;
  undefine page_context[pg];
end;

function TakePage(): PageId;
var pg: PageId;
begin
  pg := page_queue[0];
  for i: 0..PAGE_QUEUE-2 do
    if i + 1 < page_queue_count then
      page_queue[i] := page_queue[i+1];
    end;
  end;
  undefine page_queue[page_queue_count - 1];
  page_queue_count := page_queue_count - 1;
  assert page_owner[pg] = QUEUE "queued page not owned by the queue";
  return pg;
end;

function TakeDesc(): DescId;
var d: DescId;
begin
  d := desc_queue[0];
  undefine desc_queue[0];
  desc_queue_count := 0;
  assert desc_owner[d] = QUEUE "queued descriptor not owned by the queue";
  return d;
end;

-- Send FREE or COMMIT for every page of the working context
procedure EndContext(var work: ContextState; c: ContextId);
begin
  for i: 0..CONTEXT_PAGES-1 do
    if i < work.count then
      ReleasePage(work.pages[i], c);
    end;
  end;
  undefine work;
  work.valid := false;
end;

function CamHit(pid: PortId): boolean;
begin
  return exists c: ContextId do
    !isundefined(table[c].port_id) & table[c].valid & table[c].port_id = pid
  end;
end;

function CamIndex(pid: PortId): ContextId;
begin
  for c: ContextId do
    if !isundefined(table[c].port_id) then
      if table[c].valid & table[c].port_id = pid then return c; end;
    end;
  end;
  error "CAM miss";
end;

function OpenedBy(c: ContextId): boolean;
begin
  return exists pid: PortId do
    !isundefined(open_context[pid]) & open_context[pid] = c
  end;
end;

-- Context held by a token in the update or write-back stage for this port
-- ID, youngest first
function InFlight(pid: PortId; var c: ContextId): boolean;
begin
  if update.full & update.token.kind = FRAGMENT & !update.token.single
     & !update.token.dropped & update.token.port_id = pid then
    c := update.token.context;
    return true;
  end;
  if write.full & write.token.kind = FRAGMENT & !write.token.single
     & !write.token.dropped & write.token.port_id = pid then
    c := write.token.context;
    return true;
  end;
  return false;
end;

function Busy(c: ContextId): boolean;
begin
  return (update.full & !update.token.single & !update.token.dropped & update.token.context = c)
       | (write.full & !write.token.single & !write.token.dropped & write.token.context = c);
end;

-- Lookup stage: CAM match, or a free entry for a first fragment
procedure Lookup(var t: Token);
var found: boolean; c: ContextId;
begin
  t.single := false;
  t.dropped := false;
  if LOOKUP_SEES_PIPELINE then
    if InFlight(t.port_id, c) then
      cover "lookup finds its context in the pipeline" true;
      t.context := c;
      return;
    end;
  end;
  if CamHit(t.port_id) then
    t.context := CamIndex(t.port_id);
    return;
  end;

  assert isundefined(open_context[t.port_id]) "fragment missed the context open for its port ID";
  if t.last then
    t.single := true;
    return;
  end;

  found := false;
  for c: ContextId do
    if !found & !table[c].valid & !(LOOKUP_SEES_PIPELINE & Busy(c)) then
      t.context := c;
      found := true;
    end;
  end;
  if !found then
    cover "fragment dropped with every context in use" true;
    t.dropped := true;
    return;
  end;

  assert !OpenedBy(t.context) "context allocated twice";
  open_context[t.port_id] := t.context;
end;

-- Read stage: the table, or the previous token's working register when it
-- belongs to the same context
procedure Read(var t: Token);
begin
  if t.single | t.dropped then return; end;
  if write.full & !write.token.single & !write.token.dropped
     & write.token.context = t.context then
    cover "read takes the write-back stage's state" true;
    t.work := write.token.work;
  else
    t.work := table[t.context];
  end;

  if t.kind = RECLAIM then return; end;
  if !t.work.valid | isundefined(t.work.count) then
    -- first fragment, or the context ended just ahead of this one
    cover "fragment reopens a context that ended just ahead" t.work.valid = false & OpenedBy(t.context);
    undefine t.work;
    t.work.valid := true;
    t.work.port_id := t.port_id;
    t.work.count := 0;
    t.work.seq := t.seq;
    t.work.bad := false;
    if isundefined(open_context[t.port_id]) then
      open_context[t.port_id] := t.context;
    end;
  end;
  assert t.work.port_id = t.port_id "fragment read another port ID's context";
  assert !isundefined(open_context[t.port_id]) "fragment continues a context that was reclaimed";
  assert open_context[t.port_id] = t.context "fragment read a context not open for its port ID";
  undefine t.seq;
end;

-- Update stage: pages, frame end, reclaim
procedure UpdateContext(var t: Token);
var pg: PageId; d: DescId; c: ContextId; flow: PortId;
begin
  if t.dropped then return; end;

  if t.kind = RECLAIM then
    if t.work.valid & !isundefined(t.work.count) then
      cover "reclaim frees a context holding pages" t.work.count > 0;
      c := t.context;
      undefine open_context[t.work.port_id];
      EndContext(t.work, c);
    end;
    return;
  end;

  if t.single then
    -- a whole frame in one fragment needs no context
    if t.good & page_queue_count > 0 & desc_queue_count > 0 then
      pg := TakePage();
      d := TakeDesc();
      flow := t.port_id;
      flow_valid[flow] := true;
      flow_expected[flow] := (t.seq + 1) % SEQ_MOD;
      page_owner[pg] := LINK;
      desc_owner[d] := LINK;
    end;
    return;
  end;

  c := t.context;
  if t.new_page then
    if page_queue_count = 0 | t.work.count = CONTEXT_PAGES then
      t.work.bad := true;
    else
      pg := TakePage();
      page_owner[pg] := CONTEXT;
      page_context[pg] := c;
      t.work.pages[t.work.count] := pg;
      t.work.count := t.work.count + 1;
    end;
  end;

  if t.last then
    undefine open_context[t.port_id];
    if t.good & !t.work.bad & t.work.count > 0 & desc_queue_count > 0 then
      d := TakeDesc();
      cover "two-page frame committed" t.work.count = 2;
      desc_owner[d] := LINK;
      flow := t.port_id;
      flow_valid[flow] := true;
      flow_expected[flow] := (t.work.seq + 1) % SEQ_MOD;
    end;
    EndContext(t.work, c);
  end;
end;

procedure Update(var t: Token);
begin
  UpdateContext(t);
  undefine t.last;
  undefine t.new_page;
  undefine t.good;
  undefine t.seq;
end;

-- Write-back stage
procedure WriteBack(var t: Token);
begin
  if t.single | t.dropped then return; end;
  table[t.context] := t.work;
end;

-- Start

startstate "reset"
begin
  undefine table;
  undefine page_queue;
  undefine desc_queue;
  undefine read;
  undefine update;
  undefine write;
  undefine page_context;
  undefine open_context;
  undefine flow_expected;
  for c: ContextId do
    table[c].valid := false;
  end;
  for pid: PortId do
    flow_valid[pid] := false;
    next_seq[pid] := 0;
  end;
  read.full := false;
  update.full := false;
  write.full := false;
  page_queue_count := 0;
  desc_queue_count := 0;
  for pg: PageId do
    page_owner[pg] := LINK;
  end;
  for d: DescId do
    desc_owner[d] := LINK;
  end;
end;

-- Clock: one cycle. Every stage reads the tables as they were at the start
-- of the cycle, and the write-back stage writes them at its end.
procedure Clock(enter: boolean; t: Token);
var arriving: Token;
begin
  if enter then
    arriving := t;
    if t.kind = FRAGMENT then Lookup(arriving); end;
  end;
  if read.full then Read(read.token); end;
  if update.full then Update(update.token); end;
  if write.full then WriteBack(write.token); end;

  write := update;
  update := read;
  undefine read;
  read.full := enter;
  if enter then read.token := arriving; end;
end;

ruleset pid: PortId; last: boolean; new_page: boolean; good: boolean do
  rule "fragment"
    !read.full & (!last -> !good)
  ==>
  var t: Token;
  begin
    undefine t;
    t.kind := FRAGMENT;
    t.port_id := pid;
    t.last := last;
    t.new_page := new_page;
    if last then t.good := good; end;
    t.seq := next_seq[pid];
    if last then
      next_seq[pid] := (next_seq[pid] + 1) % SEQ_MOD;
    end;
    Clock(true, t);
  end;
end;

rule "idle cycle"
  true
==>
var t: Token;
begin
  undefine t;
  Clock(false, t);
end;

-- Age-out, page-cap reclaim and rx reset all end a context this way
ruleset c: ContextId do
  rule "reclaim a context"
    table[c].valid & (RECLAIM_IN_PIPELINE -> !read.full)
  ==>
  var t: Token; work: ContextState;
  begin
    if RECLAIM_IN_PIPELINE then
      undefine t;
      t.kind := RECLAIM;
      t.context := c;
      t.single := false;
      t.dropped := false;
      Clock(true, t);
    else
      work := table[c];
      undefine open_context[work.port_id];
      EndContext(work, c);
      table[c] := work;
    end;
  end;
end;

-- Top grants, lowest id first
rule "page granted"
  page_queue_count < PAGE_QUEUE & exists pg: PageId do page_owner[pg] = LINK end
==>
var found: boolean;
begin
  found := false;
  for pg: PageId do
    if !found & page_owner[pg] = LINK then
      page_queue[page_queue_count] := pg;
      page_queue_count := page_queue_count + 1;
      page_owner[pg] := QUEUE;
      found := true;
    end;
  end;
end;

rule "descriptor granted"
  desc_queue_count < DESC_QUEUE & exists d: DescId do desc_owner[d] = LINK end
==>
var found: boolean;
begin
  found := false;
  for d: DescId do
    if !found & desc_owner[d] = LINK then
      desc_queue[desc_queue_count] := d;
      desc_queue_count := desc_queue_count + 1;
      desc_owner[d] := QUEUE;
      found := true;
    end;
  end;
end;

-- Invariants

invariant "a page in a context is listed by that context once"
  forall pg: PageId do
    page_owner[pg] = CONTEXT ->
      (exists c: ContextId do
         (table[c].valid & !isundefined(table[c].count)
          & exists i: 0..CONTEXT_PAGES-1 do i < table[c].count & table[c].pages[i] = pg end)
       | (update.full & !update.token.single & !update.token.dropped
          & !isundefined(update.token.work.count)
          & exists i: 0..CONTEXT_PAGES-1 do i < update.token.work.count & update.token.work.pages[i] = pg end)
       | (write.full & !write.token.single & !write.token.dropped
          & !isundefined(write.token.work.count)
          & exists i: 0..CONTEXT_PAGES-1 do i < write.token.work.count & write.token.work.pages[i] = pg end)
      end)
  end;

invariant "one valid context per port ID"
  forall a: ContextId do forall b: ContextId do
    (a != b & table[a].valid & table[b].valid) -> table[a].port_id != table[b].port_id
  end end;

-- A page that no context, queue or link holds once the pipeline is empty
-- has leaked.
invariant "every page returns once the pipeline drains"
  (!read.full & !update.full & !write.full
   & forall c: ContextId do !table[c].valid end)
  -> forall pg: PageId do page_owner[pg] != CONTEXT end;
