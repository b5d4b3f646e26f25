-- Message-level model of one half's slot queue, tags and returns.

const
  SLOTS: 4;
  IDS: 2;
  CHANNELS: 2;
  TAGQ: 2;      -- tag queue entries a channel
  GROUP: 2;     -- lines a check burst covers

  -- 0 shipped; 1 a burst with no tag takes a pending tag; 2 slot freed at
  -- release; 3 release ignores ID head; 4 check tags wait for a full group
  FAULT: 0;

type
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  id_t: scalarset(IDS);
  chan_t: scalarset(CHANNELS);
  word_t: 0..GROUP-1;
  entry_t: 0..TAGQ-1;
  depth_t: 0..TAGQ;
  content_t: enum { EMPTY, OWN, FOREIGN };

  slot_r: record
    valid: boolean;
    id: id_t;
    data_tag: boolean;   -- tag sent
    check_tag: boolean;
    data: content_t;
    check: content_t;
    word: word_t;        -- position of its check word in the check burst
    id_head: boolean;
    released: boolean;
    done: boolean;       -- may be freed
  end;

  tag_r: record
    check: boolean;
    slot: array[word_t] of slot_t;
    used: array[word_t] of boolean;
  end;

  chan_r: record
    depth: depth_t;
    tag: array[entry_t] of tag_r;
  end;

var
  queue: array[slot_t] of slot_r;
  head: slot_t;
  tail: slot_t;
  count: count_t;
  chan: array[chan_t] of chan_r;
  reading: array[slot_t] of boolean;   -- released line still being read

-- HELPERS

function age(s: slot_t): count_t;
begin
  return (s + SLOTS - head) % SLOTS;
end;

function present(s: slot_t): boolean;
begin
  return queue[s].data != EMPTY & queue[s].check != EMPTY;
end;

function eligible(s: slot_t): boolean;
begin
  return queue[s].valid
       & !queue[s].released
       & present(s)
       & (queue[s].id_head | FAULT = 3);
end;

function older_of_id(s: slot_t): boolean;
begin
  return exists t: slot_t do
           queue[t].valid
         & !queue[t].released
         & t != s
         & queue[t].id = queue[s].id
         & age(t) < age(s)
         end;
end;

function has_unreleased(r: id_t): boolean;
begin
  return exists t: slot_t do
           queue[t].valid & !queue[t].released & queue[t].id = r
         end;
end;

procedure clear_slot(s: slot_t);
begin
  undefine queue[s];
  queue[s].valid := false;
end;

procedure free_slots();
begin
  while count > 0 & queue[head].released & queue[head].done do
    clear_slot(head);
    head := (head + 1) % SLOTS;
    count := count - 1;
  end;
end;

procedure push_tag(c: chan_t; tag: tag_r);
begin
  chan[c].tag[chan[c].depth] := tag;
  chan[c].depth := chan[c].depth + 1;
end;

procedure pop_tag(c: chan_t);
begin
  for e: entry_t do
    if e + 1 < chan[c].depth then
      chan[c].tag[e] := chan[c].tag[e + 1];
    end;
  end;
  chan[c].depth := chan[c].depth - 1;
  undefine chan[c].tag[chan[c].depth];
end;

procedure write_data(s: slot_t; content: content_t);
begin
  if !queue[s].valid | !queue[s].data_tag | queue[s].data != EMPTY then
    error "data return for a slot that is not waiting for data";
  end;
  queue[s].data := content;
end;

procedure write_check(s: slot_t; content: content_t);
begin
  if !queue[s].valid | !queue[s].check_tag | queue[s].check != EMPTY then
    error "check word for a slot that is not waiting for one";
  end;
  queue[s].check := content;
end;

procedure deliver(c: chan_t; content: content_t);
var
  tag: tag_r;
begin
  tag := chan[c].tag[0];
  pop_tag(c);
  if tag.check then
    for j: word_t do
      if tag.used[j] then
        write_check(tag.slot[j], content);
      end;
    end;
  else
    write_data(tag.slot[0], content);
  end;
end;

-- RESET

startstate
begin
  for s: slot_t do
    clear_slot(s);
    reading[s] := false;
  end;
  for c: chan_t do
    undefine chan[c];
    chan[c].depth := 0;
  end;
  head := 0;
  tail := 0;
  count := 0;
end;

-- SCHEDULER

-- The shipped run ties the check word position to the slot parity to keep
-- the state space small. The full-group variant needs free positions.
ruleset r: id_t; w: word_t do
  rule "allocate"
    !queue[tail].valid & (FAULT = 4 | w = tail % GROUP)
  ==>
  var
    first: boolean;
  begin
    first := !has_unreleased(r);
    undefine queue[tail];
    queue[tail].valid := true;
    queue[tail].id := r;
    queue[tail].word := w;
    queue[tail].data_tag := false;
    queue[tail].check_tag := false;
    queue[tail].data := EMPTY;
    queue[tail].check := EMPTY;
    queue[tail].id_head := first;
    queue[tail].released := false;
    queue[tail].done := false;
    tail := (tail + 1) % SLOTS;
    count := count + 1;
  end;
end;

ruleset c: chan_t; s: slot_t do
  rule "data tag"
    queue[s].valid & !queue[s].data_tag & chan[c].depth < TAGQ
  ==>
  var
    tag: tag_r;
  begin
    undefine tag;
    tag.check := false;
    tag.slot[0] := s;
    tag.used[0] := true;
    push_tag(c, tag);
    queue[s].data_tag := true;
  end;
end;

-- Slot field j carries the line whose check word is word j of the burst.
ruleset c: chan_t; u0: boolean; u1: boolean; s0: slot_t; s1: slot_t do
  rule "check tag"
    chan[c].depth < TAGQ
    & (u0 | u1)
    & (FAULT != 4 | (u0 & u1))
    & (u0 -> (queue[s0].valid & !queue[s0].check_tag & queue[s0].word = 0))
    & (u1 -> (queue[s1].valid & !queue[s1].check_tag & queue[s1].word = 1))
    & (u0 | s0 = 0)
    & (u1 | s1 = 0)
  ==>
  var
    tag: tag_r;
  begin
    undefine tag;
    tag.check := true;
    tag.used[0] := u0;
    tag.used[1] := u1;
    if tag.used[0] then
      tag.slot[0] := s0;
      queue[s0].check_tag := true;
    end;
    if tag.used[1] then
      tag.slot[1] := s1;
      queue[s1].check_tag := true;
    end;
    push_tag(c, tag);
  end;
end;

-- CHANNELS

ruleset c: chan_t do
  rule "burst"
    chan[c].depth > 0
  ==>
  begin
    deliver(c, OWN);
  end;

  -- An untagged burst is dropped only when no tag waits. With a tag waiting
  -- it is taken for the burst of that tag.
  rule "burst with no tag"
    chan[c].depth = 0 | FAULT = 1
  ==>
  begin
    if chan[c].depth > 0 then
      deliver(c, FOREIGN);
    end;
  end;
end;

-- RELEASE

-- One line is read at a time. The pick model covers the pipeline.
rule "release"
  (forall s: slot_t do !reading[s] end)
  & (exists s: slot_t do eligible(s) end)
==>
var
  pick: slot_t;
  found: boolean;
begin
  found := false;
  for i: count_t do
    if i < SLOTS & !found & eligible((head + i) % SLOTS) then
      pick := (head + i) % SLOTS;
      found := true;
    end;
  end;

  assert !older_of_id(pick) "line released ahead of an older line of its ID";

  queue[pick].released := true;
  queue[pick].id_head := false;
  reading[pick] := true;
  if FAULT = 2 then
    queue[pick].done := true;
  end;

  -- next unreleased slot of the ID takes over
  found := false;
  for i: count_t do
    if i < SLOTS & !found then
      alias t: (head + i) % SLOTS do
        if queue[t].valid
         & !queue[t].released
         & queue[t].id = queue[pick].id then
          queue[t].id_head := true;
          found := true;
        end;
      end;
    end;
  end;

  free_slots();
end;

ruleset s: slot_t do
  rule "read"
    reading[s]
  ==>
  begin
    assert queue[s].valid & queue[s].released
      "slot freed before its line was read";
    assert queue[s].data = OWN & queue[s].check = OWN
      "released line does not carry its own data and check word";
    reading[s] := false;
    queue[s].done := true;
    free_slots();
  end;
end;


-- PROPERTIES

invariant "one ID head per ID with unreleased slots"
  forall r: id_t do
    (exists s: slot_t do queue[s].valid & !queue[s].released & queue[s].id = r end)
    ->
    (exists s: slot_t do
       queue[s].valid & !queue[s].released & queue[s].id = r & queue[s].id_head
     & forall t: slot_t do
         (queue[t].valid & !queue[t].released & queue[t].id = r & queue[t].id_head) -> t = s
       end
     end)
  end;

invariant "occupancy matches the pointers"
  (count = SLOTS | !queue[tail].valid)
  & (count = 0 | queue[head].valid)
  & (tail = (head + count) % SLOTS);

liveness "everything can drain"
  count = 0
  & (forall c: chan_t do chan[c].depth = 0 end)
  & (forall s: slot_t do !reading[s] end);
