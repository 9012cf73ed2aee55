-- Tag and slot protocol of the fetcher, one step per message

const
  SLICES : 2;
  QPS : 2;
  TAGS : 2;
  SLOTS : 4;
  DESCS : 2;
  MIN_SLOTS_0 : 0;
  MIN_SLOTS_1 : 0;
  LIGHT_SLOTS : 1;
  RESETS : true;
  QUARANTINE : true;

type
  Slice : 0..SLICES-1;
  Qp : 0..QPS-1;
  Tag : scalarset(TAGS);
  Slot : scalarset(SLOTS);
  Count : 0..SLOTS;
  Seq : 0..1;
  Window : 0..2;
  Windows : 1..2;
  Beat : 0..1;

  -- SINGLE is one read of one window, aligned. SPLIT starts 32 bytes into its first window,
  -- is cut into reads of one and two windows, and its last window only completes the second
  -- output beat, so that beat frees two slots.
  Shape : enum { SINGLE, SPLIT };

  Data : record
    slice : Slice;
    qp : Qp;
    seq : Seq;
    window : Window;
  end;

  SlotState : enum { FREE, RESERVED, FILLED, FAILED };

  SlotEntry : record
    state : SlotState;
    qp : Qp;
    next : Slot;
    data : Data;
    sop : boolean;
    eop : boolean;
    shifted : boolean;
    tail : boolean;
  end;

  QpList : record
    head : Slot;
    tail : Slot;
    length : Count;
  end;

  Request : record
    qp : Qp;
    first : Slot;
    windows : Windows;
    seq : Seq;
    window : Window;
  end;

  IssueQp : record
    active : boolean;
    shape : Shape;
    read : 0..1;
    seq : Seq;
    use : Count;
  end;

  TagEntry : record
    active : boolean;
    qp : Qp;
    next : Slot;
    left : Windows;
  end;

  Expect : record
    shapes : array [0..DESCS-1] of Shape;
    count : 0..DESCS;
    beat : Beat;
    seq : Seq;
  end;

  SliceState : record
    slot : array [Slot] of SlotEntry;
    list : array [Qp] of QpList;
    issue : array [Qp] of IssueQp;
    pool : Count;
    hold : boolean;
    hold_qp : Qp;
    pending : array [0..SLOTS-1] of Request;
    pending_count : Count;
    entry : array [Tag] of TagEntry;
    expect : array [Qp] of Expect;
  end;

  HostRead : record
    active : boolean;
    slice : Slice;
    data : Data;
    left : Windows;
  end;

  PoolTag : record
    used : boolean;
    slice : Slice;
  end;

var
  slices : array [Slice] of SliceState;
  tags : array [Tag] of PoolTag;
  quarantine : boolean;
  host : array [Tag] of HostRead;
  stale : array [Tag] of HostRead;

-- shapes

function read_windows(shape : Shape; read : 0..1) : Windows;
begin
  if shape = SPLIT & read = 1 then
    return 2;
  end;
  return 1;
end;

function last_read(shape : Shape) : 0..1;
begin
  if shape = SPLIT then
    return 1;
  end;
  return 0;
end;

function last_beat(shape : Shape) : Beat;
begin
  if shape = SPLIT then
    return 1;
  end;
  return 0;
end;

-- Slice 1 is a light neighbour that only competes for tags: one QP, one single-window
-- descriptor at a time and a pool of LIGHT_SLOTS.

function light(s : Slice) : boolean;
begin
  return s = 1;
end;

function min_slots(s : Slice; q : Qp) : Count;
begin
  if light(s) then
    return 0;
  elsif q = 0 then
    return MIN_SLOTS_0;
  end;
  return MIN_SLOTS_1;
end;

function pool_size(s : Slice) : Count;
begin
  if light(s) then
    return LIGHT_SLOTS;
  end;
  return SLOTS - MIN_SLOTS_0 - MIN_SLOTS_1;
end;

function above_min(s : Slice; use : 0..SLOTS+2; q : Qp) : 0..SLOTS+2;
begin
  if use > min_slots(s, q) then
    return use - min_slots(s, q);
  end;
  return 0;
end;

function free_slots(s : Slice) : Count;
var
  n : Count;
begin
  n := 0;
  for i : Slot do
    if slices[s].slot[i].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function first_free(s : Slice) : Slot;
begin
  for i : Slot do
    if slices[s].slot[i].state = FREE then
      return i;
    end;
  end;
  error "no free slot";
end;

-- slice and pool reset

procedure clear_slot(var e : SlotEntry);
begin
  undefine e;
  e.state := FREE;
end;

procedure clear_slice(s : Slice);
begin
  undefine slices[s];
  for i : Slot do
    clear_slot(slices[s].slot[i]);
  end;
  for q : Qp do
    slices[s].list[q].length := 0;
    slices[s].issue[q].active := false;
    slices[s].issue[q].use := 0;
    slices[s].expect[q].count := 0;
  end;
  slices[s].pool := pool_size(s);
  slices[s].hold := false;
  slices[s].pending_count := 0;
  for t : Tag do
    slices[s].entry[t].active := false;
  end;
end;

procedure clear_pool();
begin
  for t : Tag do
    undefine tags[t];
    tags[t].used := false;
  end;
end;

-- slot reservation and allocation

function pool_take(s : Slice; q : Qp; n : Windows) : Count;
var
  use : Count;
begin
  use := slices[s].issue[q].use;
  return above_min(s, use + n, q) - above_min(s, use, q);
end;

function can_reserve(s : Slice; q : Qp) : boolean;
var
  n : Windows;
begin
  n := read_windows(slices[s].issue[q].shape, slices[s].issue[q].read);
  return pool_take(s, q, n) <= slices[s].pool;
end;

procedure allocate(s : Slice; q : Qp);
var
  n : Windows;
  shape : Shape;
  read : 0..1;
  index : Window;
  first : Slot;
  slot : Slot;
begin
  alias issue : slices[s].issue[q] do
  alias list : slices[s].list[q] do
    shape := issue.shape;
    read := issue.read;
    n := read_windows(shape, read);
    assert free_slots(s) >= n "reserved slots not free";
    slices[s].pool := slices[s].pool - pool_take(s, q, n);
    issue.use := issue.use + n;

    index := read;
    for k := 1 to n do
      slot := first_free(s);
      if k = 1 then
        first := slot;
      end;
      alias e : slices[s].slot[slot] do
        e.state := RESERVED;
        e.qp := q;
        e.sop := index = 0;
        e.shifted := shape = SPLIT;
        e.eop := (shape = SINGLE) | (index = 2);
        e.tail := index = 2;
      end;
      if list.length = 0 then
        list.head := slot;
      else
        slices[s].slot[list.tail].next := slot;
      end;
      list.tail := slot;
      list.length := list.length + 1;
      if index < 2 then
        index := index + 1;
      end;
    end;

    alias r : slices[s].pending[slices[s].pending_count] do
      r.qp := q;
      r.first := first;
      r.windows := n;
      r.seq := issue.seq;
      r.window := read;
    end;
    slices[s].pending_count := slices[s].pending_count + 1;

    if read = last_read(shape) then
      issue.active := false;
      undefine issue.shape;
      undefine issue.read;
      undefine issue.seq;
    else
      issue.read := read + 1;
    end;
  end;
  end;
end;

-- descriptors

ruleset s : Slice; q : Qp; shape : Shape do
  rule "descriptor"
    !slices[s].issue[q].active & slices[s].expect[q].count < DESCS
    & (!light(s) | q = 0 & shape = SINGLE & slices[s].expect[q].count = 0)
  ==>
  begin
    alias x : slices[s].expect[q] do
      if x.count = 0 then
        x.beat := 0;
        x.seq := 0;
      end;
      x.shapes[x.count] := shape;
      slices[s].issue[q].active := true;
      slices[s].issue[q].shape := shape;
      slices[s].issue[q].read := 0;
      slices[s].issue[q].seq := (x.seq + x.count) % 2;
      x.count := x.count + 1;
    end;
  end;
endruleset;

-- A read that cannot reserve holds the slice's issue path until slots come back.

ruleset s : Slice; q : Qp do
  rule "reserve"
    slices[s].issue[q].active
    & (!slices[s].hold | slices[s].hold_qp = q & can_reserve(s, q))
  ==>
  begin
    if can_reserve(s, q) then
      allocate(s, q);
      slices[s].hold := false;
      undefine slices[s].hold_qp;
    elsif !slices[s].hold then
      slices[s].hold := true;
      slices[s].hold_qp := q;
    end;
  end;
endruleset;

-- tag grant, oldest request of the slice first

ruleset s : Slice; t : Tag do
  rule "grant"
    !quarantine & !tags[t].used & slices[s].pending_count > 0
  ==>
  var
    r : Request;
  begin
    r := slices[s].pending[0];
    for i := 1 to SLOTS - 1 do
      if i < slices[s].pending_count then
        slices[s].pending[i - 1] := slices[s].pending[i];
      end;
    end;
    undefine slices[s].pending[slices[s].pending_count - 1];
    slices[s].pending_count := slices[s].pending_count - 1;

    assert !slices[s].entry[t].active "grant of a tag whose entry is active";
    tags[t].used := true;
    tags[t].slice := s;
    alias e : slices[s].entry[t] do
      e.active := true;
      e.qp := r.qp;
      e.next := r.first;
      e.left := r.windows;
    end;

    assert !host[t].active "host holds a read of a free tag";
    host[t].active := true;
    host[t].slice := s;
    host[t].data.slice := s;
    host[t].data.qp := r.qp;
    host[t].data.seq := r.seq;
    host[t].data.window := r.window;
    host[t].left := r.windows;
  end;
endruleset;

-- completion beats

procedure tag_free(s : Slice; t : Tag);
begin
  assert tags[t].used & tags[t].slice = s "tag returned by a slice that does not own it";
  undefine slices[s].entry[t];
  slices[s].entry[t].active := false;
  undefine tags[t];
  tags[t].used := false;
end;

procedure slice_beat(s : Slice; t : Tag; d : Data; failed : boolean);
var
  slot : Slot;
begin
  alias e : slices[s].entry[t] do
    assert e.active "completion for a tag with no active entry";
    slot := e.next;
    assert slices[s].slot[slot].state = RESERVED "completion into a slot that is not waiting";
    assert slices[s].slot[slot].qp = e.qp "completion into a slot of another QP";

    if failed then
      for k := 1 to e.left do
        assert slices[s].slot[slot].state = RESERVED "error fill of a slot that is not waiting";
        slices[s].slot[slot].state := FAILED;
        if k < e.left then
          slot := slices[s].slot[slot].next;
        end;
      end;
      tag_free(s, t);
    else
      slices[s].slot[slot].state := FILLED;
      slices[s].slot[slot].data := d;
      if e.left = 1 then
        tag_free(s, t);
      else
        e.left := e.left - 1;
        e.next := slices[s].slot[slot].next;
      end;
    end;
  end;
end;

procedure host_step(var h : HostRead; failed : boolean);
begin
  if failed | h.left = 1 then
    undefine h;
    h.active := false;
  else
    h.left := h.left - 1;
    h.data.window := h.data.window + 1;
  end;
end;

ruleset t : Tag; failed : boolean do
  rule "completion"
    host[t].active
  ==>
  begin
    assert tags[t].used "current completion found its tag free";
    assert tags[t].slice = host[t].slice "completion steered to another slice";
    slice_beat(tags[t].slice, t, host[t].data, failed);
    host_step(host[t], failed);
  end;

  rule "completion from before reset"
    stale[t].active
  ==>
  begin
    assert !tags[t].used "completion from before the reset met a reissued tag";
    host_step(stale[t], failed);
  end;
endruleset;

-- in-order drain with realignment

function ready(e : SlotEntry) : boolean;
begin
  return e.state = FILLED | e.state = FAILED;
end;

procedure check_window(s : Slice; q : Qp; e : SlotEntry; window : Window);
begin
  if e.state = FILLED then
    assert e.data.slice = s & e.data.qp = q "payload from another QP";
    assert e.data.seq = slices[s].expect[q].seq "payload out of descriptor order";
    assert e.data.window = window "payload out of address order";
  end;
end;

ruleset s : Slice; q : Qp do
  rule "drain"
    slices[s].list[q].length > 0 & ready(slices[s].slot[slices[s].list[q].head])
  ==>
  var
    h : Slot;
    h2 : Slot;
    two : boolean;
    count : Count;
    eop : boolean;
  begin
    alias x : slices[s].expect[q] do
    alias list : slices[s].list[q] do
      h := list.head;
      assert x.count > 0 "payload with no descriptor";
      assert slices[s].slot[h].qp = q "head slot owned by another QP";
      two := slices[s].slot[h].shifted & !slices[s].slot[h].eop;
      count := 1;
      eop := slices[s].slot[h].eop;

      if two & list.length >= 2 then
        h2 := slices[s].slot[h].next;
      end;

      if !two | (list.length >= 2 & ready(slices[s].slot[h2])) then
        assert slices[s].slot[h].sop = (x.beat = 0) "pay_sop on the wrong beat";
        check_window(s, q, slices[s].slot[h], x.beat);
        if two then
          check_window(s, q, slices[s].slot[h2], x.beat + 1);
          if slices[s].slot[h2].tail then
            count := 2;
            eop := true;
          end;
        end;
        assert eop = (x.beat = last_beat(x.shapes[0])) "pay_eop on the wrong beat";

        for k := 1 to count do
          h := list.head;
          if list.length > 1 then
            list.head := slices[s].slot[h].next;
          else
            undefine list.head;
            undefine list.tail;
          end;
          clear_slot(slices[s].slot[h]);
          list.length := list.length - 1;
        end;

        alias issue : slices[s].issue[q] do
          assert issue.use >= count "release of more slots than the QP holds";
          slices[s].pool := slices[s].pool + above_min(s, issue.use, q) - above_min(s, issue.use - count, q);
          issue.use := issue.use - count;
        end;

        if eop then
          for i := 1 to DESCS - 1 do
            if i < x.count then
              x.shapes[i - 1] := x.shapes[i];
            end;
          end;
          undefine x.shapes[x.count - 1];
          x.count := x.count - 1;
          x.seq := (x.seq + 1) % 2;
          x.beat := 0;
          if x.count = 0 then
            undefine x.seq;
            undefine x.beat;
          end;
        else
          x.beat := x.beat + 1;
        end;
      end;
    end;
    end;
  end;
endruleset;

-- core reset

rule "core reset"
  RESETS
==>
  begin
    for s : Slice do
      clear_slice(s);
    end;
    clear_pool();
    for t : Tag do
      if host[t].active then
        assert !stale[t].active "two reads of one tag from before a reset";
        stale[t] := host[t];
        undefine host[t];
        host[t].active := false;
      end;
    end;
    quarantine := QUARANTINE;
  end;

-- The quarantine is taken to outlast the host's longest read latency.

rule "quarantine ends"
  quarantine & forall t : Tag do !stale[t].active end
==>
begin
  quarantine := false;
end;

startstate
begin
  for s : Slice do
    clear_slice(s);
  end;
  clear_pool();
  for t : Tag do
    undefine host[t];
    host[t].active := false;
    undefine stale[t];
    stale[t].active := false;
  end;
  quarantine := false;
end;

-- ownership

function lists_sound(s : Slice) : boolean;
var
  seen : array [Slot] of 0..QPS;
  slot : Slot;
begin
  for i : Slot do
    seen[i] := 0;
  end;
  for q : Qp do
    if slices[s].list[q].length > 0 then
      slot := slices[s].list[q].head;
      for k := 1 to slices[s].list[q].length do
        if seen[slot] > 0 | slices[s].slot[slot].state = FREE | slices[s].slot[slot].qp != q then
          return false;
        end;
        seen[slot] := 1;
        if k < slices[s].list[q].length then
          slot := slices[s].slot[slot].next;
        end;
      end;
    end;
  end;
  for i : Slot do
    if seen[i] = 0 & slices[s].slot[i].state != FREE then
      return false;
    end;
  end;
  return true;
end;

function used_slots(s : Slice) : 0..QPS*SLOTS;
var
  n : 0..QPS*SLOTS;
begin
  n := 0;
  for q : Qp do
    n := n + slices[s].issue[q].use;
  end;
  return n;
end;

function pool_held(s : Slice) : 0..QPS*SLOTS;
var
  n : 0..QPS*SLOTS;
begin
  n := 0;
  for q : Qp do
    n := n + above_min(s, slices[s].issue[q].use, q);
  end;
  return n;
end;

invariant "every slot in use is on exactly one QP list"
  forall s : Slice do lists_sound(s) end;

invariant "slots in use match the reservation count"
  forall s : Slice do SLOTS - free_slots(s) = used_slots(s) end;

invariant "shared pool is exact"
  forall s : Slice do
    slices[s].pool + pool_held(s) = pool_size(s)
  end;

invariant "a tag is owned by at most one slice"
  forall t : Tag do forall s : Slice do
    slices[s].entry[t].active = (tags[t].used & tags[t].slice = s)
  end end;

invariant "a tag in use has its read at the host"
  forall t : Tag do tags[t].used = host[t].active end;

liveness "every request drains"
  forall s : Slice do
    forall q : Qp do !slices[s].issue[q].active & slices[s].list[q].length = 0 end
    & slices[s].pending_count = 0
  end & forall t : Tag do !tags[t].used end;
