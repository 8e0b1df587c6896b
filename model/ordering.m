-- TLP ordering messages

const
  TAG_COUNT: 3;
  POSTED_DEPTH: 2;
  OTHER_DEPTH: 1;
  GROUP_SIZE: 1;
  ID_COUNT: 3;
  BUCKET_COUNT: 2;
  MAX_DATA: 1;
  POOL_HEADERS: 2;
  POOL_DATA: 1;
  STAMP_COUNT: 8;
  STAMP_HALF: 4;

  -- Hold posted returns POSTED_DEPTH stamps short of half the stamp range,
  -- because the link layer can still send every posted credit it holds.
  HOLD_SPAN: 2;

  RO_EN: true;
  IDO_EN: true;
  PARK_EN: true;

type
  Tag: scalarset(TAG_COUNT);
  Class: enum { POSTED, NONPOSTED, COMPLETION };
  Withhold: enum { WITHHOLD_NONE, WITHHOLD_NONPOSTED };
  Id: 0..ID_COUNT-1;
  Bucket: 0..BUCKET_COUNT-1;
  Data: 0..MAX_DATA;
  Stamp: 0..STAMP_COUNT-1;
  Credit: 0..POSTED_DEPTH;

  -- Keep psn_next at zero and count each stamp back from it, which is the
  -- same modular arithmetic without a free-running counter in the state.
  Tlp: record
    class: Class;
    ro: boolean;
    ido: boolean;
    id: Id;
    data: Data;
    behind: Stamp;
    blocker: array [Tag] of boolean;
  end;

  TagList: record
    count: 0..TAG_COUNT;
    item: array [0..TAG_COUNT-1] of Tag;
  end;

  QueueList: record
    count: 0..POSTED_DEPTH;
    item: array [0..POSTED_DEPTH-1] of Tag;
  end;

  Group: record
    count: 0..GROUP_SIZE;
    item: array [0..GROUP_SIZE-1] of Tag;
    issuing: boolean;
  end;

  Pool: record
    header: 0..POOL_HEADERS;
    data: 0..POOL_DATA;
  end;

var
  withheld: Withhold;

  live: array [Tag] of boolean;
  tlp: array [Tag] of Tlp;

  link: TagList;
  link_credit: array [Class] of Credit;

  queue: array [Class] of QueueList;
  group: array [Class] of Group;
  idt: array [Bucket] of 0..TAG_COUNT;
  owed: Credit;
  pool: array [Class] of Pool;

  core_used: array [Class] of Pool;
  core_open: array [Class] of Pool;

-- Common functions

function bucket(id: Id): Bucket;
begin
  return id % BUCKET_COUNT;
end;

function older(posted: Tag; later: Tag): boolean;
var
  distance: 0..STAMP_COUNT-1;
begin
  distance := (tlp[posted].behind + STAMP_COUNT - tlp[later].behind) % STAMP_COUNT;
  return distance >= 1 & distance < STAMP_HALF;
end;

-- Give the non-posted and completion queues one entry, so that three headers
-- are enough to fill one and keep the next waiting at the link layer.
function depth(c: Class): Credit;
begin
  if c = POSTED then
    return POSTED_DEPTH;
  end;
  return OTHER_DEPTH;
end;

function can_park(c: Class): boolean;
begin
  return c = POSTED | c = NONPOSTED;
end;

function stuck_by_core(c: Class): boolean;
begin
  return withheld = WITHHOLD_NONPOSTED & c = NONPOSTED;
end;

function settled(t: Tag): boolean;
begin
  if !live[t] then
    return true;
  end;
  return stuck_by_core(tlp[t].class);
end;

-- Skip descriptor values that no rule tells apart
function allowed(c: Class; ro: boolean; ido: boolean; id: Id; d: Data): boolean;
begin
  if ro & ido then
    return false;
  end;
  if c = POSTED then
    return d = MAX_DATA;
  end;
  if !ido & id != 0 then
    return false;
  end;
  if c = NONPOSTED then
    return !ro;
  end;
  return d = 0;
end;

-- Name what the protocol forbids

function must_wait(later: Tag; earlier: Tag): boolean;
var
  relaxed: boolean;
begin
  if tlp[earlier].class = POSTED then
    relaxed := tlp[later].ido & tlp[later].id != tlp[earlier].id;
    if tlp[later].class != NONPOSTED & tlp[later].ro then
      relaxed := true;
    end;
    return !relaxed;
  end;
  return tlp[earlier].class = COMPLETION & tlp[later].class = COMPLETION;
end;

-- Apply the block's rules

function posted_passes(h: Tag): boolean;
begin
  if group[POSTED].count = 0 then
    return true;
  end;
  if RO_EN & tlp[h].ro then
    return true;
  end;
  if IDO_EN & tlp[h].ido then
    for i: 0..GROUP_SIZE-1 do
      if i < group[POSTED].count then
        if bucket(tlp[group[POSTED].item[i]].id) = bucket(tlp[h].id) then
          return false;
        end;
      end;
    end;
    return true;
  end;
  return false;
end;

function other_passes(h: Tag): boolean;
var
  held: boolean;
begin
  held := false;
  if queue[POSTED].count > 0 then
    if older(queue[POSTED].item[0], h) then
      held := true;
    end;
  end;
  if group[POSTED].count > 0 then
    if older(group[POSTED].item[0], h) then
      held := true;
    end;
  end;
  if !held then
    return true;
  end;
  if tlp[h].class = COMPLETION & RO_EN & tlp[h].ro then
    return true;
  end;
  return IDO_EN & tlp[h].ido & idt[bucket(tlp[h].id)] = 0;
end;

function passes(h: Tag): boolean;
begin
  if tlp[h].class = POSTED then
    return posted_passes(h);
  end;
  return other_passes(h);
end;

function can_pay(c: Class; h: Tag): boolean;
begin
  return pool[c].header >= 1 & pool[c].data >= tlp[h].data;
end;

function grantable(c: Class): boolean;
begin
  if queue[c].count = 0 then
    return false;
  end;
  return can_pay(c, queue[c].item[0]) & passes(queue[c].item[0]);
end;

function parkable(c: Class): boolean;
var
  h: Tag;
begin
  if !PARK_EN | !can_park(c) | queue[c].count = 0 then
    return false;
  end;
  if group[c].count = GROUP_SIZE then
    return false;
  end;
  h := queue[c].item[0];
  return passes(h) & pool[c].header >= 1 & pool[c].data < tlp[h].data;
end;

function issuable(c: Class): boolean;
begin
  if group[c].count = 0 | group[c].issuing then
    return false;
  end;
  return can_pay(c, group[c].item[0]);
end;

function hold_back(): boolean;
var
  oldest: Tag;
begin
  if queue[POSTED].count = 0 & group[POSTED].count = 0 then
    return false;
  end;
  if queue[POSTED].count = 0 then
    oldest := group[POSTED].item[0];
  elsif group[POSTED].count = 0 then
    oldest := queue[POSTED].item[0];
  else
    oldest := queue[POSTED].item[0];
    if older(group[POSTED].item[0], oldest) then
      oldest := group[POSTED].item[0];
    end;
  end;
  return tlp[oldest].behind >= HOLD_SPAN;
end;

function sendable(i: 0..TAG_COUNT-1): boolean;
var
  c: Class;
begin
  if i >= link.count then
    return false;
  end;
  c := tlp[link.item[i]].class;
  if link_credit[c] = 0 then
    return false;
  end;
  for j: 0..TAG_COUNT-1 do
    if j < i then
      if tlp[link.item[j]].class = c then
        return false;
      end;
      if c != POSTED & tlp[link.item[j]].class = POSTED then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Count copies of a header

function copies(t: Tag): 0..2 * TAG_COUNT;
var
  n: 0..2 * TAG_COUNT;
begin
  n := 0;
  for i: 0..TAG_COUNT-1 do
    if i < link.count then
      if link.item[i] = t then n := n + 1; end;
    end;
  end;
  for c: Class do
    for i: 0..POSTED_DEPTH-1 do
      if i < queue[c].count then
        if queue[c].item[i] = t then n := n + 1; end;
      end;
    end;
    for i: 0..GROUP_SIZE-1 do
      if i < group[c].count then
        if group[c].item[i] = t then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

function pool_balanced(c: Class): boolean;
var
  header: 0..2 * POOL_HEADERS;
  data: 0..2 * POOL_DATA;
begin
  header := pool[c].header + core_used[c].header;
  data := pool[c].data + core_used[c].data;
  if group[c].issuing then
    header := header + 1;
    data := data + tlp[group[c].item[0]].data;
  end;
  return header = POOL_HEADERS & data = POOL_DATA;
end;

-- List moves

procedure remove_link(i: 0..TAG_COUNT-1);
begin
  for j: 0..TAG_COUNT-1 do
    if j >= i & j + 1 < link.count then
      link.item[j] := link.item[j + 1];
    end;
  end;
  link.count := link.count - 1;
  undefine link.item[link.count];
end;

procedure pop_queue(c: Class);
begin
  for j: 0..POSTED_DEPTH-1 do
    if j + 1 < queue[c].count then
      queue[c].item[j] := queue[c].item[j + 1];
    end;
  end;
  queue[c].count := queue[c].count - 1;
  undefine queue[c].item[queue[c].count];
end;

procedure pop_group(c: Class);
begin
  for j: 0..GROUP_SIZE-1 do
    if j + 1 < group[c].count then
      group[c].item[j] := group[c].item[j + 1];
    end;
  end;
  group[c].count := group[c].count - 1;
  undefine group[c].item[group[c].count];
end;

-- Return header credit to the link layer

procedure give_back(c: Class; n: Credit);
begin
  if link_credit[c] + n > depth(c) then
    error "credit return beyond the queue depth";
  end;
  link_credit[c] := link_credit[c] + n;
end;

-- Posted returns wait while the live posted stamps span too far.
procedure settle_returns();
begin
  if owed > 0 & !hold_back() then
    give_back(POSTED, owed);
    owed := 0;
  end;
end;

procedure free_entry(c: Class);
begin
  if c = POSTED then
    owed := owed + 1;
  else
    give_back(c, 1);
  end;
end;

-- Stamp and enqueue

procedure classify(h: Tag);
var
  c: Class;
begin
  c := tlp[h].class;
  if queue[c].count = depth(c) then
    error "header for a full queue";
  end;
  tlp[h].behind := 0;
  if c = POSTED then
    for x: Tag do
      if live[x] then
        if !isundefined(tlp[x].behind) then
          tlp[x].behind := (tlp[x].behind + 1) % STAMP_COUNT;
        end;
      end;
    end;
    idt[bucket(tlp[h].id)] := idt[bucket(tlp[h].id)] + 1;
  end;
  queue[c].item[queue[c].count] := h;
  queue[c].count := queue[c].count + 1;
end;

-- Deliver a grant to the switch core

procedure free_buffers(c: Class);
begin
  if pool[c].header + core_used[c].header > POOL_HEADERS
   | pool[c].data + core_used[c].data > POOL_DATA then
    error "credit update overflows the pool";
  end;
  pool[c].header := pool[c].header + core_used[c].header;
  pool[c].data := pool[c].data + core_used[c].data;
  core_open[c].header := core_open[c].header + core_used[c].header;
  core_open[c].data := core_open[c].data + core_used[c].data;
  core_used[c].header := 0;
  core_used[c].data := 0;
end;

-- The switch core frees completion buffers as soon as it takes them.
function prompt(c: Class): boolean;
begin
  return c = COMPLETION & !stuck_by_core(c);
end;

procedure deliver(h: Tag);
var
  c: Class;
begin
  c := tlp[h].class;
  for x: Tag do
    if tlp[h].blocker[x] then
      error "header passed one that it must not pass";
    end;
  end;
  if core_open[c].header < 1 | core_open[c].data < tlp[h].data then
    error "grant without switch core credit";
  end;
  core_open[c].header := core_open[c].header - 1;
  core_open[c].data := core_open[c].data - tlp[h].data;
  core_used[c].header := core_used[c].header + 1;
  core_used[c].data := core_used[c].data + tlp[h].data;
  if c = POSTED then
    idt[bucket(tlp[h].id)] := idt[bucket(tlp[h].id)] - 1;
  end;
  for x: Tag do
    if live[x] & x != h then
      tlp[x].blocker[h] := false;
    end;
  end;
  live[h] := false;
  undefine tlp[h];
  if prompt(c) then
    free_buffers(c);
  end;
end;

-- Link layer

ruleset t: Tag; c: Class; ro: boolean; ido: boolean; id: Id; d: Data do
  rule "link layer takes a header"
    !live[t] & allowed(c, ro, ido, id, d)
  ==>
  begin
    tlp[t].class := c;
    tlp[t].ro := ro;
    tlp[t].ido := ido;
    tlp[t].id := id;
    tlp[t].data := d;
    undefine tlp[t].behind;
    for x: Tag do
      tlp[t].blocker[x] := false;
    end;
    for x: Tag do
      if live[x] then
        tlp[t].blocker[x] := must_wait(t, x);
      end;
    end;
    live[t] := true;
    link.item[link.count] := t;
    link.count := link.count + 1;
  end;
end;

-- Let the core's withholding be the only reason to stop.
rule "only withheld headers are left"
  forall t: Tag do live[t] & settled(t) end
==>
begin
end;

-- Send only with credit, and never past an older posted header of the VC.
ruleset i: 0..TAG_COUNT-1 do
  rule "link layer sends a header"
    sendable(i)
  ==>
  var
    h: Tag;
  begin
    h := link.item[i];
    link_credit[tlp[h].class] := link_credit[tlp[h].class] - 1;
    remove_link(i);
    classify(h);
    settle_returns();
  end;
end;

-- Block

ruleset c: Class do
  rule "block grants a queue head"
    grantable(c)
  ==>
  var
    h: Tag;
  begin
    h := queue[c].item[0];
    pool[c].header := pool[c].header - 1;
    pool[c].data := pool[c].data - tlp[h].data;
    pop_queue(c);
    free_entry(c);
    deliver(h);
    settle_returns();
  end;

  rule "block parks a queue head"
    parkable(c)
  ==>
  var
    h: Tag;
  begin
    h := queue[c].item[0];
    pop_queue(c);
    free_entry(c);
    group[c].item[group[c].count] := h;
    group[c].count := group[c].count + 1;
    settle_returns();
  end;

  rule "block selects a record for re-issue"
    issuable(c)
  ==>
  var
    h: Tag;
  begin
    h := group[c].item[0];
    pool[c].header := pool[c].header - 1;
    pool[c].data := pool[c].data - tlp[h].data;
    group[c].issuing := true;
  end;

  rule "block grants a re-issued record"
    group[c].issuing
  ==>
  var
    h: Tag;
  begin
    h := group[c].item[0];
    pop_group(c);
    group[c].issuing := false;
    deliver(h);
    settle_returns();
  end;
end;

-- Switch core

ruleset c: Class do
  rule "switch core frees buffers"
    (core_used[c].header > 0 | core_used[c].data > 0) & !stuck_by_core(c)
  ==>
  begin
    free_buffers(c);
  end;
end;

-- Reset

ruleset w: Withhold do
  startstate "reset"
  begin
    withheld := w;
    for t: Tag do
      live[t] := false;
      undefine tlp[t];
    end;
    link.count := 0;
    undefine link.item;
    for b: Bucket do
      idt[b] := 0;
    end;
    owed := 0;
    for c: Class do
      link_credit[c] := depth(c);
      queue[c].count := 0;
      undefine queue[c].item;
      group[c].count := 0;
      undefine group[c].item;
      group[c].issuing := false;
      pool[c].header := 0;
      pool[c].data := 0;
      core_used[c].header := POOL_HEADERS;
      core_used[c].data := POOL_DATA;
      core_open[c].header := 0;
      core_open[c].data := 0;
      if prompt(c) then
        free_buffers(c);
      end;
    end;
  end;
end;

-- Properties

function stamps_agree(h: Tag; p: Tag): boolean;
begin
  if !live[h] | !live[p] | h = p then
    return true;
  end;
  if isundefined(tlp[h].behind) | tlp[p].class != POSTED then
    return true;
  end;
  if !tlp[h].blocker[p] then
    return true;
  end;
  if isundefined(tlp[p].behind) then
    return false;
  end;
  return older(p, h);
end;

function wrapped(t: Tag): boolean;
begin
  if tlp[t].class = POSTED | isundefined(tlp[t].behind) then
    return false;
  end;
  return tlp[t].behind >= STAMP_HALF;
end;

function link_balanced(c: Class): boolean;
var
  n: 0..3 * POSTED_DEPTH;
begin
  n := link_credit[c] + queue[c].count;
  if c = POSTED then
    n := n + owed;
  end;
  return n = depth(c);
end;

invariant "no header lost or duplicated"
  forall t: Tag do
    (live[t] -> copies(t) = 1) & (!live[t] -> copies(t) = 0)
  end;

invariant "link-layer credits are conserved"
  forall c: Class do
    link_balanced(c)
  end;

invariant "pool credits are conserved"
  forall c: Class do
    pool_balanced(c)
  end;

invariant "a stamp never hides an older posted write"
  forall h: Tag do
    forall p: Tag do
      stamps_agree(h, p)
    end
  end;

cover "a posted write parks"
  group[POSTED].count > 0;

cover "a non-posted request parks"
  group[NONPOSTED].count > 0;

cover "posted returns are held back"
  owed > 0;

cover "a header waits long enough for its stamp to wrap"
  exists t: Tag do live[t] & wrapped(t) end;
