-- Completion write and in-order drain of one fetch slice, one rule firing per core_clk cycle

const
  QPS : 2;
  TAGS : 2;
  SLOTS : 3;
  WAITING : 2;
  DESCS : 2;
  WAITING_BYPASS : true;
  SAME_CYCLE_BIND_BYPASS : true;
  SHARED_ROW : true;
  YOUNGEST_MATCH : true;

type
  Qp : 0..QPS-1;
  Tag : 0..TAGS-1;
  Slot : 0..SLOTS-1;
  Count : 0..SLOTS;
  Seq : 0..1;
  Window : 0..1;
  Windows : 1..2;
  Reg : 0..1;

  -- ONE is one aligned window. TWO is one read of two windows starting 32 bytes into the
  -- first, and its single output beat takes bytes from both slots and frees both.
  Shape : enum { ONE, TWO };

  Data : record
    qp : Qp;
    seq : Seq;
    window : Window;
  end;

  SlotEntry : record
    used : boolean;
    filled : boolean;
    failed : boolean;
    head : boolean;
    qp : Qp;
    pair : boolean;
    next : Slot;
    data : Data;
  end;

  Row : record
    head : Slot;
    tail : Slot;
    length : Count;
  end;

  RowRegister : record
    valid : boolean;
    loading : boolean;
    dirty : boolean;
    qp : Qp;
    row : Row;
  end;

  Entry : record
    qp : Qp;
    windows : Windows;
  end;

  Waiting : record
    tag : Tag;
    entry : Entry;
  end;

  Request : record
    qp : Qp;
    first : Slot;
    windows : Windows;
    seq : Seq;
  end;

  Header : record
    valid : boolean;
    tag : Tag;
    slot : Slot;
    qp : Qp;
    last : boolean;
    rest : 0..1;
    failed : boolean;
    data : Data;
  end;

  HostRead : record
    active : boolean;
    data : Data;
    left : Windows;
  end;

  Expect : record
    shapes : array [0..DESCS-1] of Shape;
    count : 0..DESCS;
    seq : Seq;
  end;

  DrainState : enum { IDLE, READ, PAIR, SEND };

var
  -- issue path and host
  expect : array [Qp] of Expect;
  use : Count;
  alloc_busy : boolean;
  alloc_qp : Qp;
  alloc_shape : Shape;
  alloc_taken : 0..2;
  alloc_first : Slot;
  alloc_seq : Seq;
  pushed : array [0..WAITING-1] of Request;
  pushed_count : 0..WAITING;
  unwritten : 0..WAITING;
  tag_used : array [Tag] of boolean;
  host : array [Tag] of HostRead;

  -- tag table macro, waiting grant writes, per-tag flops
  table : array [Tag] of Entry;
  waiting : array [0..WAITING-1] of Waiting;
  waiting_count : 0..WAITING;
  active : array [Tag] of boolean;
  fill : array [Tag] of Slot;
  arrived : array [Tag] of Window;

  -- slots, reorder buffer, QP list
  slot : array [Slot] of SlotEntry;
  rows : array [Qp] of Row;
  regs : array [Reg] of RowRegister;
  write : Header;

  -- drain
  drain : DrainState;
  drain_qp : Qp;
  drain_slot : Slot;
  drain_pair : Slot;
  read_valid : boolean;
  read_slot : Slot;
  read_failed : boolean;
  read_data : Data;
  pair_valid : boolean;
  pair_failed : boolean;
  pair_data : Data;

-- helpers

function windows_of(shape : Shape) : Windows;
begin
  if shape = TWO then
    return 2;
  end;
  return 1;
end;

function free_count() : Count;
var
  n : Count;
begin
  n := 0;
  for i : Slot do
    if !slot[i].used then
      n := n + 1;
    end;
  end;
  return n;
end;

function first_free() : Slot;
begin
  for i : Slot do
    if !slot[i].used then
      return i;
    end;
  end;
  error "no free slot";
end;

function holder(q : Qp) : 0..2;
begin
  for r : Reg do
    if regs[r].valid & regs[r].qp = q then
      return r;
    end;
  end;
  return 2;
end;

procedure clear_slot(i : Slot);
begin
  undefine slot[i];
  slot[i].used := false;
  slot[i].filled := false;
  slot[i].failed := false;
  slot[i].head := false;
end;

-- a descriptor of one read, and its allocation request from the issue path

ruleset q : Qp; shape : Shape do
  rule "alloc_valid"
    !alloc_busy & expect[q].count < DESCS
    & pushed_count + unwritten < WAITING
    & SLOTS - use >= windows_of(shape)
  ==>
  begin
    alias x : expect[q] do
      if x.count = 0 then
        x.seq := 0;
      end;
      x.shapes[x.count] := shape;
      alloc_seq := (x.seq + x.count) % 2;
      x.count := x.count + 1;
    end;
    alloc_busy := true;
    alloc_qp := q;
    alloc_shape := shape;
    alloc_taken := 0;
    use := use + windows_of(shape);
  end;
endruleset;

-- QP list row registers

-- The drain (user 0) and the append (user 1) each need the row of their QP in a register.
-- Both use one register when they work on the same QP.
function user_register(q : Qp; user : 0..1) : 0..2;
begin
  if SHARED_ROW then
    return holder(q);
  elsif regs[user].valid & regs[user].qp = q then
    return user;
  end;
  return 2;
end;

function row_ready(q : Qp; user : 0..1) : boolean;
var
  r : 0..2;
begin
  r := user_register(q, user);
  return r != 2 & !regs[r].loading;
end;

-- A row is fetched into a register that the other user does not hold. A dirty row is
-- written back first, so a change of QP costs up to two macro cycles.
procedure row_access(q : Qp; user : 0..1; other : 0..2; var port_busy : boolean);
var
  r : Reg;
begin
  if !port_busy & user_register(q, user) = 2 then
    if !SHARED_ROW then
      r := user;
    elsif other = 0 then
      r := 1;
    elsif other = 1 then
      r := 0;
    elsif !regs[0].valid | !regs[0].dirty then
      r := 0;
    else
      r := 1;
    end;
    port_busy := true;
    if regs[r].valid & regs[r].dirty then
      rows[regs[r].qp] := regs[r].row;
      regs[r].dirty := false;
    else
      undefine regs[r];
      regs[r].valid := true;
      regs[r].loading := true;
      regs[r].dirty := false;
      regs[r].qp := q;
      regs[r].row := rows[q];
    end;
  end;
end;

function head_of(q : Qp) : Slot;
begin
  for i : Slot do
    if slot[i].used & slot[i].head & slot[i].qp = q then
      return i;
    end;
  end;
  error "QP has no head slot";
end;

function head_ready(q : Qp) : boolean;
begin
  return exists i : Slot do
    slot[i].used & slot[i].head & slot[i].qp = q & slot[i].filled
  end;
end;

procedure check_data(q : Qp; failed : boolean; d : Data; window : Window);
begin
  if !failed then
    assert d.qp = q "payload from another QP";
    assert d.seq = expect[q].seq "payload out of descriptor order";
    assert d.window = window "payload out of address order";
  end;
end;

-- one core_clk cycle

ruleset bind : boolean; bind_tag : Tag; header : 0..TAGS; failed : boolean;
        ready : boolean; pick : Qp do
  rule "cycle"
    (bind -> pushed_count > 0 & !tag_used[bind_tag]) & (!bind -> bind_tag = 0)
    & (header < TAGS -> host[header].active | bind & bind_tag = header)
    & (header = TAGS -> !failed)
    & (drain = SEND | ready) & (drain = IDLE | pick = 0)
  ==>
  var
    request : Request;
    entry : Entry;
    found : boolean;
    before : Window;
    s : Slot;
    t : Tag;
    h : Slot;
    old_write : Header;
    next_write : Header;
    fill_next : Slot;
    table_busy : boolean;
    rob_busy : boolean;
    port_busy : boolean;
    select : boolean;
    drain_reg : 0..2;
    append_reg : 0..2;
    count : Count;
    new_slot : Slot;
  begin
    select := drain = IDLE & head_ready(pick);
    old_write := write;

    -- grant of the oldest pushed request
    if bind then
      request := pushed[0];
      for i := 1 to WAITING - 1 do
        if i < pushed_count then
          pushed[i - 1] := pushed[i];
        end;
      end;
      undefine pushed[pushed_count - 1];
      pushed_count := pushed_count - 1;
      unwritten := unwritten + 1;
      tag_used[bind_tag] := true;
      host[bind_tag].active := true;
      host[bind_tag].data.qp := request.qp;
      host[bind_tag].data.seq := request.seq;
      host[bind_tag].data.window := 0;
      host[bind_tag].left := request.windows;
    end;

    -- header: tag table read, compare with waiting grant writes, fill pointer
    undefine next_write;
    next_write.valid := false;
    table_busy := header < TAGS;
    if header < TAGS then
      t := header;
      found := false;
      if bind & bind_tag = t & SAME_CYCLE_BIND_BYPASS then
        cover true "header in the cycle of its grant";
        entry.qp := request.qp;
        entry.windows := request.windows;
        s := request.first;
        before := 0;
      else
        for i := 0 to WAITING - 1 do
          if i < waiting_count & WAITING_BYPASS then
            if waiting[i].tag = t & (YOUNGEST_MATCH | !found) then
              found := true;
              entry := waiting[i].entry;
            end;
          end;
        end;
        if found then
          cover true "header takes its entry from a waiting grant write";
        else
          entry := table[t];
        end;
        assert active[t] "completion for a tag with no active entry";
        s := fill[t];
        before := arrived[t];
      end;
      assert entry.qp = host[t].data.qp & entry.windows = host[t].data.window + host[t].left
        "header took the tag table entry of an earlier read";
      assert before = host[t].data.window "fill pointer of an earlier read";

      next_write.valid := true;
      next_write.tag := t;
      next_write.slot := s;
      next_write.qp := entry.qp;
      next_write.failed := failed;
      next_write.data := host[t].data;
      next_write.last := failed | before + 1 = entry.windows;
      next_write.rest := entry.windows - before - 1;
      if !next_write.last then
        fill_next := slot[s].next;
      end;

      if next_write.last then
        undefine host[t];
        host[t].active := false;
      else
        host[t].left := host[t].left - 1;
        host[t].data.window := host[t].data.window + 1;
      end;
    end;

    -- reorder-buffer write, error fill, tag return
    rob_busy := old_write.valid;
    if old_write.valid then
      s := old_write.slot;
      t := old_write.tag;
      assert slot[s].used & !slot[s].filled "completion into a slot that is not waiting";
      assert slot[s].qp = old_write.qp "completion into a slot of another QP";
      slot[s].filled := true;
      slot[s].failed := old_write.failed;
      if !old_write.failed then
        slot[s].data := old_write.data;
      end;
      if old_write.failed & old_write.rest = 1 then
        h := slot[s].next;
        assert slot[h].used & !slot[h].filled "error fill of a slot that is not waiting";
        slot[h].filled := true;
        slot[h].failed := true;
      end;

      -- head slot written through to the drain's read register
      if slot[s].head & (drain = IDLE | drain = READ & drain_slot = s) then
        read_valid := true;
        read_slot := s;
        read_failed := old_write.failed;
        if old_write.failed then
          undefine read_data;
        else
          read_data := old_write.data;
        end;
      end;

      if old_write.last then
        assert tag_used[t] "tag returned twice";
        tag_used[t] := false;
      end;
    end;

    -- grant write reaches the macro in a cycle without a header
    if !table_busy & waiting_count > 0 then
      table[waiting[0].tag] := waiting[0].entry;
      for i := 1 to WAITING - 1 do
        if i < waiting_count then
          waiting[i - 1] := waiting[i];
        end;
      end;
      undefine waiting[waiting_count - 1];
      waiting_count := waiting_count - 1;
      unwritten := unwritten - 1;
    end;

    if bind then
      assert waiting_count < WAITING "grant write registers overflow";
      waiting[waiting_count].tag := bind_tag;
      waiting[waiting_count].entry.qp := request.qp;
      waiting[waiting_count].entry.windows := request.windows;
      waiting_count := waiting_count + 1;
      active[bind_tag] := true;
      fill[bind_tag] := request.first;
      arrived[bind_tag] := 0;
    end;

    -- fill pointer and active bit, after the grant so that a same-cycle header wins
    if next_write.valid then
      t := next_write.tag;
      if next_write.last then
        active[t] := false;
        undefine fill[t];
        undefine arrived[t];
      else
        fill[t] := fill_next;
        arrived[t] := arrived[t] + 1;
      end;
    end;
    write := next_write;

    -- row registers fetched last cycle are usable
    for r : Reg do
      if regs[r].valid then
        regs[r].loading := false;
      end;
    end;
    port_busy := false;

    -- drain: select, read (or write-through), pair read, send
    count := 0;
    switch drain
    case IDLE:
      if select then
        drain_qp := pick;
        drain_slot := head_of(pick);
        drain := READ;
      end;
    case READ:
      if read_valid & read_slot = drain_slot then
        cover true "head slot taken from the write-through";
        drain := SEND;
      elsif !rob_busy then
        read_valid := true;
        read_slot := drain_slot;
        read_failed := slot[drain_slot].failed;
        if slot[drain_slot].failed then
          undefine read_data;
        else
          read_data := slot[drain_slot].data;
        end;
        drain := SEND;
      end;
      if drain = SEND & slot[drain_slot].pair then
        drain_pair := slot[drain_slot].next;
        drain := PAIR;
      end;
    case PAIR:
      if !rob_busy & slot[drain_pair].filled then
        pair_valid := true;
        pair_failed := slot[drain_pair].failed;
        if !pair_failed then
          pair_data := slot[drain_pair].data;
        end;
        drain := SEND;
      end;
    case SEND:
      if !row_ready(drain_qp, 0) then
        if alloc_busy then
          row_access(drain_qp, 0, user_register(alloc_qp, 1), port_busy);
        else
          row_access(drain_qp, 0, 2, port_busy);
        end;
      elsif ready then
        alias x : expect[drain_qp] do
          assert x.count > 0 "payload with no descriptor";
          assert read_valid & read_slot = drain_slot "read register holds another slot";
          check_data(drain_qp, read_failed, read_data, 0);
          assert (x.shapes[0] = TWO) = slot[drain_slot].pair "beat of the wrong length";
          if slot[drain_slot].pair then
            assert pair_valid "pair read missing";
            check_data(drain_qp, pair_failed, pair_data, 1);
            count := 2;
          else
            count := 1;
          end;
        end;
      end;
    end;

    -- release and append, merged when they share the QP's row register
    if count > 0 then
      drain_reg := user_register(drain_qp, 0);
      alias row : regs[drain_reg].row do
        assert row.length >= count & row.head = drain_slot "drain out of step with its QP list";
        for k := 1 to count do
          h := row.head;
          if row.length > 1 then
            row.head := slot[h].next;
            slot[row.head].head := true;
          else
            undefine row.head;
            undefine row.tail;
          end;
          row.length := row.length - 1;
          clear_slot(h);
        end;
        regs[drain_reg].dirty := true;
      end;
      use := use - count;

      alias x : expect[drain_qp] do
        for i := 1 to DESCS - 1 do
          if i < x.count then
            x.shapes[i - 1] := x.shapes[i];
          end;
        end;
        undefine x.shapes[x.count - 1];
        x.count := x.count - 1;
        x.seq := (x.seq + 1) % 2;
        if x.count = 0 then
          undefine x.seq;
        end;
      end;

      read_valid := false;
      undefine read_slot;
      undefine read_data;
      undefine read_failed;
      pair_valid := false;
      undefine pair_data;
      undefine pair_failed;
      drain := IDLE;
      undefine drain_qp;
      undefine drain_slot;
      undefine drain_pair;
    end;

    if alloc_busy then
      if !row_ready(alloc_qp, 1) then
        if drain = IDLE then
          row_access(alloc_qp, 1, 2, port_busy);
        else
          row_access(alloc_qp, 1, user_register(drain_qp, 0), port_busy);
        end;
      else
        append_reg := user_register(alloc_qp, 1);
        if count > 0 & append_reg = drain_reg then
          cover true "append meets the drain on one row";
        end;
        new_slot := first_free();
        slot[new_slot].used := true;
        slot[new_slot].qp := alloc_qp;
        slot[new_slot].pair := alloc_shape = TWO & alloc_taken = 0;
        alias row : regs[append_reg].row do
          if row.length = 0 then
            if count > 0 & append_reg = drain_reg then
              cover true "append refills a row that the drain empties";
            end;
            row.head := new_slot;
            slot[new_slot].head := true;
          else
            slot[row.tail].next := new_slot;
          end;
          row.tail := new_slot;
          row.length := row.length + 1;
        end;
        regs[append_reg].dirty := true;
        if alloc_taken = 0 then
          alloc_first := new_slot;
        end;
        alloc_taken := alloc_taken + 1;

        -- alloc_done, and the request is pushed
        if alloc_taken = windows_of(alloc_shape) then
          pushed[pushed_count].qp := alloc_qp;
          pushed[pushed_count].first := alloc_first;
          pushed[pushed_count].windows := windows_of(alloc_shape);
          pushed[pushed_count].seq := alloc_seq;
          pushed_count := pushed_count + 1;
          alloc_busy := false;
          undefine alloc_qp;
          undefine alloc_shape;
          undefine alloc_taken;
          undefine alloc_first;
          undefine alloc_seq;
        end;
      end;
    end;
  end;
endruleset;

startstate
begin
  undefine expect;
  for q : Qp do
    expect[q].count := 0;
  end;
  use := 0;
  alloc_busy := false;
  undefine alloc_qp;
  undefine alloc_shape;
  undefine alloc_taken;
  undefine alloc_first;
  undefine alloc_seq;
  undefine pushed;
  pushed_count := 0;
  unwritten := 0;
  for t : Tag do
    tag_used[t] := false;
    undefine host[t];
    host[t].active := false;
    undefine table[t];
    active[t] := false;
    undefine fill[t];
    undefine arrived[t];
  end;
  undefine waiting;
  waiting_count := 0;
  for i : Slot do
    clear_slot(i);
  end;
  -- the walk after reset leaves every row empty
  for q : Qp do
    undefine rows[q];
    rows[q].length := 0;
  end;
  for r : Reg do
    undefine regs[r];
    regs[r].valid := false;
  end;
  undefine write;
  write.valid := false;
  drain := IDLE;
  undefine drain_qp;
  undefine drain_slot;
  undefine drain_pair;
  read_valid := false;
  undefine read_slot;
  undefine read_failed;
  undefine read_data;
  pair_valid := false;
  undefine pair_failed;
  undefine pair_data;
end;

-- ownership

function row_view(q : Qp) : Row;
begin
  if holder(q) != 2 then
    return regs[holder(q)].row;
  end;
  return rows[q];
end;

function lists_sound() : boolean;
var
  seen : array [Slot] of boolean;
  row : Row;
  i : Slot;
begin
  for k : Slot do
    seen[k] := false;
  end;
  for q : Qp do
    row := row_view(q);
    if row.length > 0 then
      i := row.head;
      if !slot[i].head then
        return false;
      end;
      for k := 1 to row.length do
        if seen[i] | !slot[i].used | slot[i].qp != q then
          return false;
        end;
        if k > 1 & slot[i].head then
          return false;
        end;
        seen[i] := true;
        if k < row.length then
          i := slot[i].next;
        elsif i != row.tail then
          return false;
        end;
      end;
    end;
  end;
  for k : Slot do
    if slot[k].used != seen[k] then
      return false;
    end;
  end;
  return true;
end;

invariant "every slot in use is on exactly one QP list, head bits match"
  lists_sound();

invariant "a QP row is held in at most one register"
  SHARED_ROW -> forall q : Qp do
    !(regs[0].valid & regs[1].valid & regs[0].qp = q & regs[1].qp = q)
  end;

invariant "reserved slots cover the slots in use"
  use = (SLOTS - free_count()) + (alloc_busy ? windows_of(alloc_shape) - alloc_taken : 0);

invariant "an active tag is in use at the top"
  forall t : Tag do active[t] -> tag_used[t] end;

invariant "pushed requests and unwritten grants stay within the grant write registers"
  pushed_count + unwritten <= WAITING & waiting_count = unwritten;

liveness "every request drains"
  forall q : Qp do expect[q].count = 0 end
  & forall t : Tag do !tag_used[t] end
  & waiting_count = 0;
