-- queue manager, compare trees and scheduler, one rule per clock cycle

const
  slot_count : 3;
  link_count : 2;
  queue_count : 3;
  tree_depth : 3;

type
  slot_t : 0..slot_count-1;
  link_t : 0..link_count-1;
  queue_t : 0..queue_count-1;
  depth_t : 0..slot_count;
  entry_t : 0..slot_count-1;
  stamp_t : 0..slot_count;
  age_t : 0..tree_depth;
  stage_t : 1..tree_depth;
  phase_t : 0..3;
  ahead_t : enum { none, reading, loaded };

  -- queues 0 and 1 are the single sets of links 0 and 1, queue 2 is the pair
  queue_state : record
    head_valid : boolean;
    head : slot_t;
    owes : array [link_t] of boolean;
    age : age_t;
    ahead : ahead_t;
    next : slot_t;
    tail : slot_t;
  end;

  result_t : record
    valid : boolean;
    queue : queue_t;
    slot : slot_t;
    fresh : boolean;
  end;

  grant_t : record
    valid : boolean;
    link : link_t;
    queue : queue_t;
    slot : slot_t;
  end;

  -- reference list of each queue, checked against the flops and descriptors
  list_t : record
    count : depth_t;
    slot : array [entry_t] of slot_t;
  end;

var
  phase : phase_t;
  queue : array [queue_t] of queue_state;
  descriptor : array [slot_t] of slot_t;
  tree : array [link_t] of array [stage_t] of result_t;
  pending : grant_t;
  enable : array [link_t] of boolean;
  credit : array [link_t] of boolean;
  free : array [slot_t] of boolean;
  stamp : array [slot_t] of stamp_t;
  list : array [queue_t] of list_t;

function owes_link(q : queue_t; l : link_t) : boolean;
begin
  return queue[q].head_valid & queue[q].owes[l];
end;

function winner(l : link_t) : result_t;
var
  result : result_t;
begin
  result.valid := false;
  result.fresh := false;
  for q : queue_t do
    if owes_link(q, l) then
      if !result.valid | stamp[queue[q].head] < stamp[result.slot] then
        result.valid := true;
        result.queue := q;
        result.slot := queue[q].head;
      end;
    end;
  end;
  if !result.valid then
    undefine result.queue;
    undefine result.slot;
  end;
  return result;
end;

function eligible(l : link_t) : boolean;
begin
  return phase % 2 = 1 & enable[l] & credit[l] & tree[l][tree_depth].valid & tree[l][tree_depth].fresh;
end;

function free_slot() : depth_t;
begin
  for s : slot_t do
    if free[s] then
      return s;
    end;
  end;
  return slot_count;
end;

function settled(q : queue_t) : boolean;
begin
  for l : link_t do
    if queue[q].owes[l] then
      return false;
    end;
  end;
  return true;
end;

-- a head drop waits while the next descriptor is being read
function drop_ready(q : queue_t) : boolean;
begin
  return queue[q].ahead != reading & exists l : link_t do !enable[l] & owes_link(q, l) endexists;
end;

function held(s : slot_t) : depth_t;
var
  count : depth_t;
begin
  count := free[s] ? 1 : 0;
  for q : queue_t do
    for e : entry_t do
      if e < list[q].count & list[q].slot[e] = s & count < slot_count then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure retire(s : slot_t);
begin
  for t : slot_t do
    if !isundefined(stamp[t]) & stamp[t] > stamp[s] then
      stamp[t] := stamp[t] - 1;
    end;
  end;
  undefine stamp[s];
  undefine descriptor[s];
  free[s] := true;
end;

-- reference list

procedure list_push(q : queue_t; s : slot_t);
begin
  list[q].slot[list[q].count] := s;
  list[q].count := list[q].count + 1;
end;

procedure list_pop(q : queue_t);
begin
  for e : entry_t do
    if e + 1 < list[q].count then
      list[q].slot[e] := list[q].slot[e + 1];
    end;
  end;
  list[q].count := list[q].count - 1;
  undefine list[q].slot[list[q].count];
end;

-- one queue's flops for one cycle, with dequeue and enqueue taken together

procedure step_queue(q : queue_t; dequeue : boolean; enqueue : boolean; cell : slot_t);
var
  old_head : slot_t;
  old_tail : slot_t;
  single : boolean;
begin
  if queue[q].head_valid then
    old_head := queue[q].head;
    old_tail := queue[q].tail;
  end;
  single := queue[q].head_valid & queue[q].head = queue[q].tail;

  if dequeue & !single & queue[q].ahead != loaded then
    error "dequeue without the next descriptor";
  end;
  if queue[q].ahead = reading then
    queue[q].ahead := loaded;
  end;

  if dequeue then
    if single then
      queue[q].head_valid := false;
      undefine queue[q].head;
      undefine queue[q].tail;
      queue[q].ahead := none;
      undefine queue[q].next;
    else
      queue[q].head := queue[q].next;
      queue[q].age := 0;
      for l : link_t do
        queue[q].owes[l] := (q = l | q = queue_count - 1);
      end;
      if queue[q].head = old_tail & !enqueue then
        queue[q].ahead := none;
        undefine queue[q].next;
      elsif queue[q].head = old_tail then
        -- the read would meet the enqueue's write of the same entry, so the new cell is taken directly
        queue[q].ahead := loaded;
        queue[q].next := cell;
      else
        queue[q].ahead := reading;
        queue[q].next := descriptor[queue[q].head];
      end;
    end;
    retire(old_head);
    list_pop(q);
  end;

  if enqueue & !(dequeue & single) & !isundefined(old_tail) then
    descriptor[old_tail] := cell;
  end;

  if enqueue then
    if !queue[q].head_valid then
      queue[q].head_valid := true;
      queue[q].head := cell;
      queue[q].age := 0;
      for l : link_t do
        queue[q].owes[l] := (q = l | q = queue_count - 1);
      end;
      queue[q].ahead := none;
      undefine queue[q].next;
    elsif queue[q].head = old_tail then
      queue[q].ahead := loaded;
      queue[q].next := cell;
    end;
    queue[q].tail := cell;
    list_push(q, cell);
  end;

  if !queue[q].head_valid then
    undefine queue[q].owes;
    undefine queue[q].age;
  end;
end;

startstate "reset"
begin
  phase := 0;
  for q : queue_t do
    queue[q].head_valid := false;
    undefine queue[q].head;
    undefine queue[q].owes;
    undefine queue[q].age;
    queue[q].ahead := none;
    undefine queue[q].next;
    undefine queue[q].tail;
    list[q].count := 0;
    undefine list[q].slot;
  end;
  for s : slot_t do
    free[s] := true;
    undefine stamp[s];
    undefine descriptor[s];
  end;
  for l : link_t do
    enable[l] := true;
    credit[l] := false;
    for k : stage_t do
      tree[l][k].valid := false;
      tree[l][k].fresh := false;
      undefine tree[l][k].queue;
      undefine tree[l][k].slot;
    end;
  end;
  pending.valid := false;
  undefine pending.link;
  undefine pending.queue;
  undefine pending.slot;
end;

-- enqueue: writer 0 writes beat 3 in phase 3, writer 1 in phase 1
-- grant: decided in odd phases, applied with rd_start in the next cycle

ruleset arrival : 0..queue_count; toggle : 0..link_count; returned : 0..link_count; choice : link_t do
  rule "cycle"
    (arrival = queue_count | (phase % 2 = 1 & free_slot() != slot_count))
    & (returned = link_count | !credit[returned])
    & (choice = 0 | (eligible(0) & eligible(1)))
  ==>
  var
    grant : grant_t;
    sample : array [link_t] of result_t;
    dropped : depth_t;
    branch_dropped : boolean;
    cell : slot_t;
    l : link_t;
  begin
    -- scheduler
    grant.valid := false;
    if eligible(0) | eligible(1) then
      if eligible(0) & eligible(1) then
        l := choice;
      elsif eligible(0) then
        l := 0;
      else
        l := 1;
      end;
      grant.link := l;
      grant.queue := tree[l][tree_depth].queue;
      grant.slot := tree[l][tree_depth].slot;
      if queue[grant.queue].head_valid & queue[grant.queue].head = grant.slot & queue[grant.queue].owes[l] then
        grant.valid := true;
        credit[l] := false;
        for q : queue_t do
          if q != grant.queue & owes_link(q, l) & queue[q].age = tree_depth then
            if stamp[queue[q].head] < stamp[grant.slot] then
              error "grant passes an older head that the tree saw";
            end;
          end;
        end;
      end;
    end;

    -- compare trees sample the head state of this cycle
    for k : link_t do
      sample[k] := winner(k);
      sample[k].fresh := !(grant.valid & grant.link = k) & !(pending.valid & pending.link = k);
      if grant.valid & grant.link = k then
        tree[k][1].fresh := false;
        tree[k][2].fresh := false;
      end;
      tree[k][3] := tree[k][2];
      tree[k][2] := tree[k][1];
      tree[k][1] := sample[k];
    end;

    -- head drop, one a cycle, never beside a grant
    dropped := queue_count;
    branch_dropped := false;
    if phase % 2 = 1 then
      for q : queue_t do
        if dropped = queue_count & drop_ready(q) then
          dropped := q;
          for k : link_t do
            if !branch_dropped & !enable[k] & queue[q].owes[k] then
              queue[q].owes[k] := false;
              branch_dropped := true;
            end;
          end;
        end;
      end;
    end;

    -- grant from the cycle before
    if pending.valid then
      if !owes_link(pending.queue, pending.link) | queue[pending.queue].head != pending.slot then
        error "grant of a branch that the head does not owe";
      end;
      queue[pending.queue].owes[pending.link] := false;
    end;

    -- queue flops and descriptors
    for q : queue_t do
      if queue[q].head_valid & queue[q].age < tree_depth then
        queue[q].age := queue[q].age + 1;
      end;
    end;

    cell := 0;
    if arrival != queue_count then
      cell := free_slot();
      free[cell] := false;
      stamp[cell] := 0;
      for s : slot_t do
        if s != cell & !free[s] then
          stamp[cell] := stamp[cell] + 1;
        end;
      end;
    end;
    for q : queue_t do
      step_queue(q,
        queue[q].head_valid & settled(q) & ((pending.valid & pending.queue = q) | dropped = q),
        arrival = q,
        cell);
    end;

    if grant.valid then
      pending := grant;
    else
      pending.valid := false;
      undefine pending.link;
      undefine pending.queue;
      undefine pending.slot;
    end;

    -- registers and transmit queues
    if toggle != link_count then
      enable[toggle] := !enable[toggle];
    end;
    if returned != link_count then
      credit[returned] := true;
    end;
    phase := (phase + 1) % 4;
  end;
end;

invariant "flops and descriptors match the queue contents"
  forall q : queue_t do
    queue[q].head_valid = (list[q].count > 0)
    & (list[q].count = 0 | (queue[q].head = list[q].slot[0] & queue[q].tail = list[q].slot[list[q].count - 1]))
    & (list[q].count >= 2 | queue[q].ahead = none)
    & (list[q].count < 2 | (queue[q].ahead != none & !isundefined(queue[q].next) & queue[q].next = list[q].slot[1]))
    & forall e : entry_t do
        e < 1 | e + 1 >= list[q].count
        | (!isundefined(descriptor[list[q].slot[e]]) & descriptor[list[q].slot[e]] = list[q].slot[e + 1])
      endforall
  endforall;

invariant "no slot held twice"
  forall s : slot_t do held(s) = 1 endforall;

invariant "each queue in stamp order"
  forall q : queue_t do
    forall e : entry_t do
      e + 1 >= list[q].count | stamp[list[q].slot[e]] < stamp[list[q].slot[e + 1]]
    endforall
  endforall;

liveness "queues drain"
  forall q : queue_t do !queue[q].head_valid endforall;
