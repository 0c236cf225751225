-- Ulua-FHR partition-to-top link, page and descriptor ownership, timing
-- wheel, reclaim set and reclaim engine

-- Sizes
-- A descriptor lists up to two pages here (eight in the design). D0 of a
-- continued section lists one page and D1 the other, so a section of two
-- pages is either one descriptor or D0 and D1, as sections of up to 8 and
-- of 9 to 16 pages are in the design. A FREE of type 0 carries up to two
-- pages (four in the design), and a descriptor takes one or two DESCs (one
-- to three), a continued D0 always the most.
-- Port 0 runs the whole link: grants, queues, credits, the receive FIFO and
-- its write window, descriptor assembly, the FREE register, and the gap
-- marks of its flow. Port 1 is seen only where it meets port 0 in the top:
-- it takes pages and descriptors from the same pools, holds pages, and
-- files one-page sections in the same wheel slots, each COMMIT decoded in
-- one step, and its drops at append go to the same reclaim set.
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
  DESC_PAGES: 2;
  PARTS: 2;

-- Protocol choices, each as the specification states it. run.sh builds one
-- case per choice with the earlier or a plausible wrong rule, and every
-- case must fail.
  TWO_PENDING_BITS: true;
  PREFETCH_FOLLOWS_APPEND: true;
  DECODE_AT_HEAD: true;
  APPEND_LAST: SLOTS - 1;
  -- the top writes a descriptor when its last DESC arrives
  WRITE_AT_LAST_PART: true;
  -- descriptors are counted from the taken field of a first DESC only
  COUNT_TAKEN: true;
  -- a FREE of type 0 frees every page it carries
  FREE_ALL_PAGES: true;
  -- a FREE of type 0 enters the FREE register only at the FIFO head
  FREE_AT_HEAD: true;
  -- a dropped section writes D1 before its FREE of type 2
  D1_BEFORE_FREE: true;
  -- a FREE of type 2 marks its descriptor only at the FIFO head
  MARK_AT_HEAD: true;
  -- the reclaim engine follows the next link of a continued descriptor
  RECLAIM_FOLLOWS_NEXT: true;

-- Page and descriptor numbers are scalarsets. Grants and port 1 take any
-- free number, so states that differ only in the names of numbers are one
-- state under the checker's symmetry reduction.
type
  Port: 0..PORTS-1;
  PageId: scalarset(PAGES);
  DescId: scalarset(DESCS);
  SlotIndex: 0..SLOTS-1;
  Rel: -1..7;
  Lag: -1..LAG_MAX;
  Seq: 0..SEQ_SPAN;
  Kind: enum { WRITE, DESC, COMMIT, FREE };
  -- type 1 (an unwritten descriptor) no longer exists
  FreeType: 0..2;
  Owner: enum { POOL, GRANTED, SECTION, SENT_COMMIT, FILED, SENT_FREE,
                MARKED, RECLAIM };
  Phase: enum { IDLE, ONE_PAGE, TWO_PAGES, CONTINUED };
  PageList: array[0..DESC_PAGES-1] of PageId;

  -- WRITE: page[0]. DESC: first names desc, taken and the page count, and
  -- carries page[0]; the last carries page[1], continued and next. A DESC
  -- that is both carries all. FREE type 0: count pages, FREE type 2: desc.
  -- The first DESC of a continued D0 also holds next for the checker only.
  Message: record
    kind: Kind;
    first: boolean;
    last: boolean;
    desc: DescId;
    taken: 0..2;
    count: 0..DESC_PAGES;
    page: PageList;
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
    page: PageList;
    head: DescId;
    tail: DescId;
    seq: Seq;
  end;

  Descriptor: record
    count: 1..DESC_PAGES;
    page: PageList;
    continued: boolean;
    next: DescId;
    port: Port;
  end;

  Assembly: record
    open: boolean;
    desc: DescId;
    image: Descriptor;
  end;

  FreeRegister: record
    count: 0..DESC_PAGES;
    page: PageList;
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

  -- link receive FIFOs, descriptor assembly and FREE registers
  fifo: array[Port] of LinkFifo;
  assembly: array[Port] of Assembly;
  free_reg: array[Port] of FreeRegister;

  -- allocators
  page_free: array[PageId] of boolean;
  desc_free: array[DescId] of boolean;
  pages_out: array[Port] of 0..PAGE_QUEUE;
  descs_out: array[Port] of 0..DESC_QUEUE;
  pages_held: array[Port] of 0..PAGES;

  -- reclaim set and reclaim engine
  reclaim_mark: array[DescId] of boolean;
  reclaim_busy: boolean;
  reclaim_desc: DescId;
  reclaim_left: 0..DESC_PAGES;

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
  m.page[0] := page;
  PushOutbox(p, m);
end;

-- One DESC of descriptor d, part (1 or 2) of parts. The first part names
-- the descriptor, its taken count and its page count, and carries page 0.
-- The last carries the rest of the image.
procedure SendDescPart(p: Port; d: DescId; taken: 0..2; image: Descriptor;
                       part: 1..PARTS; parts: 1..PARTS);
var m: Message;
begin
  undefine m;
  m.kind := DESC;
  m.first := part = 1;
  m.last := part = parts;
  if part = 1 then
    m.desc := d;
    m.taken := taken;
    m.count := image.count;
    m.page[0] := image.page[0];
    if taken = 2 then m.next := image.next; end;
  end;
  if part = parts then
    if image.count = 2 then m.page[1] := image.page[1]; end;
    m.continued := image.continued;
    if image.continued then m.next := image.next; end;
  end;
  PushOutbox(p, m);
end;

procedure SendDesc(p: Port; d: DescId; taken: 0..2; image: Descriptor; parts: 1..PARTS);
begin
  for part: 1..PARTS do
    if part <= parts then
      SendDescPart(p, d, taken, image, part, parts);
    end;
  end;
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

procedure SendFreePages(p: Port; count: 1..DESC_PAGES; pages: PageList);
var m: Message;
begin
  undefine m;
  m.kind := FREE;
  m.free_type := 0;
  m.count := count;
  for i: 0..DESC_PAGES-1 do
    if i < count then m.page[i] := pages[i]; end;
  end;
  PushOutbox(p, m);
end;

procedure SendFreeWritten(p: Port; d: DescId);
var m: Message;
begin
  undefine m;
  m.kind := FREE;
  m.free_type := 2;
  m.desc := d;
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
  assert !reclaim_mark[d] "descriptor freed while marked for reclaim";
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

-- The pages that descriptor d lists move to a new owner
procedure MoveListedPages(d: DescId; from: Owner; owner: Owner);
var pg: PageId;
begin
  for i: 0..DESC_PAGES-1 do
    if i < store[d].count then
      pg := store[d].page[i];
      assert page_owner[pg] = from & page_port[pg] = store[d].port
        "descriptor lists a page that its section does not hold";
      page_owner[pg] := owner;
    end;
  end;
end;

-- Free every page and descriptor of a section headed by d, at release
procedure FreeSection(d: DescId; p: Port; from: Owner);
var second: DescId; continued: boolean;
begin
  assert !isundefined(store[d].count) "descriptor read for release before it is written";
  continued := store[d].continued;
  for i: 0..DESC_PAGES-1 do
    if i < store[d].count then FreePage(store[d].page[i], p, from); end;
  end;
  if continued then
    second := store[d].next;
    assert !isundefined(store[second].count) "descriptor read for release before it is written";
    for i: 0..DESC_PAGES-1 do
      if i < store[second].count then FreePage(store[second].page[i], p, from); end;
    end;
    FreeDesc(second, p, from);
  end;
  FreeDesc(d, p, from);
end;

-- Reclaim set: one mark per step, never refused
procedure Mark(d: DescId; from: Owner);
begin
  assert !reclaim_mark[d] "descriptor marked twice";
  assert desc_owner[d] = from "descriptor marked by a party that does not hold it";
  cover "section dropped at append marked in the reclaim set" from = SENT_COMMIT;
  reclaim_mark[d] := true;
  desc_owner[d] := MARKED;
  undefine filed_slot[d];
  undefine section_seq[d];
end;

-- Reclaim engine reads descriptor d and takes the pages that it lists
procedure ReclaimRead(d: DescId);
var p: Port;
begin
  assert !isundefined(store[d].count) "descriptor read for reclaim before it is written";
  p := store[d].port;
  assert desc_port[d] = p
    & (desc_owner[d] = MARKED | desc_owner[d] = SENT_FREE | desc_owner[d] = SENT_COMMIT)
    "reclaim of a descriptor that its section does not hold";
  for i: 0..DESC_PAGES-1 do
    if i < store[d].count then
      assert page_port[store[d].page[i]] = p
        & (page_owner[store[d].page[i]] = SENT_FREE | page_owner[store[d].page[i]] = SENT_COMMIT)
        "reclaim of a page that its section does not hold";
      page_owner[store[d].page[i]] := RECLAIM;
    end;
  end;
  desc_owner[d] := RECLAIM;
  reclaim_busy := true;
  reclaim_desc := d;
  reclaim_left := store[d].count;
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
  MoveListedPages(d, SENT_COMMIT, FILED);
  if store[d].continued then
    second := store[d].next;
    desc_owner[second] := FILED;
    MoveListedPages(second, SENT_COMMIT, FILED);
  end;
end;

procedure CheckListedWritten(d: DescId);
begin
  for i: 0..DESC_PAGES-1 do
    if i < store[d].count then
      assert word_written[store[d].page[i]] "COMMIT acted before the section's data was written";
    end;
  end;
end;

procedure CheckWritten(d: DescId);
var second: DescId;
begin
  assert !isundefined(store[d].count) "COMMIT before its descriptor";
  CheckListedWritten(d);
  if store[d].continued then
    second := store[d].next;
    assert !isundefined(store[second].count) "COMMIT before its second descriptor";
    CheckListedWritten(second);
  end;
end;

-- Descriptor count at the top: taken from a first DESC
procedure CountDesc(p: Port; m: Message);
var n: 0..2;
begin
  if COUNT_TAKEN then
    if m.first then n := m.taken; else n := 0; end;
  else
    n := 1;
  end;
  assert descs_out[p] >= n "descriptor count below zero";
  descs_out[p] := descs_out[p] - n;
  if m.first then
    desc_counted[m.desc] := false;
    if m.taken = 2 then desc_counted[m.next] := false; end;
  end;
end;

-- Top decode of one DESC
procedure DecodeDesc(p: Port; m: Message);
var d: DescId;
begin
  CountDesc(p, m);
  if m.first then
    d := m.desc;
    assert !assembly[p].open "DESC of another descriptor inside a descriptor's DESCs";
    assert desc_port[d] = p & (desc_owner[d] = SECTION | desc_owner[d] = SENT_COMMIT | desc_owner[d] = SENT_FREE)
      "DESC for a descriptor this port does not hold";
    assert isundefined(store[d].count) "DESC for a descriptor already written";
    assembly[p].desc := d;
    assembly[p].image.count := m.count;
    assembly[p].image.page[0] := m.page[0];
    assembly[p].image.continued := false;
    assembly[p].image.port := p;
    if m.last | !WRITE_AT_LAST_PART then
      cover "descriptor written from one DESC" m.last;
      if m.last then
        if m.count = 2 then assembly[p].image.page[1] := m.page[1]; end;
        assembly[p].image.continued := m.continued;
        if m.continued then assembly[p].image.next := m.next; end;
      else
        -- the earlier rule: a descriptor is what its first DESC carries
        assembly[p].image.count := 1;
      end;
      store[d] := assembly[p].image;
      undefine assembly[p];
      assembly[p].open := false;
    else
      assembly[p].open := true;
    end;
  elsif WRITE_AT_LAST_PART then
    assert assembly[p].open "later DESC without its first";
    assert m.last "DESC past the last part";
    d := assembly[p].desc;
    cover "descriptor written from two DESCs" true;
    cover "continued D0 written from two DESCs" m.continued;
    if assembly[p].image.count = 2 then assembly[p].image.page[1] := m.page[1]; end;
    assembly[p].image.continued := m.continued;
    if m.continued then assembly[p].image.next := m.next; end;
    store[d] := assembly[p].image;
    undefine assembly[p];
    assembly[p].open := false;
  end;
end;

-- Top decode of one message other than WRITE
procedure Decode(p: Port; m: Message);
var d: DescId;
begin
  switch m.kind
  case DESC:
    DecodeDesc(p, m);

  case COMMIT:
    cover "COMMIT acts while the FREE register frees pages" free_reg[p].count > 0;
    d := m.desc;
    assert desc_owner[d] = SENT_COMMIT & desc_port[d] = p "COMMIT for a descriptor this port did not commit";
    CheckWritten(d);
    if m.slot >= 0 & m.slot <= APPEND_LAST then
      Append(p, d, m.gap, m.slot);
    else
      assert m.slot < 0 | lag > grace "section dropped at append while the release engine is within GRACE";
      cover "port 0 section dropped at append" true;
      cover "port 0 continued section dropped at append" store[d].continued;
      Mark(d, SENT_COMMIT);
      if TWO_PENDING_BITS then
        append_pending[p] := true;
      else
        release_pending[p] := true;
      end;
      Settle(p);
    end;

  case FREE:
    switch m.free_type
    case 0:
      cover "FREE of type 0 with two pages" m.count = 2;
      assert free_reg[p].count = 0 "FREE register overwritten";
      if FREE_ALL_PAGES then
        free_reg[p].count := m.count;
      else
        free_reg[p].count := 1;
      end;
      for i: 0..DESC_PAGES-1 do
        if i < free_reg[p].count then free_reg[p].page[i] := m.page[i]; end;
      end;
    case 2:
      d := m.desc;
      assert !isundefined(store[d].count) "FREE of type 2 of a descriptor not written";
      cover "FREE of type 2 of a continued D0" store[d].continued;
      Mark(d, SENT_FREE);
    else
      error "FREE of a type that does not exist";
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
  undefine assembly;
  undefine free_reg;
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
  undefine expected;
  undefine generated;
  undefine append_pending;
  undefine release_pending;
  undefine reclaim_desc;

  context[OTHER_PORT].phase := IDLE;
  pages_held[OTHER_PORT] := 0;
  for p: FULL_PORT..FULL_PORT do
    context[p].phase := IDLE;
    expected[p] := 1;
    generated[p] := 1;
    credits[p] := CREDITS;
    outbox[p].count := 0;
    fifo[p].count := 0;
    assembly[p].open := false;
    free_reg[p].count := 0;
    page_queue[p].count := 0;
    desc_queue[p].count := 0;
    pages_out[p] := 0;
    descs_out[p] := 0;
    pages_held[p] := 0;
    append_pending[p] := false;
    release_pending[p] := false;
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
    reclaim_mark[d] := false;
  end;
  for k: SlotIndex do
    wheel[k].count := 0;
  end;
  prefetch := wheel[0];
  walking := false;
  walk_left := 0;
  reclaim_busy := false;
  reclaim_left := 0;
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
    & generated[p] < SEQ_SPAN
  ==>
  var pg: PageId;
  begin
    pg := TakePage(p);
    context[p].phase := ONE_PAGE;
    context[p].page[0] := pg;
    context[p].seq := generated[p];
    generated[p] := generated[p] + 1;
    SendWrite(p, pg);
  end;

  -- The section stays within one descriptor
  rule "second page in one descriptor"
    context[p].phase = ONE_PAGE & outbox[p].count = 0 & page_queue[p].count > 0
  ==>
  var pg: PageId;
  begin
    pg := TakePage(p);
    context[p].page[1] := pg;
    context[p].phase := TWO_PAGES;
    SendWrite(p, pg);
  end;

  -- The section passes one descriptor: D0 is written now, in two DESCs,
  -- and the new page's WRITE goes before, between or after them.
  ruleset w: 0..PARTS do
    rule "second page opens D0"
      context[p].phase = ONE_PAGE & outbox[p].count = 0
      & page_queue[p].count > 0 & desc_queue[p].count >= 2
    ==>
    var pg: PageId; d0: DescId; d1: DescId; image: Descriptor;
    begin
      pg := TakePage(p);
      d0 := TakeDesc(p);
      d1 := TakeDesc(p);
      undefine image;
      image.count := 1;
      image.page[0] := context[p].page[0];
      image.continued := true;
      image.next := d1;
      image.port := 0;
      for part: 0..PARTS do
        if part = w then SendWrite(p, pg); end;
        if part < PARTS then SendDescPart(p, d0, 2, image, part + 1, PARTS); end;
      end;
      context[p].page[1] := pg;
      context[p].head := d0;
      context[p].tail := d1;
      context[p].phase := CONTINUED;
    end;
  end;

  ruleset parts: 1..PARTS do
    rule "good end of a one-descriptor section"
      (context[p].phase = ONE_PAGE | context[p].phase = TWO_PAGES)
      & outbox[p].count = 0 & desc_queue[p].count > 0
    ==>
    var d: DescId; gap: boolean; image: Descriptor;
    begin
      d := TakeDesc(p);
      gap := context[p].seq != expected[p];
      expected[p] := context[p].seq + 1;
      section_seq[d] := context[p].seq;
      undefine image;
      if context[p].phase = ONE_PAGE then image.count := 1; else image.count := 2; end;
      for i: 0..DESC_PAGES-1 do
        if i < image.count then
          image.page[i] := context[p].page[i];
          page_owner[context[p].page[i]] := SENT_COMMIT;
        end;
      end;
      image.continued := false;
      image.port := 0;
      SendDesc(p, d, 1, image, parts);
      SendCommit(p, d, gap, lag + hold);
      desc_owner[d] := SENT_COMMIT;
      filed_slot[d] := lag + hold;
      undefine context[p];
      context[p].phase := IDLE;
    end;

    rule "good end of a continued section"
      context[p].phase = CONTINUED & outbox[p].count = 0
    ==>
    var gap: boolean; d0: DescId; d1: DescId; image: Descriptor;
    begin
      d0 := context[p].head;
      d1 := context[p].tail;
      gap := context[p].seq != expected[p];
      expected[p] := context[p].seq + 1;
      undefine image;
      image.count := 1;
      image.page[0] := context[p].page[1];
      image.continued := false;
      image.port := 0;
      SendDesc(p, d1, 0, image, parts);
      SendCommit(p, d0, gap, lag + hold);
      page_owner[context[p].page[0]] := SENT_COMMIT;
      page_owner[context[p].page[1]] := SENT_COMMIT;
      desc_owner[d0] := SENT_COMMIT;
      desc_owner[d1] := SENT_COMMIT;
      section_seq[d0] := context[p].seq;
      filed_slot[d0] := lag + hold;
      undefine context[p];
      context[p].phase := IDLE;
    end;

    -- Bad frame end, late at the partition, age-out or reclaim. A section
    -- whose D0 is written writes D1 and sends one FREE of type 2 of D0.
    rule "continued section dropped in the partition"
      context[p].phase = CONTINUED & outbox[p].count = 0
    ==>
    var image: Descriptor;
    begin
      undefine image;
      image.count := 1;
      image.page[0] := context[p].page[1];
      image.continued := false;
      image.port := 0;
      if D1_BEFORE_FREE then
        SendDesc(p, context[p].tail, 0, image, parts);
        SendFreeWritten(p, context[p].head);
      else
        SendFreeWritten(p, context[p].head);
        SendDesc(p, context[p].tail, 0, image, parts);
      end;
      page_owner[context[p].page[0]] := SENT_FREE;
      page_owner[context[p].page[1]] := SENT_FREE;
      desc_owner[context[p].head] := SENT_FREE;
      desc_owner[context[p].tail] := SENT_FREE;
      undefine context[p];
      context[p].phase := IDLE;
      Settle(p);
    end;
  end;

  -- A section with no written descriptor frees its pages in one FREE of
  -- type 0.
  rule "one-descriptor section dropped in the partition"
    (context[p].phase = ONE_PAGE | context[p].phase = TWO_PAGES) & outbox[p].count = 0
  ==>
  var count: 1..DESC_PAGES;
  begin
    if context[p].phase = ONE_PAGE then count := 1; else count := 2; end;
    SendFreePages(p, count, context[p].page);
    for i: 0..DESC_PAGES-1 do
      if i < count then page_owner[context[p].page[i]] := SENT_FREE; end;
    end;
    undefine context[p];
    context[p].phase := IDLE;
    Settle(p);
  end;


-- Top: grants

  ruleset pg: PageId do
    rule "grant a page"
      pages_out[p] < PAGE_QUEUE & pages_held[p] < QUOTA & page_free[pg]
    ==>
    begin
      assert page_queue[p].count < PAGE_QUEUE "page grant to a full queue";
      page_free[pg] := false;
      pages_out[p] := pages_out[p] + 1;
      pages_held[p] := pages_held[p] + 1;
      page_owner[pg] := GRANTED;
      page_port[pg] := p;
      page_counted[pg] := true;
      word_written[pg] := false;
      page_queue[p].entry[page_queue[p].count] := pg;
      page_queue[p].count := page_queue[p].count + 1;
    end;
  end;

  ruleset d: DescId do
    rule "grant a descriptor"
      descs_out[p] < DESC_QUEUE & desc_free[d]
    ==>
    begin
      assert desc_queue[p].count < DESC_QUEUE "descriptor grant to a full queue";
      desc_free[d] := false;
      descs_out[p] := descs_out[p] + 1;
      desc_owner[d] := GRANTED;
      desc_port[d] := p;
      desc_counted[d] := true;
      desc_queue[p].entry[desc_queue[p].count] := d;
      desc_queue[p].count := desc_queue[p].count + 1;
    end;
  end;

-- Top: link receive

  -- WRITEs in the window reach their banks in any order
  ruleset i: 0..WINDOW-1 do
    rule "bank write from the window"
      i < fifo[p].count & fifo[p].entry[i].kind = WRITE
    ==>
    var pg: PageId;
    begin
      cover "bank write while a descriptor is assembled" assembly[p].open;
      pg := fifo[p].entry[i].page[0];
      assert page_port[pg] = p
        & (page_owner[pg] = SECTION | page_owner[pg] = SENT_COMMIT | page_owner[pg] = SENT_FREE)
        "WRITE to a page this port does not hold";
      word_written[pg] := true;
      assert page_counted[pg] "WRITE word 0 of a page not counted as granted";
      page_counted[pg] := false;
      pages_out[p] := pages_out[p] - 1;
      RemoveFifoEntry(p, i);
    end;

    -- DESC, COMMIT and FREE act at the head, FREEs once the FREE register
    -- is free. A FREE of type 2 marks its descriptor and leaves at once.
    rule "decode a message"
      i < fifo[p].count & fifo[p].entry[i].kind != WRITE
      & (fifo[p].entry[i].kind = FREE -> free_reg[p].count = 0)
      & ((i = 0 | !DECODE_AT_HEAD
          | (!FREE_AT_HEAD & fifo[p].entry[i].kind = FREE & fifo[p].entry[i].free_type = 0))
         & (forall j: 0..WINDOW-1 do j < i -> fifo[p].entry[j].kind = WRITE end)
         | (!MARK_AT_HEAD & fifo[p].entry[i].kind = FREE & fifo[p].entry[i].free_type = 2))
    ==>
    var m: Message;
    begin
      m := fifo[p].entry[i];
      RemoveFifoEntry(p, i);
      Decode(p, m);
    end;
  end;

  -- The page map takes the FREE register's pages one at a time
  rule "free a page of a FREE of type 0"
    free_reg[p].count > 0
  ==>
  begin
    FreePage(free_reg[p].page[0], p, SENT_FREE);
    for i: 0..DESC_PAGES-2 do
      if i + 1 < free_reg[p].count then
        free_reg[p].page[i] := free_reg[p].page[i+1];
      end;
    end;
    undefine free_reg[p].page[DESC_PAGES-1];
    free_reg[p].count := free_reg[p].count - 1;
  end;

end;

-- Reclaim engine: reads a marked descriptor, frees the pages it lists one
-- a step, then the descriptor, and follows the next link of a continued one.

ruleset d: DescId do
  rule "reclaim engine reads a marked descriptor"
    !reclaim_busy & reclaim_mark[d]
  ==>
  begin
    assert desc_owner[d] = MARKED "marked descriptor not held by the reclaim set";
    reclaim_mark[d] := false;
    ReclaimRead(d);
  end;
end;

rule "reclaim engine frees a page"
  reclaim_busy
==>
var d: DescId; p: Port; continued: boolean; next: DescId;
begin
  d := reclaim_desc;
  p := store[d].port;
  FreePage(store[d].page[store[d].count - reclaim_left], p, RECLAIM);
  reclaim_left := reclaim_left - 1;
  if reclaim_left = 0 then
    continued := store[d].continued;
    undefine next;
    if continued then next := store[d].next; end;
    FreeDesc(d, p, RECLAIM);
    if continued & RECLAIM_FOLLOWS_NEXT then
      cover "reclaim engine follows a next link" true;
      ReclaimRead(next);
    else
      reclaim_busy := false;
      undefine reclaim_desc;
    end;
  end;
end;

-- Port 1 at the top

ruleset pg: PageId do
  rule "port 1 takes a page"
    context[OTHER_PORT].phase = IDLE & pages_held[OTHER_PORT] < QUOTA & page_free[pg]
  ==>
  begin
    page_free[pg] := false;
    pages_held[OTHER_PORT] := pages_held[OTHER_PORT] + 1;
    page_owner[pg] := SECTION;
    page_port[pg] := OTHER_PORT;
    word_written[pg] := true;
    context[OTHER_PORT].phase := ONE_PAGE;
    context[OTHER_PORT].page[0] := pg;
  end;
end;

rule "port 1 frees its page"
  context[OTHER_PORT].phase = ONE_PAGE
==>
begin
  FreePage(context[OTHER_PORT].page[0], OTHER_PORT, SECTION);
  undefine context[OTHER_PORT];
  context[OTHER_PORT].phase := IDLE;
end;

-- A COMMIT may reach the top up to two slots after the frame completed
ruleset delay: 0..2; d: DescId do
  rule "port 1 commits its section"
    context[OTHER_PORT].phase = ONE_PAGE & desc_free[d]
  ==>
  var pg: PageId; slot: Rel;
  begin
    pg := context[OTHER_PORT].page[0];
    desc_free[d] := false;
    desc_owner[d] := SENT_COMMIT;
    desc_port[d] := OTHER_PORT;
    page_owner[pg] := SENT_COMMIT;
    store[d].count := 1;
    store[d].page[0] := pg;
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
      Mark(d, SENT_COMMIT);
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
  assert !isundefined(store[d].count) "descriptor read for release before it is written";
  p := store[d].port;

  if p != FULL_PORT then
    if !walk_late then
      assert word_written[store[d].page[0]] "section released before its data was written";
    end;
  elsif walk_late then
    cover "port 0 section dropped late at release" true;
    release_pending[p] := true;
  else
    for i: 0..DESC_PAGES-1 do
      if i < store[d].count then
        assert word_written[store[d].page[i]] "section released before its data was written";
      end;
    end;
    if store[d].continued then
      assert word_written[store[store[d].next].page[0]] "section released before its data was written";
    end;
    cover "continued section released" store[d].continued;
    cover "two-page descriptor released" store[d].count = 2;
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

invariant "a marked descriptor is written and held by the reclaim set"
  forall d: DescId do
    reclaim_mark[d] -> (desc_owner[d] = MARKED & !isundefined(store[d].count))
  end;

-- A page or descriptor that nobody holds once all traffic has drained has
-- leaked.
invariant "every page and descriptor returns once traffic drains"
  (context[FULL_PORT].phase = IDLE & context[OTHER_PORT].phase = IDLE
   & outbox[FULL_PORT].count = 0 & fifo[FULL_PORT].count = 0 & !walking
   & free_reg[FULL_PORT].count = 0 & !reclaim_busy
   & (forall d: DescId do !reclaim_mark[d] end)
   & forall k: SlotIndex do wheel[k].count = 0 end)
  ->
  ((forall pg: PageId do page_owner[pg] = POOL | page_owner[pg] = GRANTED end)
   & (forall d: DescId do desc_owner[d] = POOL | desc_owner[d] = GRANTED end));
