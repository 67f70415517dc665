-- a cell's life from slot allocation to release, one rule per message

const
  slot_count : 3;
  writer_count : 2;
  reader_count : 2;
  link_count : 2;
  queue_count : 3;
  drop_outcome : 3;

type
  slot_t : 0..slot_count-1;
  writer_t : 0..writer_count-1;
  reader_t : 0..reader_count-1;
  link_t : 0..link_count-1;
  queue_t : 0..queue_count-1;
  depth_t : 0..slot_count;
  entry_t : 0..slot_count-1;
  stamp_t : 0..slot_count;
  tag_t : 0..2*writer_count-1;
  phase_t : enum { idle, body };

  -- queues 0 and 1 are the single sets of links 0 and 1, queue 2 is the pair
  cell_t : record
    slot : slot_t;
    tag : tag_t;
    stamp : stamp_t;
    owes : array [link_t] of boolean;
  end;

  writer_state : record
    phase : phase_t;
    slot : slot_t;
    tag : tag_t;
    stamp : stamp_t;
    toggle : boolean;
  end;

  queue_state : record
    count : depth_t;
    entry : array [entry_t] of cell_t;
  end;

  reader_state : record
    busy : boolean;
    slot : slot_t;
    tag : tag_t;
    last : boolean;
  end;

var
  free : array [slot_t] of boolean;
  reserve : array [writer_t] of slot_t;
  turn : writer_t;
  writer : array [writer_t] of writer_state;
  front : array [slot_t] of tag_t;
  back : array [slot_t] of tag_t;
  queue : array [queue_t] of queue_state;
  reader : array [reader_t] of reader_state;
  first_read : reader_t;
  enable : array [link_t] of boolean;
  stamps : stamp_t;

-- free map

function reserved(s : slot_t) : boolean;
begin
  for w : writer_t do
    if !isundefined(reserve[w]) & reserve[w] = s then
      return true;
    end;
  end;
  return false;
end;

function candidate(s : slot_t) : boolean;
begin
  return free[s] & !reserved(s);
end;

procedure receive_take(w : writer_t; s : slot_t);
begin
  if isundefined(reserve[w]) | reserve[w] != s | !free[s] then
    error "take of a slot that is not reserved for this writer";
  end;
  free[s] := false;
  undefine reserve[w];
end;

procedure receive_release(s : slot_t);
begin
  if free[s] | reserved(s) then
    error "release of a free slot";
  end;
  free[s] := true;
  undefine front[s];
  undefine back[s];
end;

-- stamps are kept as ranks among the live ones, so equal orders give equal states

procedure take_stamp(w : writer_t);
begin
  writer[w].stamp := stamps;
  stamps := stamps + 1;
end;

procedure retire_stamp(old : stamp_t);
begin
  for q : queue_t do
    for e : entry_t do
      if e < queue[q].count & queue[q].entry[e].stamp > old then
        queue[q].entry[e].stamp := queue[q].entry[e].stamp - 1;
      end;
    end;
  end;
  for w : writer_t do
    if !isundefined(writer[w].stamp) & writer[w].stamp > old then
      writer[w].stamp := writer[w].stamp - 1;
    end;
  end;
  stamps := stamps - 1;
end;

-- ingress

procedure clear_writer(w : writer_t);
begin
  if !isundefined(writer[w].stamp) then
    retire_stamp(writer[w].stamp);
  end;
  writer[w].phase := idle;
  undefine writer[w].slot;
  undefine writer[w].tag;
  undefine writer[w].stamp;
end;

-- queue manager

procedure receive_enqueue(q : queue_t; w : writer_t);
var
  tail : depth_t;
begin
  tail := queue[q].count;
  if tail = slot_count then
    error "enqueue to a full queue";
  end;
  for p : queue_t do
    for e : entry_t do
      if e < queue[p].count & queue[p].entry[e].slot = writer[w].slot then
        error "enqueue of a slot that is already queued";
      end;
    end;
  end;
  queue[q].entry[tail].slot := writer[w].slot;
  queue[q].entry[tail].tag := writer[w].tag;
  queue[q].entry[tail].stamp := writer[w].stamp;
  for l : link_t do
    queue[q].entry[tail].owes[l] := (q = l | q = queue_count - 1);
  end;
  queue[q].count := tail + 1;
  undefine writer[w].stamp;
end;

procedure dequeue(q : queue_t);
var
  head : cell_t;
begin
  head := queue[q].entry[0];
  for l : link_t do
    if head.owes[l] then
      error "dequeue of a head that still owes a branch";
    end;
  end;
  for e : entry_t do
    if e + 1 < queue[q].count then
      queue[q].entry[e] := queue[q].entry[e + 1];
    end;
  end;
  queue[q].count := queue[q].count - 1;
  undefine queue[q].entry[queue[q].count];
  retire_stamp(head.stamp);
end;

function owes_link(q : queue_t; l : link_t) : boolean;
begin
  return queue[q].count > 0 & queue[q].entry[0].owes[l];
end;

function settled(q : queue_t) : boolean;
begin
  for l : link_t do
    if queue[q].entry[0].owes[l] then
      return false;
    end;
  end;
  return true;
end;

-- link arbiter, oldest head among the queues that owe the link

function oldest(l : link_t) : depth_t;
var
  best : depth_t;
begin
  best := queue_count;
  for q : queue_t do
    if owes_link(q, l) then
      if best = queue_count then
        best := q;
      elsif queue[q].entry[0].stamp < queue[best].entry[0].stamp then
        best := q;
      end;
    end;
  end;
  return best;
end;

function read_of(s : slot_t; t : tag_t) : depth_t;
begin
  for r : reader_t do
    if reader[r].busy & reader[r].slot = s & reader[r].tag = t then
      return r;
    end;
  end;
  return reader_count;
end;

-- checks

function holders(s : slot_t) : depth_t;
var
  count : 0..8;
  queued : boolean;
begin
  count := 0;
  if candidate(s) then
    count := count + 1;
  end;
  for w : writer_t do
    if !isundefined(reserve[w]) & reserve[w] = s then
      count := count + 1;
    end;
    if writer[w].phase = body & writer[w].slot = s then
      count := count + 1;
    end;
  end;
  for r : reader_t do
    if reader[r].busy & reader[r].slot = s then
      queued := false;
      for q : queue_t do
        for e : entry_t do
          if e < queue[q].count & queue[q].entry[e].slot = s & queue[q].entry[e].tag = reader[r].tag then
            queued := true;
          end;
        end;
      end;
      if !queued & !(r = 1 & reader[0].busy & reader[0].slot = s & reader[0].tag = reader[1].tag) then
        count := count + 1;
      end;
    end;
  end;
  for q : queue_t do
    for e : entry_t do
      if e < queue[q].count & queue[q].entry[e].slot = s then
        count := count + 1;
      end;
    end;
  end;
  if count > slot_count then
    return slot_count;
  end;
  return count;
end;

startstate "reset"
begin
  for s : slot_t do
    free[s] := true;
    undefine front[s];
    undefine back[s];
  end;
  for w : writer_t do
    undefine reserve[w];
    writer[w].phase := idle;
    writer[w].toggle := false;
    undefine writer[w].slot;
    undefine writer[w].tag;
    undefine writer[w].stamp;
  end;
  turn := 0;
  for q : queue_t do
    queue[q].count := 0;
    undefine queue[q].entry;
  end;
  for r : reader_t do
    reader[r].busy := false;
    undefine reader[r].slot;
    undefine reader[r].tag;
    undefine reader[r].last;
  end;
  undefine first_read;
  for l : link_t do
    enable[l] := true;
  end;
  stamps := 0;
end;

-- allocate: writer 0 gets the lowest candidate, writer 1 the highest other one

rule "allocate"
  (isundefined(reserve[0]) | isundefined(reserve[1])) & exists s : slot_t do candidate(s) endexists
==>
var
  pick0 : depth_t;
  pick1 : depth_t;
begin
  pick0 := slot_count;
  pick1 := slot_count;
  if isundefined(reserve[0]) then
    for s : slot_t do
      if pick0 = slot_count & candidate(s) then
        pick0 := s;
      end;
    end;
  end;
  if isundefined(reserve[1]) then
    for s : slot_t do
      if candidate(s) & s != pick0 then
        pick1 := s;
      end;
    end;
  end;
  if pick0 != slot_count & pick1 = slot_count & isundefined(reserve[1]) & turn = 1 then
    pick1 := pick0;
    pick0 := slot_count;
  end;
  if isundefined(reserve[0]) & isundefined(reserve[1]) & (pick0 = slot_count | pick1 = slot_count) then
    turn := 1 - turn;
  end;
  if pick0 != slot_count then
    reserve[0] := pick0;
  end;
  if pick1 != slot_count then
    reserve[1] := pick1;
  end;
end;

-- write, then enqueue or drop

ruleset w : writer_t do

  rule "beat 0"
    writer[w].phase = idle & !isundefined(reserve[w])
  ==>
  begin
    writer[w].slot := reserve[w];
    receive_take(w, reserve[w]);
    writer[w].toggle := !writer[w].toggle;
    writer[w].tag := 2 * w + (writer[w].toggle ? 1 : 0);
    front[writer[w].slot] := writer[w].tag;
    writer[w].phase := body;
  end;

  rule "sop in mid cell"
    writer[w].phase = body
  ==>
  begin
    receive_release(writer[w].slot);
    clear_writer(w);
  end;

  ruleset outcome : 0..drop_outcome do
    rule "beat 3"
      writer[w].phase = body
    ==>
    begin
      back[writer[w].slot] := writer[w].tag;
      take_stamp(w);
      if outcome = drop_outcome then
        receive_release(writer[w].slot);
      else
        receive_enqueue(outcome, w);
      end;
      clear_writer(w);
    end;
  end;

end;

-- grant one branch, read, release on the last copy

ruleset l : link_t; r : reader_t do
  rule "grant"
    enable[l] & !reader[r].busy & oldest(l) != queue_count
  ==>
  var
    q : queue_t;
  begin
    q := oldest(l);
    queue[q].entry[0].owes[l] := false;
    reader[r].busy := true;
    reader[r].slot := queue[q].entry[0].slot;
    reader[r].tag := queue[q].entry[0].tag;
    reader[r].last := settled(q);
    if !reader[1 - r].busy then
      first_read := r;
    end;
    if settled(q) then
      dequeue(q);
    end;
  end;
end;

-- two grants of one cell fall in different bus slots, so reads end in start order
ruleset r : reader_t do
  rule "beat 3 read"
    reader[r].busy & first_read = r
  ==>
  var
    s : slot_t;
  begin
    s := reader[r].slot;
    if isundefined(front[s]) | isundefined(back[s]) | front[s] != reader[r].tag | back[s] != reader[r].tag then
      error "copy reads another cell's beats";
    end;
    if reader[r].last then
      receive_release(s);
    end;
    reader[r].busy := false;
    undefine reader[r].slot;
    undefine reader[r].tag;
    undefine reader[r].last;
    if reader[1 - r].busy then
      first_read := 1 - r;
    else
      undefine first_read;
    end;
  end;
end;

-- disabled link, drop its branch at the head

ruleset q : queue_t; l : link_t do
  rule "head drop"
    !enable[l] & owes_link(q, l)
  ==>
  var
    s : slot_t;
    t : tag_t;
    r : depth_t;
  begin
    s := queue[q].entry[0].slot;
    t := queue[q].entry[0].tag;
    queue[q].entry[0].owes[l] := false;
    if settled(q) then
      dequeue(q);
      r := read_of(s, t);
      if r != reader_count then
        reader[r].last := true;
      else
        receive_release(s);
      end;
    end;
  end;
end;

-- link enable register

ruleset l : link_t do
  rule "link enable"
    true
  ==>
  begin
    enable[l] := !enable[l];
  end;
end;

invariant "no slot held twice, no slot lost"
  forall s : slot_t do holders(s) = 1 endforall;

invariant "each queue in stamp order"
  forall q : queue_t do
    forall e : entry_t do
      e + 1 >= queue[q].count | queue[q].entry[e].stamp < queue[q].entry[e + 1].stamp
    endforall
  endforall;

liveness "every slot returns"
  forall s : slot_t do free[s] endforall;
