-- Ulua-FHR partition-to-top link, page and descriptor ownership, timing wheel

-- Sizes
-- A descriptor lists one page here (eight in the design), so a section of two
-- pages takes D0 and D1 as a section of nine to sixteen pages does.
-- Port 0 runs the whole link: grants, queues, credits, the receive FIFO and
-- its write window, and the gap marks of its flow. Port 1 is seen only where
-- it meets port 0 in the top: it takes pages and descriptors from the same
-- pools, holds pages, and files one-page sections in the same wheel slots,
-- each COMMIT decoded in one step.
const
  PORTS: 2;
  PAGES: 3;
  DESCS: 3;
  SLOTS: 4;
  CREDITS: 2;
  WINDOW: 2;
  PAGE_QUEUE: 1;
  DESC_QUEUE: 2;
  QUOTA: 2;
  LAG_MAX: 2;
  SEQ_SPAN: 4;
  OUTBOX: 3;
  FULL_PORT: 0;
  OTHER_PORT: 1;

-- Protocol choices, each as the specification states it. run.sh builds one
-- case per choice with the earlier rule, and every case must fail.
  FREE_READS_DESC: true;
  TWO_PENDING_BITS: true;
  PREFETCH_FOLLOWS_APPEND: true;
  DECODE_AT_HEAD: true;
  COUNT_NAMED_DESC: true;
  APPEND_LAST: SLOTS - 1;

type
  Port: 0..PORTS-1;
  PageId: 0..PAGES-1;
  DescId: 0..DESCS-1;
  SlotIndex: 0..SLOTS-1;
  Rel: -1..7;
  Lag: -1..LAG_MAX;
  Seq: 0..SEQ_SPAN;
  Kind: enum { WRITE, DESC, COMMIT, FREE };
  FreeType: 0..2;
  Owner: enum { POOL, GRANTED, SECTION, SENT_COMMIT, FILED, SENT_FREE };
  Phase: enum { IDLE, ONE_PAGE, TWO_PAGES };

  Message: record
    kind: Kind;
    page: PageId;
    desc: DescId;
    continued: boolean;
    next: DescId;
    gap: boolean;
    slot: Rel;
    free_type: FreeType;
  end;

  Outbox: record
    count: 0..OUTBOX;
    entry: array[0..OUTBOX-1] of Message;
  end;

  LinkFifo: record
    count: 0..CREDITS;
    entry: array[0..CREDITS-1] of Message;
  end;

  PageQueue: record
    count: 0..PAGE_QUEUE;
    entry: array[0..PAGE_QUEUE-1] of PageId;
  end;

  DescQueue: record
    count: 0..DESC_QUEUE;
    entry: array[0..DESC_QUEUE-1] of DescId;
  end;

  Context: record
    phase: Phase;
    first_page: PageId;
    last_page: PageId;
    head: DescId;
    tail: DescId;
    seq: Seq;
  end;

  Descriptor: record
    page: PageId;
    continued: boolean;
    next: DescId;
    port: Port;
  end;

  WheelEntry: record
    count: 0..DESCS;
    head: DescId;
    tail: DescId;
  end;

var
  -- partitions
  context: array[Port] of Context;
  expected: array[Port] of Seq;
  generated: array[Port] of Seq;
  credits: array[Port] of 0..CREDITS;
  outbox: array[Port] of Outbox;
  page_queue: array[Port] of PageQueue;
  desc_queue: array[Port] of DescQueue;

  -- link receive FIFOs
  fifo: array[Port] of LinkFifo;

  -- allocators
  page_free: array[PageId] of boolean;
  desc_free: array[DescId] of boolean;
  pages_out: array[Port] of 0..PAGE_QUEUE;
  descs_out: array[Port] of 0..DESC_QUEUE;
  desc_out_bit: array[DescId] of boolean;
  pages_held: array[Port] of 0..PAGES;

  -- buffer and descriptor store
  word_written: array[PageId] of boolean;
  store: array[DescId] of Descriptor;

  -- wheel, list links and gap bits
  wheel: array[SlotIndex] of WheelEntry;
  link_next: array[DescId] of DescId;
  link_gap: array[DescId] of boolean;
  append_pending: array[Port] of boolean;
  release_pending: array[Port] of boolean;

  -- release engine
  prefetch: WheelEntry;
  walking: boolean;
  walk_desc: DescId;
  walk_left: 0..DESCS;
  walk_late: boolean;
  walk_position: 0..DESCS;

  -- time, relative to the next slot to be read
  lag: Lag;
  hold: 2..3;
  grace: 0..1;

  -- checker state
  page_owner: array[PageId] of Owner;
  page_port: array[PageId] of Port;
  desc_owner: array[DescId] of Owner;
  desc_port: array[DescId] of Port;
  page_counted: array[PageId] of boolean;
  desc_counted: array[DescId] of boolean;
  filed_slot: array[DescId] of Rel;
  filed_position: array[DescId] of 0..DESCS-1;
  section_seq: array[DescId] of Seq;

-- Helpers

-- Every slot behind the next one is treated alike, so -1 stands for all.
function RelMinusOne(r: Rel): Rel;
begin
  if r < 0 then return -1; end;
  return r - 1;
end;

-- The partition sends whenever it holds a credit. Link delay is left to
-- the top, which may decode any message late.
procedure Send(p: Port);
begin
  while outbox[p].count > 0 & credits[p] > 0 do
    assert fifo[p].count < CREDITS "link FIFO overflow";
    fifo[p].entry[fifo[p].count] := outbox[p].entry[0];
    fifo[p].count := fifo[p].count + 1;
    credits[p] := credits[p] - 1;
    for i: 0..OUTBOX-2 do
      outbox[p].entry[i] := outbox[p].entry[i+1];
    end;
    undefine outbox[p].entry[OUTBOX-1];
    outbox[p].count := outbox[p].count - 1;
  end;
end;

procedure PushOutbox(p: Port; m: Message);
begin
  assert outbox[p].count < OUTBOX "outbox overflow";
  outbox[p].entry[outbox[p].count] := m;
  outbox[p].count := outbox[p].count + 1;
  Send(p);
end;

procedure SendWrite(p: Port; page: PageId);
var m: Message;
begin
  undefine m;
  m.kind := WRITE;
  m.page := page;
  PushOutbox(p, m);
end;

procedure SendDesc(p: Port; d: DescId; page: PageId; continued: boolean; next: DescId);
var m: Message;
begin
  undefine m;
  m.kind := DESC;
  m.desc := d;
  m.page := page;
  m.continued := continued;
  if continued then m.next := next; end;
  PushOutbox(p, m);
end;

procedure SendCommit(p: Port; d: DescId; gap: boolean; slot: Rel);
var m: Message;
begin
  undefine m;
  m.kind := COMMIT;
  m.desc := d;
  m.gap := gap;
  m.slot := slot;
  PushOutbox(p, m);
end;

procedure SendFree(p: Port; free_type: FreeType; id: 0..7);
var m: Message;
begin
  undefine m;
  m.kind := FREE;
  m.free_type := free_type;
  if free_type = 0 then m.page := id; else m.desc := id; end;
  PushOutbox(p, m);
end;

function TakePage(p: Port): PageId;
var id: PageId;
begin
  id := page_queue[p].entry[0];
  for i: 0..PAGE_QUEUE-1 do
    if i + 1 < page_queue[p].count then
      page_queue[p].entry[i] := page_queue[p].entry[i+1];
    end;
  end;
  undefine page_queue[p].entry[page_queue[p].count - 1];
  page_queue[p].count := page_queue[p].count - 1;
  assert page_owner[id] = GRANTED & page_port[id] = p "queued page not granted to this port";
  page_owner[id] := SECTION;
  return id;
end;

function TakeDesc(p: Port): DescId;
var id: DescId;
begin
  id := desc_queue[p].entry[0];
  for i: 0..DESC_QUEUE-2 do
    if i + 1 < desc_queue[p].count then
      desc_queue[p].entry[i] := desc_queue[p].entry[i+1];
    end;
  end;
  undefine desc_queue[p].entry[desc_queue[p].count - 1];
  desc_queue[p].count := desc_queue[p].count - 1;
  assert desc_owner[id] = GRANTED & desc_port[id] = p "queued descriptor not granted to this port";
  desc_owner[id] := SECTION;
  return id;
end;

procedure FreePage(pg: PageId; p: Port; from: Owner);
begin
  assert !page_free[pg] "page freed twice";
  assert page_owner[pg] = from & page_port[pg] = p "page freed by a party that does not hold it";
  assert word_written[pg] "page freed before its WRITE reached the bank";
  assert !page_counted[pg] "page freed while still counted as granted";
  page_free[pg] := true;
  pages_held[p] := pages_held[p] - 1;
  page_owner[pg] := POOL;
  undefine page_port[pg];
  undefine word_written[pg];
end;

procedure FreeDesc(d: DescId; p: Port; from: Owner);
begin
  assert !desc_free[d] "descriptor freed twice";
  assert desc_owner[d] = from & desc_port[d] = p "descriptor freed by a party that does not hold it";
  desc_free[d] := true;
  desc_owner[d] := POOL;
  undefine desc_port[d];
  undefine store[d];
  undefine link_next[d];
  undefine link_gap[d];
  undefine filed_slot[d];
  undefine filed_position[d];
  undefine section_seq[d];
end;

-- A descriptor counts as used once, at the first message that names it.
procedure CountDescUsed(p: Port; d: DescId);
begin
  if COUNT_NAMED_DESC then
    if desc_out_bit[d] then
      desc_out_bit[d] := false;
      descs_out[p] := descs_out[p] - 1;
      desc_counted[d] := false;
    end;
  else
    assert descs_out[p] > 0 "descriptor count underflow";
    descs_out[p] := descs_out[p] - 1;
    desc_counted[d] := false;
  end;
end;

-- Free every page and descriptor of a section headed by d.
procedure FreeSection(d: DescId; p: Port; from: Owner);
var second: DescId;
begin
  FreePage(store[d].page, p, from);
  if store[d].continued then
    second := store[d].next;
    FreePage(store[second].page, p, from);
    FreeDesc(second, p, from);
  end;
  FreeDesc(d, p, from);
end;

function PagesCounted(p: Port): 0..PAGES;
var n: 0..PAGES;
begin
  n := 0;
  for pg: PageId do
    if page_counted[pg] & page_port[pg] = p then n := n + 1; end;
  end;
  return n;
end;

function DescsCounted(p: Port): 0..DESCS;
var n: 0..DESCS;
begin
  n := 0;
  for d: DescId do
    if desc_counted[d] & desc_port[d] = p then n := n + 1; end;
  end;
  return n;
end;

function SectionLive(p: Port): boolean;
begin
  if context[p].phase != IDLE then return true; end;
  return exists d: DescId do
    !isundefined(section_seq[d]) & desc_port[d] = p
  end;
end;

-- Renumber the flow so that its last released section is 0. Only whether
-- a released section follows its predecessor matters, so numbers are kept
-- relative to that section, and a run of lost sections shrinks to one.
procedure Renumber(p: Port; base: Seq);
begin
  generated[p] := generated[p] - base;
  expected[p] := expected[p] - base;
  if context[p].phase != IDLE then
    context[p].seq := context[p].seq - base;
  end;
  for d: DescId do
    if !isundefined(section_seq[d]) then
      if desc_port[d] = p then
        section_seq[d] := section_seq[d] - base;
      end;
    end;
  end;
end;

procedure Settle(p: Port);
var shift: Seq;
begin
  if p = FULL_PORT & !SectionLive(p) & generated[p] >= 3 then
    shift := generated[p] - 2;
    generated[p] := 2;
    if expected[p] - shift >= 1 then
      expected[p] := expected[p] - shift;
    else
      expected[p] := 1;
    end;
  end;
end;

-- Next slot to be read moves on: every stored slot number drops by one
-- and the wheel turns so that entry 0 is the new next slot.
procedure Advance();
begin
  for k: 0..SLOTS-2 do
    wheel[k] := wheel[k+1];
  end;
  undefine wheel[SLOTS-1];
  wheel[SLOTS-1].count := 0;
  lag := lag - 1;
  for p: FULL_PORT..FULL_PORT do
    for i: 0..OUTBOX-1 do
      if i < outbox[p].count then
        if outbox[p].entry[i].kind = COMMIT then
          outbox[p].entry[i].slot := RelMinusOne(outbox[p].entry[i].slot);
        end;
      end;
    end;
    for i: 0..CREDITS-1 do
      if i < fifo[p].count then
        if fifo[p].entry[i].kind = COMMIT then
          fifo[p].entry[i].slot := RelMinusOne(fifo[p].entry[i].slot);
        end;
      end;
    end;
  end;
  for d: DescId do
    if !isundefined(filed_slot[d]) then
      filed_slot[d] := RelMinusOne(filed_slot[d]);
    end;
  end;
end;

procedure RemoveFifoEntry(p: Port; i: 0..CREDITS-1);
begin
  for j: 0..CREDITS-2 do
    if j >= i then
      fifo[p].entry[j] := fifo[p].entry[j+1];
    end;
  end;
  undefine fifo[p].entry[CREDITS-1];
  fifo[p].count := fifo[p].count - 1;
  credits[p] := credits[p] + 1;
  Send(p);
end;

procedure Append(p: Port; d: DescId; gap: boolean; k: SlotIndex);
var second: DescId;
begin
  cover "append to the slot already prefetched" k = 0;
  cover "append to the last slot of the window" k = SLOTS - 1;
  cover "append behind a section of the other port"
    wheel[k].count > 0 & desc_port[wheel[k].tail] != p;
  if wheel[k].count = 0 then
    wheel[k].head := d;
  else
    link_next[wheel[k].tail] := d;
  end;
  wheel[k].tail := d;
  filed_position[d] := wheel[k].count;
  wheel[k].count := wheel[k].count + 1;

  if TWO_PENDING_BITS & p = FULL_PORT then
    cover "append takes the append-pending mark" append_pending[p];
    link_gap[d] := gap | append_pending[p];
    append_pending[p] := false;
  else
    link_gap[d] := gap;
  end;

  if k = 0 & PREFETCH_FOLLOWS_APPEND then
    prefetch := wheel[0];
  end;

  desc_owner[d] := FILED;
  page_owner[store[d].page] := FILED;
  if store[d].continued then
    second := store[d].next;
    desc_owner[second] := FILED;
    page_owner[store[second].page] := FILED;
  end;
end;

procedure CheckWritten(d: DescId);
var second: DescId;
begin
  assert !isundefined(store[d].page) "COMMIT before its descriptor";
  assert word_written[store[d].page] "COMMIT acted before the section's data was written";
  if store[d].continued then
    second := store[d].next;
    assert !isundefined(store[second].page) "COMMIT before its second descriptor";
    assert word_written[store[second].page] "COMMIT acted before the section's data was written";
  end;
end;

-- Top decode of one message other than WRITE
procedure Decode(p: Port; m: Message);
var d: DescId;
begin
  switch m.kind
  case DESC:
    d := m.desc;
    assert desc_port[d] = p & (desc_owner[d] = SECTION | desc_owner[d] = SENT_COMMIT | desc_owner[d] = SENT_FREE)
      "DESC for a descriptor this port does not hold";
    assert isundefined(store[d].page) "DESC for a descriptor already written";
    store[d].page := m.page;
    store[d].continued := m.continued;
    if m.continued then store[d].next := m.next; end;
    store[d].port := p;
    CountDescUsed(p, d);
    if m.continued & COUNT_NAMED_DESC then
      CountDescUsed(p, m.next);
    end;

  case COMMIT:
    d := m.desc;
    assert desc_owner[d] = SENT_COMMIT & desc_port[d] = p "COMMIT for a descriptor this port did not commit";
    CheckWritten(d);
    if m.slot >= 0 & m.slot <= APPEND_LAST then
      Append(p, d, m.gap, m.slot);
    else
      assert m.slot < 0 | lag > grace "section dropped at append while the release engine is within GRACE";
      cover "port 0 section dropped at append" true;
      FreeSection(d, p, SENT_COMMIT);
      if p != FULL_PORT then
      elsif TWO_PENDING_BITS then
        append_pending[p] := true;
      else
        release_pending[p] := true;
      end;
      Settle(p);
    end;

  case FREE:
    switch m.free_type
    case 0:
      FreePage(m.page, p, SENT_FREE);
    case 1:
      if COUNT_NAMED_DESC then CountDescUsed(p, m.desc); end;
      FreeDesc(m.desc, p, SENT_FREE);
    case 2:
      cover "FREE of a written descriptor" true;
      assert !isundefined(store[m.desc].page) "FREE type 2 of a descriptor not written";
      FreePage(store[m.desc].page, p, SENT_FREE);
      FreeDesc(m.desc, p, SENT_FREE);
    end;

  else
    error "unexpected message kind at decode";
  end;
end;

-- Start

ruleset h: 2..3; g: 0..1 do
startstate "reset"
begin
  undefine context;
  undefine outbox;
  undefine fifo;
  undefine page_queue;
  undefine desc_queue;
  undefine store;
  undefine wheel;
  undefine link_next;
  undefine link_gap;
  undefine prefetch;
  undefine walk_desc;
  undefine walk_late;
  undefine walk_position;
  undefine word_written;
  undefine page_port;
  undefine desc_port;
  undefine filed_slot;
  undefine filed_position;
  undefine section_seq;
  undefine desc_out_bit;
  undefine expected;
  undefine generated;
  undefine append_pending;
  undefine release_pending;

  context[OTHER_PORT].phase := IDLE;
  pages_held[OTHER_PORT] := 0;
  for p: FULL_PORT..FULL_PORT do
    context[p].phase := IDLE;
    if p = FULL_PORT then
      expected[p] := 1;
      generated[p] := 1;
    end;
    credits[p] := CREDITS;
    outbox[p].count := 0;
    fifo[p].count := 0;
    page_queue[p].count := 0;
    desc_queue[p].count := 0;
    pages_out[p] := 0;
    descs_out[p] := 0;
    pages_held[p] := 0;
    if p = FULL_PORT then
      append_pending[p] := false;
      release_pending[p] := false;
    end;
  end;
  for pg: PageId do
    page_free[pg] := true;
    page_owner[pg] := POOL;
    page_counted[pg] := false;
  end;
  for d: DescId do
    desc_free[d] := true;
    desc_owner[d] := POOL;
    desc_counted[d] := false;
    if COUNT_NAMED_DESC then desc_out_bit[d] := false; end;
  end;
  for k: SlotIndex do
    wheel[k].count := 0;
  end;
  prefetch := wheel[0];
  walking := false;
  walk_left := 0;
  lag := 0;
  hold := h;
  grace := g;
end;
end;

-- The two corners of the register limits, HOLD at most 192 and GRACE at
-- most 63 of 256 slots: the longest HOLD, and the longest GRACE
assume "HOLD and GRACE at a corner of their register limits" hold + grace = SLOTS - 1;

-- Partition

ruleset p: FULL_PORT..FULL_PORT do

  rule "start a section"
    context[p].phase = IDLE & outbox[p].count = 0 & page_queue[p].count > 0
    & (p = FULL_PORT -> generated[p] < SEQ_SPAN)
  ==>
  var pg: PageId;
  begin
    pg := TakePage(p);
    context[p].phase := ONE_PAGE;
    context[p].first_page := pg;
    if p = FULL_PORT then
      context[p].seq := generated[p];
      generated[p] := generated[p] + 1;
    end;
    SendWrite(p, pg);
  end;

  rule "second page opens"
    context[p].phase = ONE_PAGE & outbox[p].count = 0
    & page_queue[p].count > 0 & desc_queue[p].count >= 2
  ==>
  var pg: PageId; d0: DescId; d1: DescId;
  begin
    pg := TakePage(p);
    d0 := TakeDesc(p);
    d1 := TakeDesc(p);
    SendDesc(p, d0, context[p].first_page, true, d1);
    SendWrite(p, pg);
    undefine context[p].first_page;
    context[p].last_page := pg;
    context[p].head := d0;
    context[p].tail := d1;
    context[p].phase := TWO_PAGES;
  end;

  rule "good end of a one-page section"
    context[p].phase = ONE_PAGE & outbox[p].count = 0 & desc_queue[p].count > 0
  ==>
  var d: DescId; gap: boolean; pg: PageId;
  begin
    d := TakeDesc(p);
    pg := context[p].first_page;
    gap := false;
    if p = FULL_PORT then
      gap := context[p].seq != expected[p];
      expected[p] := context[p].seq + 1;
      section_seq[d] := context[p].seq;
    end;
    SendDesc(p, d, pg, false, 0);
    SendCommit(p, d, gap, lag + hold);
    page_owner[pg] := SENT_COMMIT;
    desc_owner[d] := SENT_COMMIT;
    filed_slot[d] := lag + hold;
    undefine context[p];
    context[p].phase := IDLE;
  end;

  rule "good end of a two-page section"
    context[p].phase = TWO_PAGES & outbox[p].count = 0
  ==>
  var gap: boolean; d0: DescId; d1: DescId;
  begin
    d0 := context[p].head;
    d1 := context[p].tail;
    gap := context[p].seq != expected[p];
    expected[p] := context[p].seq + 1;
    SendDesc(p, d1, context[p].last_page, false, 0);
    SendCommit(p, d0, gap, lag + hold);
    for pg: PageId do
      if page_owner[pg] = SECTION & page_port[pg] = p then
        page_owner[pg] := SENT_COMMIT;
      end;
    end;
    desc_owner[d0] := SENT_COMMIT;
    desc_owner[d1] := SENT_COMMIT;
    section_seq[d0] := context[p].seq;
    filed_slot[d0] := lag + hold;
    undefine context[p];
    context[p].phase := IDLE;
  end;

  -- Bad frame end, late at the partition, age-out or reclaim
  rule "section dropped in the partition"
    context[p].phase != IDLE & outbox[p].count = 0
  ==>
  begin
    if context[p].phase = ONE_PAGE then
      SendFree(p, 0, context[p].first_page);
    else
      if FREE_READS_DESC then
        SendFree(p, 2, context[p].head);
      else
        SendFree(p, 1, context[p].head);
      end;
      SendFree(p, 1, context[p].tail);
      SendFree(p, 0, context[p].last_page);
    end;
    for pg: PageId do
      if page_owner[pg] = SECTION & page_port[pg] = p then
        page_owner[pg] := SENT_FREE;
      end;
    end;
    for d: DescId do
      if desc_owner[d] = SECTION & desc_port[d] = p then
        desc_owner[d] := SENT_FREE;
      end;
    end;
    undefine context[p];
    context[p].phase := IDLE;
    Settle(p);
  end;


-- Top: grants

  rule "grant a page"
    pages_out[p] < PAGE_QUEUE & pages_held[p] < QUOTA
    & exists pg: PageId do page_free[pg] end
  ==>
  var id: PageId; found: boolean;
  begin
    found := false;
    for pg: PageId do
      if !found & page_free[pg] then
        id := pg;
        found := true;
      end;
    end;
    assert page_queue[p].count < PAGE_QUEUE "page grant to a full queue";
    page_free[id] := false;
    pages_out[p] := pages_out[p] + 1;
    pages_held[p] := pages_held[p] + 1;
    page_owner[id] := GRANTED;
    page_port[id] := p;
    page_counted[id] := true;
    word_written[id] := false;
    page_queue[p].entry[page_queue[p].count] := id;
    page_queue[p].count := page_queue[p].count + 1;
  end;

  rule "grant a descriptor"
    descs_out[p] < DESC_QUEUE & exists d: DescId do desc_free[d] end
  ==>
  var id: DescId; found: boolean;
  begin
    found := false;
    for d: DescId do
      if !found & desc_free[d] then
        id := d;
        found := true;
      end;
    end;
    assert desc_queue[p].count < DESC_QUEUE "descriptor grant to a full queue";
    desc_free[id] := false;
    descs_out[p] := descs_out[p] + 1;
    if COUNT_NAMED_DESC then desc_out_bit[id] := true; end;
    desc_owner[id] := GRANTED;
    desc_port[id] := p;
    desc_counted[id] := true;
    desc_queue[p].entry[desc_queue[p].count] := id;
    desc_queue[p].count := desc_queue[p].count + 1;
  end;

-- Top: link receive

  -- WRITEs in the window reach their banks in any order
  ruleset i: 0..WINDOW-1 do
    rule "bank write from the window"
      i < fifo[p].count & fifo[p].entry[i].kind = WRITE
    ==>
    var pg: PageId;
    begin
      pg := fifo[p].entry[i].page;
      assert page_port[pg] = p
        & (page_owner[pg] = SECTION | page_owner[pg] = SENT_COMMIT | page_owner[pg] = SENT_FREE)
        "WRITE to a page this port does not hold";
      word_written[pg] := true;
      assert page_counted[pg] "WRITE word 0 of a page not counted as granted";
      page_counted[pg] := false;
      pages_out[p] := pages_out[p] - 1;
      RemoveFifoEntry(p, i);
    end;

    rule "decode a message"
      i < fifo[p].count & fifo[p].entry[i].kind != WRITE
      & (DECODE_AT_HEAD -> i = 0)
      & forall j: 0..WINDOW-1 do j < i -> fifo[p].entry[j].kind = WRITE end
    ==>
    var m: Message;
    begin
      m := fifo[p].entry[i];
      RemoveFifoEntry(p, i);
      Decode(p, m);
    end;
  end;

end;

-- Port 1 at the top

function FirstFreePage(): PageId;
begin
  for pg: PageId do
    if page_free[pg] then return pg; end;
  end;
  error "no free page";
end;

function FirstFreeDesc(): DescId;
begin
  for d: DescId do
    if desc_free[d] then return d; end;
  end;
  error "no free descriptor";
end;

rule "port 1 takes a page"
  context[OTHER_PORT].phase = IDLE & pages_held[OTHER_PORT] < QUOTA
  & exists pg: PageId do page_free[pg] end
==>
var pg: PageId;
begin
  pg := FirstFreePage();
  page_free[pg] := false;
  pages_held[OTHER_PORT] := pages_held[OTHER_PORT] + 1;
  page_owner[pg] := SECTION;
  page_port[pg] := OTHER_PORT;
  word_written[pg] := true;
  context[OTHER_PORT].phase := ONE_PAGE;
  context[OTHER_PORT].first_page := pg;
end;

rule "port 1 frees its page"
  context[OTHER_PORT].phase = ONE_PAGE
==>
begin
  FreePage(context[OTHER_PORT].first_page, OTHER_PORT, SECTION);
  undefine context[OTHER_PORT];
  context[OTHER_PORT].phase := IDLE;
end;

-- A COMMIT may reach the top up to two slots after the frame completed
ruleset delay: 0..2 do
  rule "port 1 commits its section"
    context[OTHER_PORT].phase = ONE_PAGE & exists d: DescId do desc_free[d] end
  ==>
  var d: DescId; pg: PageId; slot: Rel;
  begin
    d := FirstFreeDesc();
    pg := context[OTHER_PORT].first_page;
    desc_free[d] := false;
    desc_owner[d] := SENT_COMMIT;
    desc_port[d] := OTHER_PORT;
    page_owner[pg] := SENT_COMMIT;
    store[d].page := pg;
    store[d].continued := false;
    store[d].port := OTHER_PORT;
    undefine context[OTHER_PORT];
    context[OTHER_PORT].phase := IDLE;

    if lag + hold - delay < 0 then
      slot := -1;
    else
      slot := lag + hold - delay;
    end;
    filed_slot[d] := slot;
    if slot >= 0 & slot <= APPEND_LAST then
      Append(OTHER_PORT, d, false, slot);
    else
      assert slot < 0 | lag > grace "section dropped at append while the release engine is within GRACE";
      FreeSection(d, OTHER_PORT, SENT_COMMIT);
    end;
  end;
end;

-- Release engine
-- The engine reads slot N's entry as soon as N is the next slot, the
-- earliest prefetch the design allows, so every append to N comes after it.

rule "take the next slot when due"
  !walking & lag >= 0
==>
begin
  walk_left := prefetch.count;
  if prefetch.count > 0 then
    walking := true;
    walk_desc := prefetch.head;
    walk_late := lag > grace;
    walk_position := 0;
  end;
  undefine wheel[0];
  wheel[0].count := 0;
  Advance();
  prefetch := wheel[0];
end;

rule "release or drop the next section"
  walking
==>
var d: DescId; p: Port; mark: boolean;
begin
  d := walk_desc;
  assert desc_owner[d] = FILED "release of a descriptor that is not filed";
  assert filed_slot[d] = -1 "section released in another slot";
  assert filed_position[d] = walk_position "section released out of commit order";
  p := store[d].port;

  if p != FULL_PORT then
    if !walk_late then
      assert word_written[store[d].page] "section released before its data was written";
    end;
  elsif walk_late then
    cover "port 0 section dropped late at release" true;
    release_pending[p] := true;
  else
    assert word_written[store[d].page] "section released before its data was written";
    if store[d].continued then
      assert word_written[store[store[d].next].page] "section released before its data was written";
    end;
    cover "two-page section released" store[d].continued;
    cover "release takes the release-pending mark" release_pending[p];
    mark := link_gap[d] | release_pending[p];
    release_pending[p] := false;
    if section_seq[d] = 1 then
      assert !mark "gap mark on a section that follows its predecessor";
    else
      assert mark "sequence gap released without a gap mark";
    end;
    Renumber(p, section_seq[d]);
  end;

  walk_left := walk_left - 1;
  walk_position := walk_position + 1;
  if walk_left > 0 then
    walk_desc := link_next[d];
  else
    walking := false;
    undefine walk_desc;
    undefine walk_late;
    undefine walk_position;
  end;
  FreeSection(d, p, FILED);
  Settle(p);
end;

rule "slot time advances"
  lag < LAG_MAX
==>
begin
  lag := lag + 1;
end;

-- Invariants

invariant "credits plus FIFO entries equal the FIFO depth"
  forall p: FULL_PORT..FULL_PORT do credits[p] + fifo[p].count = CREDITS end;

invariant "free maps agree with ownership"
  (forall pg: PageId do page_free[pg] = (page_owner[pg] = POOL) end)
  & (forall d: DescId do desc_free[d] = (desc_owner[d] = POOL) end);

invariant "queued ids are granted to their port"
  forall p: FULL_PORT..FULL_PORT do
    (forall i: 0..PAGE_QUEUE-1 do i < page_queue[p].count ->
       (page_owner[page_queue[p].entry[i]] = GRANTED & page_port[page_queue[p].entry[i]] = p) end)
    & (forall i: 0..DESC_QUEUE-1 do i < desc_queue[p].count ->
       (desc_owner[desc_queue[p].entry[i]] = GRANTED & desc_port[desc_queue[p].entry[i]] = p) end)
  end;

invariant "an id in the pool is not counted as granted"
  (forall pg: PageId do page_owner[pg] = POOL -> !page_counted[pg] end)
  & (forall d: DescId do desc_owner[d] = POOL -> !desc_counted[d] end);

invariant "grant counts equal the ids counted at each port"
  forall p: FULL_PORT..FULL_PORT do
    pages_out[p] = PagesCounted(p) & descs_out[p] = DescsCounted(p)
  end;

-- A page or descriptor that nobody holds once all traffic has drained has
-- leaked.
invariant "every page and descriptor returns once traffic drains"
  (context[FULL_PORT].phase = IDLE & context[OTHER_PORT].phase = IDLE
   & outbox[FULL_PORT].count = 0 & fifo[FULL_PORT].count = 0 & !walking
   & forall k: SlotIndex do wheel[k].count = 0 end)
  ->
  ((forall pg: PageId do page_owner[pg] = POOL | page_owner[pg] = GRANTED end)
   & (forall d: DescId do desc_owner[d] = POOL | desc_owner[d] = GRANTED end));
