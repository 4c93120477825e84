-- Sequence list switch of one group

const
  RECORDS : 4;
  OFFSETS : 2;
  MAX_LENGTH : 3;
  CREDITS : 3;

  -- seeded faults, each false in the design
  NO_STALL : false;
  READY_AT_CLOSE : false;
  NO_HEAD_COPY : false;
  NO_READY_UNCHANGED : false;
  NO_WRITE_CANCEL : false;
  ONE_CREDIT_LEFT : false;

type
  member : 0..RECORDS-1;
  field : 0..1;
  length_type : 0..MAX_LENGTH;
  index : 0..MAX_LENGTH-1;
  offset_type : 0..OFFSETS-1;
  sequence : 0..RECORDS-1;
  credit_type : 0..CREDITS;

  -- words in the write queue of the bank that a pick reads
  queue_type : enum { QUEUE_EMPTY, QUEUE_SINGLE, QUEUE_MORE };

  record_type : record
    next : array [field] of member;
    last : array [field] of boolean;
    origin : boolean;
  end;

  list_type : record
    length : length_type;
    entry : array [index] of member;
  end;

  controller_state : enum {
    C_IDLE,
    C_COPY_READ, C_COPY_WRITE, C_EPOCH,
    C_INSERT_READ, C_INSERT_NEW, C_INSERT_LINK,
    C_REMOVE_WALK, C_REMOVE_READ, C_REMOVE_LINK,
    C_READY
  };

var
  -- read-state memory
  memory : array [member] of record_type;

  -- group state registers
  active : field;
  head : array [field] of member;
  current : member;
  offset : offset_type;
  ready : boolean;
  waiting : boolean;
  switched : boolean;
  credit : credit_type;
  switch_hold : boolean;

  -- scheduler R0 conflict registers
  blocked : boolean;
  write_now : boolean;
  write_now_member : member;

  -- scheduler R1 stage
  r1_valid : boolean;
  r1_consecutive : boolean;
  r1_member : member;
  r1_next : member;
  r1_last : boolean;

  -- credits held by the demapper
  demapper : credit_type;

  -- controller
  state : controller_state;
  epoch_done : boolean;
  subject : member;
  candidate : member;
  previous : member;
  has_previous : boolean;
  latch_next : member;
  latch_last : boolean;

  -- reference lists and walk position
  read_list : list_type;
  pending_list : list_type;
  position : index;
  in_active : array [member] of boolean;

-- SQ of each member, fixed so that SQ order differs from member order
function sq_of(m : member) : sequence;
begin
  switch m
    case 0: return 2;
    case 1: return 0;
    case 2: return 3;
  else
    return 1;
  end;
end;

function listed(l : list_type; m : member) : boolean;
begin
  for k : index do
    if k < l.length then
      if l.entry[k] = m then return true; end;
    end;
  end;
  return false;
end;

procedure list_insert(var l : list_type; m : member);
var k : length_type;
begin
  k := l.length;
  for j : index do
    if k > 0 then
      if sq_of(l.entry[k-1]) > sq_of(m) then
        l.entry[k] := l.entry[k-1];
        k := k - 1;
      end;
    end;
  end;
  l.entry[k] := m;
  l.length := l.length + 1;
end;

procedure list_remove(var l : list_type; m : member);
var k : length_type;
var found : boolean;
begin
  found := false;
  for j : index do
    if j < l.length then
      if l.entry[j] = m then found := true; end;
      if found & j + 1 < l.length then
        l.entry[j] := l.entry[j+1];
      end;
    end;
  end;
  l.length := l.length - 1;
  undefine l.entry[l.length];
end;

-- walk the pending list in memory and compare with the reference
function pending_matches(f : field) : boolean;
var m : member;
begin
  m := head[f];
  for k : index do
    if k < pending_list.length then
      if m != pending_list.entry[k] then return false; end;
      if !memory[m].origin then return false; end;
      if memory[m].last[f] != (k + 1 = pending_list.length) then return false; end;
      if k + 1 < pending_list.length then
        m := memory[m].next[f];
      end;
    end;
  end;
  return true;
end;

-- tell whether a controller state writes a record on port B
function writes_record(s : controller_state) : boolean;
begin
  switch s
    case C_COPY_WRITE, C_INSERT_NEW, C_INSERT_LINK, C_REMOVE_LINK:
      return true;
  else
    return false;
  end;
end;

-- name the record that a writing state writes
function written_record(s : controller_state) : member;
begin
  switch s
    case C_COPY_WRITE: return candidate;
    case C_INSERT_NEW: return subject;
  else
    return previous;
  end;
end;

ruleset choice : 0..RECORDS-2 do
startstate "switch to a list of two members"
  for m : member do
    undefine memory[m];
    memory[m].origin := false;
    memory[m].last[0] := false;
    memory[m].last[1] := false;
    in_active[m] := false;
  end;

  -- list A holds member 1 (SQ 0) and one more member
  undefine read_list;
  read_list.length := 0;
  list_insert(read_list, 1);
  list_insert(read_list, choice = 0 ? 0 : choice + 1);
  head[0] := read_list.entry[0];
  undefine head[1];
  memory[read_list.entry[0]].next[0] := read_list.entry[1];
  memory[read_list.entry[1]].last[0] := true;
  for k : index do
    if k < read_list.length then
      memory[read_list.entry[k]].origin := true;
      in_active[read_list.entry[k]] := true;
    end;
  end;
  pending_list := read_list;

  active := 0;
  current := head[0];
  offset := 0;
  ready := false;
  waiting := false;
  switched := true;
  credit := 0;
  switch_hold := false;
  blocked := false;
  write_now := false;
  undefine write_now_member;
  r1_valid := false;
  r1_consecutive := false;
  undefine r1_member;
  undefine r1_next;
  r1_last := false;
  demapper := CREDITS;
  position := 0;

  state := C_IDLE;
  epoch_done := false;
  undefine subject;
  undefine candidate;
  undefine previous;
  has_previous := false;
  undefine latch_next;
  latch_last := false;
end;
end;

-- one core clock cycle
ruleset pick : boolean; send : boolean; queue : queue_type; epoch : 0..2*RECORDS do
rule "clock"
  (!send | demapper > 0)
  & (pick | queue = QUEUE_EMPTY)
  & (epoch = 0 | (state = C_EPOCH & !epoch_done
       & (epoch = 1
          | (epoch >= 2 & epoch <= RECORDS + 1
             & !listed(pending_list, epoch - 2) & pending_list.length < MAX_LENGTH)
          | (epoch > RECORDS + 1
             & listed(pending_list, epoch - RECORDS - 2) & pending_list.length > 1))))
==>
var r1_at_boundary : boolean;
var walk_member : member;
var walk_position : index;
var continue_group : boolean;
var ordinary : boolean;
var consecutive_pick : boolean;
var consecutive : boolean;
var read_member : member;
var bank_free : boolean;
var next_hit : boolean;
var port_a : boolean;
var granted : boolean;
var read_next : member;
var read_last : boolean;
var taken : boolean;
var pending : field;
var write_member : member;
var write_wanted : boolean;
var next_state : controller_state;
var do_switch : boolean;
begin
  pending := 1 - active;

  -- R1: find the member that the read in R1 makes current
  r1_at_boundary := false;
  if r1_valid then
    r1_at_boundary := r1_last & offset + 1 = OFFSETS;
    if r1_last then
      walk_member := head[active];
      walk_position := 0;
    else
      walk_member := r1_next;
      walk_position := position + 1;
    end;
  else
    walk_member := current;
    walk_position := position;
  end;

  -- R0: pick the group, or the group in R1 again on registered conditions
  continue_group := r1_valid & !switch_hold
    & (r1_consecutive & !ONE_CREDIT_LEFT ? credit >= 2 : credit >= 1);
  ordinary := pick & !r1_valid & credit > 0 & !waiting & !switch_hold & !blocked;
  consecutive_pick := pick & continue_group & !r1_at_boundary;
  read_member := walk_member;

  -- R0: cancel a consecutive pick for the next member's bank or a port B write of it
  bank_free := queue = QUEUE_EMPTY
    | (queue = QUEUE_SINGLE & !(r1_valid & r1_member = read_member));
  next_hit := write_now & write_now_member = read_member & !NO_WRITE_CANCEL;
  ordinary := ordinary & bank_free;
  consecutive := consecutive_pick & bank_free & !next_hit;
  granted := ordinary | consecutive;
  cover "consecutive pick after a consecutive read" consecutive & r1_consecutive;
  cover "consecutive pick of the head after the last member" consecutive & r1_last;
  cover "consecutive pick cancelled for its bank" consecutive_pick & !bank_free;
  cover "consecutive pick cancelled for a port B write" consecutive_pick & next_hit;
  cover "group held off for a port B write" pick & !r1_valid & blocked;

  -- R0: read the record on port A, also for a pick cancelled for its bank
  port_a := ordinary | (consecutive_pick & !next_hit);
  undefine read_next;
  read_last := false;
  if port_a then
    read_last := memory[read_member].last[active];
    if !read_last then
      read_next := memory[read_member].next[active];
    end;
  end;
  if granted then
    assert memory[read_member].origin "member read before its origin was written";
    assert read_member = read_list.entry[walk_position] "member read out of SQ order";
  end;

  -- take the credit of an ordinary pick at its grant and that of a consecutive one in R1
  taken := ordinary | (r1_valid & r1_consecutive);
  if taken then
    assert credit > 0 "read without a credit";
    credit := credit - 1;
  end;
  if r1_valid then
    demapper := demapper + 1;
  end;
  if send then
    demapper := demapper - 1;
    credit := credit + 1;
  end;

  -- controller: take this cycle's port B write, announced in the cycle before
  write_wanted := writes_record(state);
  if write_wanted then
    write_member := written_record(state);
  else
    undefine write_member;
  end;
  assert !(write_wanted & port_a & write_member = read_member & !r1_valid)
    "port B writes the record that port A reads";
  assert !(write_wanted & port_a & write_member = read_member & r1_valid)
    "consecutive read of the record that port B writes";

  -- controller: one port B access a cycle
  next_state := state;
  switch state
    case C_IDLE:
      if switched then
        switched := false;
        if !NO_HEAD_COPY then
          head[pending] := head[active];
        end;
        candidate := head[active];
        next_state := C_COPY_READ;
      end;

    case C_COPY_READ:
      latch_last := memory[candidate].last[active];
      if !latch_last then
        latch_next := memory[candidate].next[active];
      end;
      next_state := C_COPY_WRITE;

    case C_COPY_WRITE:
      memory[candidate].last[pending] := latch_last;
      if latch_last then
        undefine memory[candidate].next[pending];
        undefine candidate;
        next_state := C_EPOCH;
      else
        memory[candidate].next[pending] := latch_next;
        candidate := latch_next;
        next_state := C_COPY_READ;
      end;
      undefine latch_next;
      latch_last := false;

    case C_EPOCH:
      if epoch = 1 then
        if NO_READY_UNCHANGED then
          next_state := C_IDLE;
        else
          next_state := C_READY;
        end;
        epoch_done := true;
      elsif epoch >= 2 then
        epoch_done := true;
        if epoch <= RECORDS + 1 then
          subject := epoch - 2;
          list_insert(pending_list, subject);
          candidate := head[pending];
          has_previous := false;
          next_state := C_INSERT_READ;
        else
          subject := epoch - RECORDS - 2;
          list_remove(pending_list, subject);
          if head[pending] = subject then
            candidate := subject;
            next_state := C_REMOVE_READ;
          else
            candidate := head[pending];
            next_state := C_REMOVE_WALK;
          end;
        end;
        if READY_AT_CLOSE then
          ready := true;
        end;
      end;

    -- insert: find the first member with a higher SQ
    case C_INSERT_READ:
      if sq_of(candidate) > sq_of(subject) then
        latch_next := candidate;
        latch_last := false;
        next_state := C_INSERT_NEW;
      elsif memory[candidate].last[pending] then
        previous := candidate;
        has_previous := true;
        latch_last := true;
        next_state := C_INSERT_NEW;
      else
        previous := candidate;
        has_previous := true;
        candidate := memory[candidate].next[pending];
      end;

    case C_INSERT_NEW:
      assert !in_active[subject] "origin rewritten while the member is read";
      memory[subject].origin := true;
      memory[subject].last[pending] := latch_last;
      if latch_last then
        undefine memory[subject].next[pending];
      else
        memory[subject].next[pending] := latch_next;
      end;
      undefine latch_next;
      latch_last := false;
      undefine candidate;
      if has_previous then
        next_state := C_INSERT_LINK;
      else
        head[pending] := subject;
        next_state := C_READY;
      end;

    case C_INSERT_LINK:
      memory[previous].next[pending] := subject;
      memory[previous].last[pending] := false;
      next_state := C_READY;

    -- remove: find the member before the one that leaves
    case C_REMOVE_WALK:
      if memory[candidate].next[pending] = subject then
        previous := candidate;
        has_previous := true;
        candidate := subject;
        next_state := C_REMOVE_READ;
      else
        candidate := memory[candidate].next[pending];
      end;

    case C_REMOVE_READ:
      latch_last := memory[subject].last[pending];
      if !latch_last then
        latch_next := memory[subject].next[pending];
      end;
      undefine candidate;
      if has_previous then
        next_state := C_REMOVE_LINK;
      else
        head[pending] := latch_next;
        undefine latch_next;
        latch_last := false;
        next_state := C_READY;
      end;

    case C_REMOVE_LINK:
      memory[previous].last[pending] := latch_last;
      if latch_last then
        undefine memory[previous].next[pending];
      else
        memory[previous].next[pending] := latch_next;
      end;
      undefine latch_next;
      latch_last := false;
      next_state := C_READY;

    case C_READY:
      ready := true;
      undefine subject;
      undefine previous;
      has_previous := false;
      next_state := C_IDLE;
  end;

  -- R1: next member back to the group state
  do_switch := false;
  if r1_valid then
    if r1_last then
      assert position + 1 = read_list.length "offset ended before every member was read";
      if offset + 1 = OFFSETS then
        offset := 0;
        if ready then
          do_switch := true;
        else
          waiting := true;
        end;
      else
        offset := offset + 1;
      end;
    end;
    position := walk_position;
    current := walk_member;
  elsif waiting & ready then
    do_switch := true;
  end;

  -- switch at the string boundary
  if do_switch then
    assert pending_matches(1 - active) "switch exposes a list that is not the one decided";
    for m : member do
      in_active[m] := listed(pending_list, m);
      if !in_active[m] then
        memory[m].origin := false;
      end;
    end;
    active := 1 - active;
    current := head[active];
    read_list := pending_list;
    ready := false;
    waiting := false;
    switched := true;
    epoch_done := false;
  end;

  -- hold the group for the cycle after its switch, as its conflict was judged on the old walk
  switch_hold := do_switch;

  -- R0 result moves to R1
  r1_valid := granted;
  r1_consecutive := consecutive;
  if granted then
    r1_member := read_member;
    r1_last := read_last;
    if read_last then
      undefine r1_next;
    else
      r1_next := read_next;
    end;
  else
    undefine r1_member;
    undefine r1_next;
    r1_last := false;
  end;

  state := next_state;

  -- announce the next port B write and block a current member that it hits
  write_now := writes_record(state);
  if write_now then
    write_now_member := written_record(state);
  else
    undefine write_now_member;
  end;
  blocked := write_now & write_now_member = read_member & !NO_STALL;
end;
end;

-- keep every credit at the demapper, in the count or with the ordinary read in R1
invariant "credit count broke conservation"
  demapper + credit + (r1_valid & !r1_consecutive ? 1 : 0) = CREDITS;

-- the reader passes each boundary
liveness "reader leaves the boundary"
  !waiting;

liveness "copy and edit finish"
  state = C_IDLE | state = C_EPOCH;

-- cases that must be reachable
cover "reader waits at a boundary" waiting;
cover "insert ahead of the head" state = C_INSERT_NEW & !has_previous;
cover "insert at the tail" state = C_INSERT_NEW & latch_last;
cover "remove the head" state = C_REMOVE_READ & !has_previous;
cover "remove the tail" state = C_REMOVE_LINK & latch_last;
cover "list of three" read_list.length = MAX_LENGTH;
cover "list of one" read_list.length = 1;
cover "consecutive read" r1_valid & r1_consecutive;
