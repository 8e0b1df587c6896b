-- TLP ordering pipeline

const
  TAG_COUNT: 2;
  HEAD_DEPTH: 2;
  FLOPS: 8;
  POSTED_DEPTH: 2;
  NONPOSTED_DEPTH: 1;
  COMPLETION_DEPTH: 1;
  UIO_DEPTH: 14;
  GROUP_SIZE: 1;
  BUCKET_COUNT: 2;
  MAX_DATA: 1;
  POOL_HEADERS: 3;
  POOL_DATA: 2;
  UIO_HEADERS: 6;
  RETURN_LIMIT: 3;
  STAMP_COUNT: 8;
  STAMP_HALF: 4;

  -- Hold posted returns POSTED_DEPTH link-layer credits short of half the
  -- stamp range.
  HOLD_SPAN: 2;

  -- Stop a queue after its group head has waited this many cycles (256 in the block).
  STARVE_LIMIT: 3;

  RO_EN: true;
  IDO_EN: true;
  PARK_EN: true;

type
  Tag: scalarset(TAG_COUNT);
  Class: enum { POSTED, NONPOSTED, COMPLETION, UIO_REQUEST };
  Run: enum { ORDERING_RUN, STORAGE_RUN };

  -- A header in stage Q goes straight to the flops, waits one cycle in the
  -- bank write data registers, or goes to a bank.
  Route: enum { TO_FLOPS, TO_DELAY, TO_BANK };

  -- The switch core may free data buffers before it frees the header.
  Give: enum { NO_UPDATE, FULL_UPDATE, DATA_UPDATE };

  -- WRITE and READ_IDO share requester 0, WRITE_SHORT and WRITE_RO have requester 1.
  Kind: enum { NO_HEADER, WRITE, WRITE_SHORT, WRITE_RO, READ, READ_IDO, COMPLETION_PLAIN, UIO };

  Id: 0..1;
  Bucket: 0..BUCKET_COUNT-1;
  Data: 0..MAX_DATA;
  Stamp: 0..STAMP_COUNT-1;
  Count: 0..UIO_DEPTH;
  Headers: 0..UIO_HEADERS;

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

  Slot: record
    kind: Kind;
    tag: Tag;
  end;

  -- UIO entries carry no ordering, so only their counts are kept. Each flop
  -- slot is present (0) or waits for bank read data: 2 while the read
  -- address is registered, 1 while the macro output is valid. A header that
  -- waits in the bank write data registers holds its slot as 3.
  Store: record
    count: Count;
    entry: array [0..1] of Tag;
    slots: 0..FLOPS;
    pending: array [0..FLOPS-1] of 0..3;
  end;

  Group: record
    count: 0..GROUP_SIZE;
    item: array [0..GROUP_SIZE-1] of Tag;
    written: array [0..GROUP_SIZE-1] of boolean;
    flight: boolean;
    wait: 0..STARVE_LIMIT;
  end;

  Pool: record
    header: Headers;
    data: 0..POOL_DATA;
  end;

  Stage: record
    valid: boolean;
    class: Class;
  end;

var
  run: Run;
  live: array [Tag] of boolean;
  tlp: array [Tag] of Tlp;

  link_credit: array [Class] of Count;
  i_stage: array [0..1] of Slot;
  c_stage: array [0..1] of Slot;

  store: array [Class] of Store;
  group: array [Class] of Group;
  issue: array [1..3] of Stage;
  idt: array [Bucket] of 0..TAG_COUNT;
  zero: array [Bucket] of boolean;
  owed: array [Class] of Count;
  lane_next: Class;
  park_next: Class;
  issue_next: Class;

  pool: array [Class] of Pool;
  update: Pool;
  update_pool: Class;
  update_valid: boolean;
  core_used: array [Class] of Pool;

-- Descriptors

function kind_class(k: Kind): Class;
begin
  switch k
  case WRITE, WRITE_SHORT, WRITE_RO:
    return POSTED;
  case READ, READ_IDO:
    return NONPOSTED;
  case COMPLETION_PLAIN:
    return COMPLETION;
  else
    return UIO_REQUEST;
  end;
end;

function kind_id(k: Kind): Id;
begin
  if k = WRITE_SHORT | k = WRITE_RO then
    return 1;
  end;
  return 0;
end;

function kind_data(k: Kind): Data;
begin
  if k = WRITE | k = READ then
    return 1;
  end;
  return 0;
end;

function tagged(k: Kind): boolean;
begin
  return k != NO_HEADER & k != UIO;
end;

function bucket(id: Id): Bucket;
begin
  return id % BUCKET_COUNT;
end;

function depth(c: Class): Count;
begin
  switch c
  case POSTED:
    return POSTED_DEPTH;
  case NONPOSTED:
    return NONPOSTED_DEPTH;
  case COMPLETION:
    return COMPLETION_DEPTH;
  else
    return UIO_DEPTH;
  end;
end;

-- Give each pool the least credit that still lets its queue run short.
function header_limit(c: Class): Headers;
begin
  switch c
  case POSTED:
    return POOL_HEADERS;
  case NONPOSTED:
    return POOL_HEADERS - 1;
  case COMPLETION:
    return 1;
  else
    return UIO_HEADERS;
  end;
end;

function data_limit(c: Class): 0..POOL_DATA;
begin
  switch c
  case POSTED:
    return POOL_DATA;
  case NONPOSTED:
    return POOL_DATA - 1;
  else
    return 0;
  end;
end;

function can_park(c: Class): boolean;
begin
  return c = POSTED | c = NONPOSTED;
end;

function next_class(c: Class): Class;
begin
  switch c
  case POSTED:
    return NONPOSTED;
  case NONPOSTED:
    return COMPLETION;
  case COMPLETION:
    return UIO_REQUEST;
  else
    return POSTED;
  end;
end;

function next_group(c: Class): Class;
begin
  if c = POSTED then
    return NONPOSTED;
  end;
  return POSTED;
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

-- Read the registered state

function older(posted: Tag; later: Tag): boolean;
var
  distance: 0..STAMP_COUNT-1;
begin
  distance := (tlp[posted].behind + STAMP_COUNT - tlp[later].behind) % STAMP_COUNT;
  return distance >= 1 & distance < STAMP_HALF;
end;

function bank_count(c: Class): Count;
begin
  return store[c].count - store[c].slots;
end;

function in_window(c: Class; i: 0..1): boolean;
begin
  if i >= store[c].slots then
    return false;
  end;
  if store[c].pending[0] != 0 then
    return false;
  end;
  return store[c].pending[i] = 0;
end;

-- Count the flop slots that wait in one step, 1 to 3 as in Store.
function waiting(c: Class; step: 1..3): 0..FLOPS;
var
  n: 0..FLOPS;
begin
  n := 0;
  for j: 0..FLOPS-1 do
    if j < store[c].slots then
      if store[c].pending[j] = step then n := n + 1; end;
    end;
  end;
  return n;
end;

function in_flight(c: Class): 0..FLOPS;
begin
  return waiting(c, 1) + waiting(c, 2);
end;

function window_data(c: Class; i: 0..1): Data;
begin
  if c = UIO_REQUEST then
    return 0;
  end;
  return tlp[store[c].entry[i]].data;
end;

function starved(c: Class): boolean;
begin
  return can_park(c) & group[c].wait = STARVE_LIMIT;
end;

function posted_passes(h: Tag; parking: boolean; parked: Tag): boolean;
begin
  if group[POSTED].count = 0 & !parking then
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
    if parking then
      if bucket(tlp[parked].id) = bucket(tlp[h].id) then
        return false;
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
  if in_window(POSTED, 0) then
    if older(store[POSTED].entry[0], h) then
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
  return IDO_EN & tlp[h].ido & zero[bucket(tlp[h].id)];
end;

-- Check ordering for window entry i, with entry 0 parking beside it if asked.
function passes(c: Class; i: 0..1; parking: boolean): boolean;
var
  h: Tag;
begin
  if c = UIO_REQUEST then
    return true;
  end;
  h := store[c].entry[i];
  if c = POSTED then
    if parking then
      return posted_passes(h, true, store[c].entry[0]);
    end;
    return posted_passes(h, false, h);
  end;
  return other_passes(h);
end;

function held_back(): boolean;
var
  oldest: Tag;
  found: boolean;
begin
  found := false;
  if in_window(POSTED, 0) then
    oldest := store[POSTED].entry[0];
    found := true;
  end;
  if group[POSTED].count > 0 then
    if !found then
      oldest := group[POSTED].item[0];
      found := true;
    elsif older(group[POSTED].item[0], oldest) then
      oldest := group[POSTED].item[0];
    end;
  end;
  if !found then
    return false;
  end;
  return tlp[oldest].behind >= HOLD_SPAN;
end;

function can_issue(c: Class): boolean;
var
  h: Tag;
begin
  if !can_park(c) | group[c].count = 0 | group[c].flight then
    return false;
  end;
  if !group[c].written[0] then
    return false;
  end;
  h := group[c].item[0];
  return pool[c].header >= 1 & pool[c].data >= tlp[h].data;
end;

-- Check a grant at the switch core

procedure deliver(h: Tag);
begin
  for x: Tag do
    if tlp[h].blocker[x] then
      error "header passed one that it must not pass";
    end;
  end;
  for x: Tag do
    if live[x] & x != h then
      tlp[x].blocker[h] := false;
    end;
  end;
  live[h] := false;
  undefine tlp[h];
end;

procedure take_buffer(c: Class; d: Data);
begin
  core_used[c].header := core_used[c].header + 1;
  core_used[c].data := core_used[c].data + d;
end;

-- Move storage entries

procedure pop_store(c: Class; n: 0..2);
begin
  if n > 0 then
    if c != UIO_REQUEST then
      for j: 0..1 do
        if j + n < store[c].count then
          store[c].entry[j] := store[c].entry[j + n];
        end;
      end;
      for j: 0..1 do
        if j >= store[c].count - n & j < store[c].count then
          undefine store[c].entry[j];
        end;
      end;
    end;
    for j: 0..FLOPS-1 do
      if j + n < store[c].slots then
        store[c].pending[j] := store[c].pending[j + n];
      end;
    end;
    for j: 0..FLOPS-1 do
      if j >= store[c].slots - n & j < store[c].slots then
        undefine store[c].pending[j];
      end;
    end;
    store[c].count := store[c].count - n;
    store[c].slots := store[c].slots - n;
  end;
end;

procedure pop_group(c: Class);
begin
  for j: 0..GROUP_SIZE-1 do
    if j + 1 < group[c].count then
      group[c].item[j] := group[c].item[j + 1];
      group[c].written[j] := group[c].written[j + 1];
    end;
  end;
  group[c].count := group[c].count - 1;
  undefine group[c].item[group[c].count];
  undefine group[c].written[group[c].count];
  group[c].wait := 0;
end;

-- Write a classified header into the flop part, after a wait in the bank
-- write data registers if asked, or behind the banks
procedure enqueue(s: Slot; to_flops: boolean; delayed: boolean);
var
  c: Class;
begin
  c := kind_class(s.kind);
  if store[c].count = depth(c) then
    error "header for a full queue";
  end;
  if c != UIO_REQUEST then
    store[c].entry[store[c].count] := s.tag;
  end;
  if to_flops then
    if store[c].count != store[c].slots then
      error "flop write behind an entry in a bank";
    end;
    if delayed then
      store[c].pending[store[c].slots] := 3;
    else
      store[c].pending[store[c].slots] := 0;
    end;
    store[c].slots := store[c].slots + 1;
  end;
  store[c].count := store[c].count + 1;
end;

-- Stamp a header in stage C

procedure classify(s: Slot);
var
  h: Tag;
begin
  if tagged(s.kind) then
    h := s.tag;
    tlp[h].behind := 0;
    if tlp[h].class = POSTED then
      for x: Tag do
        if live[x] then
          if !isundefined(tlp[x].behind) then
            tlp[x].behind := (tlp[x].behind + 1) % STAMP_COUNT;
          end;
        end;
      end;
      idt[bucket(tlp[h].id)] := idt[bucket(tlp[h].id)] + 1;
    end;
  end;
end;

-- Take a header from the link layer

-- Any free tag will do, since free tags are interchangeable.
procedure accept(k: Kind; var t: Tag);
var
  found: boolean;
begin
  if tagged(k) then
    found := false;
    for x: Tag do
      if !found & !live[x] then
        t := x;
        found := true;
      end;
    end;
    tlp[t].class := kind_class(k);
    tlp[t].ro := k = WRITE_RO;
    tlp[t].ido := k = READ_IDO;
    tlp[t].id := kind_id(k);
    tlp[t].data := kind_data(k);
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
  end;
end;

function free_tags(): 0..TAG_COUNT;
var
  n: 0..TAG_COUNT;
begin
  n := 0;
  for x: Tag do
    if !live[x] then n := n + 1; end;
  end;
  return n;
end;

function kind_allowed(k: Kind): boolean;
begin
  if k = NO_HEADER then
    return true;
  end;
  return (k = UIO) = (run = STORAGE_RUN);
end;

function input_allowed(k0: Kind; k1: Kind; give: Give): boolean;
var
  c: Class;
  need: 0..2;
begin
  if k0 = NO_HEADER & k1 != NO_HEADER then
    return false;
  end;
  if !kind_allowed(k0) | !kind_allowed(k1) then
    return false;
  end;
  need := 0;
  if tagged(k0) then need := need + 1; end;
  if tagged(k1) then need := need + 1; end;
  if need > free_tags() then
    return false;
  end;
  if k0 != NO_HEADER then
    if link_credit[kind_class(k0)] = 0 then
      return false;
    end;
  end;
  if k1 != NO_HEADER then
    c := kind_class(k1);
    if link_credit[c] = 0 then
      return false;
    end;
    if k0 != NO_HEADER then
      if kind_class(k0) = c & link_credit[c] < 2 then
        return false;
      end;
    end;
  end;
  if give = FULL_UPDATE then
    return exists q: Class do core_used[q].header > 0 end;
  end;
  if give = DATA_UPDATE then
    return exists q: Class do core_used[q].data > 0 end;
  end;
  return true;
end;

-- Clock cycle

ruleset k0: Kind; k1: Kind; give: Give do
  rule "clock edge"
    input_allowed(k0, k1, give)
  ==>
  var
    t0: Tag;
    t1: Tag;
    lanes: 0..2;
    grant_count: array [Class] of 0..2;
    lane_class: array [0..1] of Class;
    lane_entry: array [0..1] of 0..1;
    lane_reissue: boolean;
    reissue_class: Class;
    select_valid: boolean;
    select_class: Class;
    park_valid: boolean;
    park_class: Class;
    c: Class;
    h: Tag;
    need_header: 0..2;
    need_data: 0..2 * MAX_DATA;
    ok0: boolean;
    ok1: boolean;
    spend: array [Class] of Pool;
    left: array [Class] of 0..3;
    idt_down: array [Bucket] of 0..3;
    hold: boolean;
    out: 0..RETURN_LIMIT;
    reg_slots: array [Class] of 0..FLOPS;
    reg_fetched: array [Class] of 0..FLOPS;
    reg_delayed: array [Class] of 0..FLOPS;
    reg_bank: array [Class] of Count;
    room: array [Class] of 0..FLOPS;
    arriving: array [Class] of 0..2;
    route: array [Class] of Route;
    zero_next: array [Bucket] of boolean;
    fetch: 0..2;
    granted_any: boolean;
    last_class: Class;
    found: boolean;
    new_header: 0..2 * UIO_HEADERS;
    new_data: 0..2 * POOL_DATA;
  begin
    -- Capture registered values
    hold := held_back();
    for q: Class do
      reg_slots[q] := store[q].slots;
      reg_fetched[q] := waiting(q, 2);
      reg_delayed[q] := waiting(q, 3);
      reg_bank[q] := bank_count(q);
      arriving[q] := 0;
      grant_count[q] := 0;
      spend[q].header := 0;
      spend[q].data := 0;
      left[q] := 0;
    end;
    for b: Bucket do
      idt_down[b] := 0;
      zero_next[b] := idt[b] = 0;
    end;

    -- Take the re-issue register onto lane 0
    lanes := 0;
    lane_reissue := issue[3].valid;
    if lane_reissue then
      reissue_class := issue[3].class;
      lanes := 1;
    end;

    -- Select one record for re-issue
    select_valid := false;
    c := issue_next;
    for n: 0..1 do
      if !select_valid & can_issue(c) then
        select_valid := true;
        select_class := c;
      end;
      c := next_group(c);
    end;

    -- Choose one head to park
    park_valid := false;
    c := park_next;
    for n: 0..1 do
      if !park_valid & PARK_EN & in_window(c, 0) & !starved(c) then
        if !(select_valid & select_class = c) & group[c].count < GROUP_SIZE then
          if pool[c].header >= 1 & pool[c].data < window_data(c, 0) then
            if passes(c, 0, false) then
              park_valid := true;
              park_class := c;
            end;
          end;
        end;
      end;
      c := next_group(c);
    end;

    -- Give the remaining lanes by rotating priority
    granted_any := false;
    c := lane_next;
    for n: 0..3 do
      if !starved(c) & !(select_valid & select_class = c) & in_window(c, 0) then
        ok0 := false;
        if lanes < 2 & !(park_valid & park_class = c) then
          need_data := window_data(c, 0);
          if pool[c].header >= 1 & pool[c].data >= need_data & passes(c, 0, false) then
            ok0 := true;
            lane_class[lanes] := c;
            lane_entry[lanes] := 0;
            lanes := lanes + 1;
            grant_count[c] := 1;
            spend[c].header := 1;
            spend[c].data := need_data;
          end;
        end;
        if lanes < 2 & in_window(c, 1) & (ok0 | (park_valid & park_class = c)) then
          ok1 := false;
          need_header := spend[c].header + 1;
          need_data := spend[c].data + window_data(c, 1);
          if pool[c].header >= need_header & pool[c].data >= need_data then
            ok1 := passes(c, 1, !ok0);
          end;
          if ok1 then
            lane_class[lanes] := c;
            lane_entry[lanes] := 1;
            lanes := lanes + 1;
            grant_count[c] := grant_count[c] + 1;
            spend[c].header := need_header;
            spend[c].data := need_data;
          end;
        end;
        if grant_count[c] > 0 then
          granted_any := true;
          last_class := c;
        end;
      end;
      c := next_class(c);
    end;

    -- Deliver grants in lane order
    if lane_reissue then
      h := group[reissue_class].item[0];
      if !group[reissue_class].flight then
        error "re-issue of a record that was not selected";
      end;
      take_buffer(reissue_class, tlp[h].data);
      if tlp[h].class = POSTED then
        idt_down[bucket(tlp[h].id)] := idt_down[bucket(tlp[h].id)] + 1;
      end;
      deliver(h);
      pop_group(reissue_class);
      group[reissue_class].flight := false;
    end;
    for l: 0..1 do
      if (l >= 1 | !lane_reissue) & l < lanes then
        c := lane_class[l];
        if c = UIO_REQUEST then
          take_buffer(c, 0);
        else
          h := store[c].entry[lane_entry[l]];
          take_buffer(c, tlp[h].data);
          if c = POSTED then
            idt_down[bucket(tlp[h].id)] := idt_down[bucket(tlp[h].id)] + 1;
          end;
          deliver(h);
        end;
      end;
    end;

    -- Park entry 0 and pop what left the windows
    if park_valid then
      h := store[park_class].entry[0];
      group[park_class].item[group[park_class].count] := h;
      group[park_class].written[group[park_class].count] := false;
      group[park_class].count := group[park_class].count + 1;
      pop_store(park_class, 1);
      left[park_class] := 1;
    end;
    for q: Class do
      pop_store(q, grant_count[q]);
      left[q] := left[q] + grant_count[q];
    end;

    -- Reserve credit for the selected record
    if select_valid then
      if group[select_class].flight then
        error "record chosen twice";
      end;
      group[select_class].flight := true;
      spend[select_class].header := spend[select_class].header + 1;
      spend[select_class].data := spend[select_class].data + tlp[group[select_class].item[0]].data;
    end;

    -- Write parked records one cycle after the park
    for q: Class do
      for j: 0..GROUP_SIZE-1 do
        if j < group[q].count then
          if !(park_valid & park_class = q & j = group[q].count - 1) then
            group[q].written[j] := true;
          end;
        end;
      end;
    end;

    -- Advance the re-issue read
    issue[3] := issue[2];
    issue[2] := issue[1];
    issue[1].valid := select_valid;
    if select_valid then
      issue[1].class := select_class;
    else
      undefine issue[1].class;
    end;

    -- Count flop room after this cycle's pops
    -- A parked entry 0 counts as a pop, because it leaves the flops at the same edge.
    for q: Class do
      room[q] := FLOPS - reg_slots[q] + left[q];
    end;

    -- Fetch from the banks into the room after pops
    for q: Class do
      for j: 0..FLOPS-1 do
        if j < store[q].slots then
          if store[q].pending[j] = 3 then
            store[q].pending[j] := 0;
          elsif store[q].pending[j] > 0 then
            store[q].pending[j] := store[q].pending[j] - 1;
          end;
        end;
      end;
      fetch := 0;
      if reg_bank[q] > 0 & room[q] > 0 then
        fetch := 2;
        if reg_bank[q] < fetch then
          fetch := reg_bank[q];
        end;
        if room[q] < fetch then
          fetch := room[q];
        end;
      end;
      for j: 0..1 do
        if j < fetch then
          store[q].pending[store[q].slots] := 2;
          store[q].slots := store[q].slots + 1;
        end;
      end;
    end;

    -- Route the stage Q headers of each queue together, on room after pops
    for l: 0..1 do
      if c_stage[l].kind != NO_HEADER then
        c := kind_class(c_stage[l].kind);
        arriving[c] := arriving[c] + 1;
      end;
    end;
    for q: Class do
      route[q] := TO_BANK;
      if reg_bank[q] = 0 & arriving[q] <= room[q] then
        if reg_fetched[q] = 0 & reg_delayed[q] = 0 then
          route[q] := TO_FLOPS;
        else
          route[q] := TO_DELAY;
        end;
      end;
    end;

    -- Write stage Q into the queues
    for l: 0..1 do
      if c_stage[l].kind != NO_HEADER then
        c := kind_class(c_stage[l].kind);
        enqueue(c_stage[l], route[c] != TO_BANK, route[c] = TO_DELAY);
      end;
    end;

    -- Stamp stage C
    for l: 0..1 do
      classify(i_stage[l]);
    end;
    c_stage := i_stage;

    -- Take the ingress beat
    accept(k0, t0);
    accept(k1, t1);
    i_stage[0].kind := k0;
    i_stage[1].kind := k1;
    if tagged(k0) then i_stage[0].tag := t0; else undefine i_stage[0].tag; end;
    if tagged(k1) then i_stage[1].tag := t1; else undefine i_stage[1].tag; end;
    if k0 != NO_HEADER then
      link_credit[kind_class(k0)] := link_credit[kind_class(k0)] - 1;
    end;
    if k1 != NO_HEADER then
      link_credit[kind_class(k1)] := link_credit[kind_class(k1)] - 1;
    end;

    -- Update the ID tables and their registered zero flags
    for b: Bucket do
      zero[b] := zero_next[b];
      if idt[b] < idt_down[b] then
        error "ID table count below zero";
      end;
      idt[b] := idt[b] - idt_down[b];
    end;

    -- Apply spends and the registered credit update
    for q: Class do
      if pool[q].header < spend[q].header | pool[q].data < spend[q].data then
        error "pool below zero";
      end;
      new_header := pool[q].header - spend[q].header;
      new_data := pool[q].data - spend[q].data;
      if update_valid then
        if update_pool = q then
          new_header := new_header + update.header;
          new_data := new_data + update.data;
        end;
      end;
      if new_header > header_limit(q) | new_data > data_limit(q) then
        error "credit update overflows the pool";
      end;
      pool[q].header := new_header;
      pool[q].data := new_data;
    end;
    update_valid := give != NO_UPDATE;
    if update_valid then
      found := false;
      for q: Class do
        if !found & (give = FULL_UPDATE & core_used[q].header > 0 | give = DATA_UPDATE & core_used[q].data > 0) then
          found := true;
          update_pool := q;
        end;
      end;
      update := core_used[update_pool];
      if give = DATA_UPDATE then
        update.header := 0;
      else
        core_used[update_pool].header := 0;
      end;
      core_used[update_pool].data := 0;
    else
      undefine update_pool;
      update.header := 0;
      update.data := 0;
    end;

    -- Return credit to the link layer
    for q: Class do
      out := 0;
      if !(q = POSTED & hold) then
        out := RETURN_LIMIT;
        if owed[q] < out then
          out := owed[q];
        end;
      end;
      if link_credit[q] + out > depth(q) then
        error "credit return beyond the queue depth";
      end;
      link_credit[q] := link_credit[q] + out;
      owed[q] := owed[q] - out + left[q];
    end;

    -- Count the wait of each group head
    for q: Class do
      if group[q].count > 0 & !group[q].flight & group[q].wait < STARVE_LIMIT then
        group[q].wait := group[q].wait + 1;
      end;
    end;

    -- Rotate priorities
    if granted_any then
      lane_next := next_class(last_class);
      if (lane_next = UIO_REQUEST) != (run = STORAGE_RUN) then
        lane_next := POSTED;
      end;
    end;
    if park_valid then
      park_next := next_group(park_class);
    end;
    if select_valid then
      issue_next := next_group(select_class);
    end;
  end;
end;

-- Reset

ruleset r: Run do
  startstate "reset"
  begin
    run := r;
    for t: Tag do
      live[t] := false;
      undefine tlp[t];
    end;
    for l: 0..1 do
      i_stage[l].kind := NO_HEADER;
      undefine i_stage[l].tag;
      c_stage[l].kind := NO_HEADER;
      undefine c_stage[l].tag;
    end;
    for q: Class do
      link_credit[q] := depth(q);
      store[q].count := 0;
      undefine store[q].entry;
      store[q].slots := 0;
      undefine store[q].pending;
      group[q].count := 0;
      undefine group[q].item;
      undefine group[q].written;
      group[q].flight := false;
      group[q].wait := 0;
      owed[q] := 0;
      pool[q].header := 0;
      pool[q].data := 0;
      core_used[q].header := header_limit(q);
      core_used[q].data := data_limit(q);
    end;
    for s: 1..3 do
      issue[s].valid := false;
      undefine issue[s].class;
    end;
    for b: Bucket do
      idt[b] := 0;
      zero[b] := true;
    end;
    lane_next := POSTED;
    park_next := POSTED;
    issue_next := POSTED;
    update_valid := false;
    undefine update_pool;
    update.header := 0;
    update.data := 0;
  end;
end;

-- Properties

function copies(t: Tag): 0..8;
var
  n: 0..8;
begin
  n := 0;
  for l: 0..1 do
    if tagged(i_stage[l].kind) then
      if i_stage[l].tag = t then n := n + 1; end;
    end;
    if tagged(c_stage[l].kind) then
      if c_stage[l].tag = t then n := n + 1; end;
    end;
  end;
  for q: Class do
    if q != UIO_REQUEST then
      for i: 0..1 do
        if i < store[q].count then
          if store[q].entry[i] = t then n := n + 1; end;
        end;
      end;
    end;
    for i: 0..GROUP_SIZE-1 do
      if i < group[q].count then
        if group[q].item[i] = t then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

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

-- A head may read a zero flag only while no posted write it must wait for is live.
function flag_agrees(q: Class; i: 0..1): boolean;
var
  h: Tag;
begin
  if q = POSTED | q = UIO_REQUEST | !in_window(q, i) then
    return true;
  end;
  h := store[q].entry[i];
  if !tlp[h].ido | !zero[bucket(tlp[h].id)] then
    return true;
  end;
  for p: Tag do
    if live[p] & p != h then
      if tlp[h].blocker[p] & tlp[p].class = POSTED then
        return false;
      end;
    end;
  end;
  return true;
end;

function issue_matches(q: Class): boolean;
var
  n: 0..3;
begin
  n := 0;
  for s: 1..3 do
    if issue[s].valid then
      if issue[s].class = q then n := n + 1; end;
    end;
  end;
  if group[q].flight then
    return n = 1;
  end;
  return n = 0;
end;

function pool_balances(q: Class): boolean;
var
  header: 0..4 * UIO_HEADERS;
  data: 0..4 * POOL_DATA + MAX_DATA;
begin
  header := pool[q].header + core_used[q].header;
  data := pool[q].data + core_used[q].data;
  if update_valid then
    if update_pool = q then
      header := header + update.header;
      data := data + update.data;
    end;
  end;
  if group[q].flight then
    header := header + 1;
    data := data + tlp[group[q].item[0]].data;
  end;
  return header = header_limit(q) & data = data_limit(q);
end;

function credits_balance(q: Class): boolean;
var
  n: 0..4 * UIO_DEPTH;
begin
  n := link_credit[q] + store[q].count + owed[q];
  for l: 0..1 do
    if i_stage[l].kind != NO_HEADER then
      if kind_class(i_stage[l].kind) = q then n := n + 1; end;
    end;
    if c_stage[l].kind != NO_HEADER then
      if kind_class(c_stage[l].kind) = q then n := n + 1; end;
    end;
  end;
  return n = depth(q);
end;

function delayed_behind_read(q: Class): boolean;
var
  seen: boolean;
begin
  seen := false;
  for j: 0..FLOPS-1 do
    if j < store[q].slots then
      if store[q].pending[j] = 1 | store[q].pending[j] = 2 then
        seen := true;
      elsif store[q].pending[j] = 3 & seen then
        return true;
      end;
    end;
  end;
  return false;
end;

invariant "no header lost or duplicated"
  forall t: Tag do
    (live[t] -> copies(t) = 1) & (!live[t] -> copies(t) = 0)
  end;

invariant "window entry 0 is valid whenever the queue holds an entry"
  forall q: Class do
    store[q].count = 0 | in_window(q, 0)
  end;

invariant "a record is chosen once and stays in flight until granted"
  forall q: Class do
    issue_matches(q)
  end;

invariant "a zero flag never hides a posted write that a head must wait for"
  forall q: Class do
    flag_agrees(q, 0) & flag_agrees(q, 1)
  end;

invariant "a stamp never hides an older posted write"
  forall h: Tag do
    forall p: Tag do
      stamps_agree(h, p)
    end
  end;

invariant "pool credits are conserved"
  forall q: Class do
    pool_balances(q)
  end;

invariant "link-layer credits are conserved"
  forall q: Class do
    credits_balance(q)
  end;

cover "a UIO entry is read from a bank"
  in_flight(UIO_REQUEST) > 0;

cover "a bank read is in flight behind a full window"
  in_window(UIO_REQUEST, 1) & in_flight(UIO_REQUEST) = 4;

cover "a header waits in the write data registers behind a bank read"
  delayed_behind_read(UIO_REQUEST);

cover "a posted write parks"
  group[POSTED].count > 0;

cover "a record is re-issued"
  issue[3].valid;

cover "a group head starves its queue"
  group[POSTED].wait = STARVE_LIMIT | group[NONPOSTED].wait = STARVE_LIMIT;

cover "posted returns are held back"
  held_back() & owed[POSTED] > 0;
