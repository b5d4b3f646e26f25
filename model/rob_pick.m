-- Cycle model of one half's slot queue, pick and release pipeline.

const
  SLOTS: 4;
  IDS: 2;

  -- 0 shipped; 1 allocation links behind a slot picked in the same cycle
  -- (R2); 2 slot freed at the pick (R7); 3 slot freed when it leaves S;
  -- 4 pick not held by adv; 5 pick ignores ID head
  FAULT: 0;

type
  slot_t: 0..SLOTS-1;
  id_t: 0..IDS-1;
  alloc_t: 0..IDS;          -- IDS: no request
  event_t: 0..SLOTS;        -- SLOTS: no line completes

  slot_r: record
    valid: boolean;
    data: boolean;
    check: boolean;
    id_head: boolean;
    released: boolean;
    done: boolean;
    rid: id_t;
    has_next: boolean;
    next: slot_t;
  end;

  youngest_r: record
    valid: boolean;
    slot: slot_t;
  end;

  line_r: record
    valid: boolean;
    slot: slot_t;
    clean: boolean;   -- SRAM words not overwritten under it
  end;

var
  queue: array[slot_t] of slot_r;
  youngest: array[id_t] of youngest_r;
  head: slot_t;
  tail: slot_t;
  adv: boolean;
  in_s: line_r;     -- P register
  in_d: line_r;     -- SRAM outputs
  in_c: line_r;     -- D register
  in_o: line_r;     -- C register
  out: line_r;      -- R channel register
  skid: line_r;

-- HELPERS

function age(s: slot_t): 0..SLOTS;
begin
  return (s + SLOTS - head) % SLOTS;
end;

function eligible(s: slot_t): boolean;
begin
  return queue[s].valid
       & queue[s].data
       & queue[s].check
       & !queue[s].released
       & (queue[s].id_head | FAULT = 5);
end;

function older_of_id(s: slot_t): boolean;
begin
  return exists t: slot_t do
           queue[t].valid
         & !queue[t].released
         & t != s
         & queue[t].rid = queue[s].rid
         & age(t) < age(s)
         end;
end;

function empty_line(): line_r;
var
  l: line_r;
begin
  undefine l;
  l.valid := false;
  return l;
end;

procedure clear_slot(s: slot_t);
begin
  undefine queue[s];
  queue[s].valid := false;
end;

-- RESET

startstate
begin
  for s: slot_t do
    clear_slot(s);
  end;
  for r: id_t do
    undefine youngest[r];
    youngest[r].valid := false;
  end;
  head := 0;
  tail := 0;
  adv := true;
  in_s := empty_line();
  in_d := empty_line();
  in_c := empty_line();
  in_o := empty_line();
  out := empty_line();
  skid := empty_line();
end;

-- ONE CYCLE

ruleset a: alloc_t; e: event_t; rready: boolean do
  rule "cycle"
    e = SLOTS | (queue[e].valid & !queue[e].data)
  ==>
  var
    picked: boolean;
    pick: slot_t;
    pick_line: line_r;
    take: boolean;
    free_head: boolean;
    n: slot_t;
    young: youngest_r;
  begin
    -- youngest is read before this cycle's pick clears it
    if a < IDS then
      young := youngest[a];
    end;

    -- pick, oldest eligible from the head
    picked := false;
    if adv | FAULT = 4 then
      for i: 0..SLOTS-1 do
        if !picked & eligible((head + i) % SLOTS) then
          pick := (head + i) % SLOTS;
          picked := true;
        end;
      end;
    end;
    if picked then
      assert !older_of_id(pick) "line picked ahead of an older line of its ID";
      pick_line.valid := true;
      pick_line.slot := pick;
      pick_line.clean := true;
    else
      pick_line := empty_line();
    end;

    free_head := queue[head].valid & queue[head].released & queue[head].done;

    -- presence, and SRAM writes under lines still reading
    -- Data and check word of a line arrive together here. Their order
    -- against each other is covered by the message model.
    if e < SLOTS then
      queue[e].data := true;
      queue[e].check := true;
      if in_s.valid & in_s.slot = e then
        in_s.clean := false;
      end;
      if in_d.valid & in_d.slot = e then
        in_d.clean := false;
      end;
    end;

    -- R channel
    take := !out.valid | rready;
    if out.valid & rready then
      assert out.clean "released line does not carry its own data and check word";
    end;

    -- release pipeline
    if !adv then
      if take then
        out := skid;
        skid := empty_line();
      end;
    else
      if take then
        out := in_o;
      elsif in_o.valid then
        skid := in_o;
      end;
      if in_d.valid & FAULT != 2 & FAULT != 3 then
        queue[in_d.slot].done := true;
      end;
      if in_s.valid & FAULT = 3 then
        queue[in_s.slot].done := true;
      end;
      in_o := in_c;
      in_c := in_d;
      in_d := in_s;
      in_s := pick_line;
    end;
    adv := !skid.valid;

    -- pick updates the slot and hands ID head on
    if picked then
      queue[pick].released := true;
      queue[pick].id_head := false;
      if FAULT = 2 then
        queue[pick].done := true;
      end;
      if queue[pick].has_next then
        queue[queue[pick].next].id_head := true;
      end;
      if youngest[queue[pick].rid].valid & youngest[queue[pick].rid].slot = pick then
        undefine youngest[queue[pick].rid];
        youngest[queue[pick].rid].valid := false;
      end;
    end;

    -- allocation at the tail
    if a < IDS & !queue[tail].valid then
      n := tail;
      undefine queue[n];
      queue[n].valid := true;
      queue[n].data := false;
      queue[n].check := false;
      queue[n].released := false;
      queue[n].done := false;
      queue[n].rid := a;
      queue[n].has_next := false;
      if !young.valid then
        queue[n].id_head := true;
      elsif FAULT != 1 & picked & young.slot = pick then
        queue[n].id_head := true;
      else
        queue[n].id_head := false;
        queue[young.slot].has_next := true;
        queue[young.slot].next := n;
      end;
      youngest[a].valid := true;
      youngest[a].slot := n;
      tail := (tail + 1) % SLOTS;
    end;

    -- queue head, one slot a cycle
    if free_head then
      clear_slot(head);
      head := (head + 1) % SLOTS;
    end;
  end;
end;

-- PROPERTIES

invariant "one ID head per ID with unreleased slots"
  forall r: id_t do
    (exists s: slot_t do queue[s].valid & !queue[s].released & queue[s].rid = r end)
    ->
    (exists s: slot_t do
       queue[s].valid & !queue[s].released & queue[s].rid = r & queue[s].id_head
     & forall t: slot_t do
         (queue[t].valid & !queue[t].released & queue[t].rid = r & queue[t].id_head) -> t = s
       end
     end)
  end;

invariant "no slot freed before its read"
  in_s.valid -> (queue[in_s.slot].valid & queue[in_s.slot].released);

liveness "every allocated line can be released"
  (forall s: slot_t do !queue[s].valid end)
  & !in_s.valid & !in_d.valid & !in_c.valid & !in_o.valid
  & !out.valid & !skid.valid;
