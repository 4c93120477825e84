-- LCAS exchange of one group

const
  MEMBERS : 3;
  ACK_TIMEOUT : 4;
  FAULT_EVENTS : 2;
  PLANNED_EVENTS : 2;
  AGE_LIMIT : 4;

  -- rule variants, each false in the proposed specification
  SPEC_RSACK : false;
  SPEC_ALARM : false;
  SPEC_MST : false;
  MST_PER_SQ : false;
  KEEP_CTRL_ON_BAD : false;
  ACK_ACROSS_GAP : false;
  SPEC_RSACK_QUIET : false;
  SPEC_MST_FAR : false;

  -- seeded faults, each must be caught
  FAR_SKIPS_ADD : false;
  SINK_NO_ACK : false;
  NO_FAIL_REPORT : false;
  ADD_NOT_IN_GROUP : false;
  DNU_NOT_IN_GROUP : false;

type
  member : 0..MEMBERS-1;
  sequence : 0..MEMBERS-1;
  sequence_key : 0..MEMBERS;
  position : 0..MEMBERS;
  control : enum {IDLE, ADD, NORM, EOS, DNU};
  path_state : enum {UP, DOWN, DEAD};
  phase_type : enum {SOURCE, TAKE, AFTER};

  payload_list : record
    length : position;
    entry : array [member] of member;
  end;

  source_member : record
    ctrl : control;
    sq : sequence;
  end;

  sink_member : record
    ctrl : control;
    sq : sequence;
    ok : boolean;
    taken : boolean;
    good_before : boolean;
  end;

  report : record
    sq : sequence;
    ok : boolean;
    in_group : boolean;
  end;

var
  phase : phase_type;
  path : array [member] of path_state;
  faults_left : 0..FAULT_EVENTS;
  planned_left : 0..PLANNED_EVENTS;
  age : array [member] of 0..AGE_LIMIT;

  source : array [member] of source_member;
  ack_wait : 0..ACK_TIMEOUT;
  ack_seen : boolean;
  ack_excused : boolean;

  sink : array [member] of sink_member;
  sink_list : payload_list;
  sink_changed : boolean;
  sink_ack : boolean;

  -- Keep these two for the checks only. They tell whether an RS-Ack toggle
  -- followed the far end's last change.
  sink_ack_after : boolean;
  change_unseen : boolean;

  table : array [member] of report;
  last_writer : array [sequence] of boolean;

  sampled : boolean;
  sample_mst : array [sequence] of boolean;
  sample_ack : boolean;
  sample_after : boolean;
  far_mst : array [sequence] of boolean;
  far_ack : boolean;
  far_after : boolean;
  far_held : boolean;

-- key of a member in the sequence, MEMBERS when outside it
function key(c : control; s : sequence) : sequence_key;
begin
  if c = NORM | c = EOS | c = DNU then
    return s;
  end;
  return MEMBERS;
end;

function carries(c : control) : boolean;
begin
  return c = NORM | c = EOS;
end;

function in_group(c : control) : boolean;
begin
  return c = ADD | c = NORM | c = EOS | c = DNU;
end;

-- in-group bit of a member report
function reported_in_group(c : control) : boolean;
begin
  if ADD_NOT_IN_GROUP & c = ADD then return false; end;
  if DNU_NOT_IN_GROUP & c = DNU then return false; end;
  return in_group(c);
end;

-- allowed CTRL change between two good strings
function allowed(old_ctrl : control; new_ctrl : control) : boolean;
begin
  if old_ctrl = new_ctrl then return true; end;
  switch old_ctrl
    case IDLE: return new_ctrl = ADD;
    case ADD: return new_ctrl = IDLE | new_ctrl = NORM | new_ctrl = EOS;
    case NORM: return new_ctrl = EOS | new_ctrl = DNU | new_ctrl = IDLE;
    case EOS: return new_ctrl = NORM | new_ctrl = DNU | new_ctrl = IDLE;
    case DNU: return new_ctrl = NORM | new_ctrl = EOS | new_ctrl = IDLE;
  end;
  return false;
end;

-- MST bit of one SQ as the transmit side holds it
function mst_of(s : sequence) : boolean;
begin
  if SPEC_MST | SPEC_MST_FAR | MST_PER_SQ then
    return last_writer[s];
  end;
  return exists i : member do table[i].in_group & table[i].sq = s & table[i].ok endexists;
end;

procedure send_report(i : member);
begin
  table[i].sq := sink[i].sq;
  table[i].ok := sink[i].ok;
  table[i].in_group := reported_in_group(sink[i].ctrl);
  if !MST_PER_SQ | reported_in_group(sink[i].ctrl) then
    last_writer[sink[i].sq] := sink[i].ok;
  end;
end;

-- put EOS on the highest SQ that carries payload
procedure mark_eos();
var top : position;
begin
  top := MEMBERS;
  for i : member do
    if carries(source[i].ctrl) then
      source[i].ctrl := NORM;
      if top = MEMBERS then
        top := i;
      elsif source[i].sq > source[top].sq then
        top := i;
      end;
    end;
  end;
  if top != MEMBERS then
    source[top].ctrl := EOS;
  end;
end;

function used_sequences() : position;
var count : position;
begin
  count := 0;
  for i : member do
    if key(source[i].ctrl, source[i].sq) != MEMBERS then
      count := count + 1;
    end;
  end;
  return count;
end;

-- list of members that carry payload, in SQ order
procedure build_list(var list : payload_list; from_source : boolean);
var taken : array [member] of boolean;
var best : position;
begin
  clear taken;
  undefine list;
  list.length := 0;
  for round : member do
    best := MEMBERS;
    for i : member do
      if !taken[i] then
        if from_source then
          if carries(source[i].ctrl) then
            if best = MEMBERS then best := i;
            elsif source[i].sq < source[best].sq then best := i;
            end;
          end;
        else
          if sink[i].ok & carries(sink[i].ctrl) then
            if best = MEMBERS then best := i;
            elsif sink[i].sq < sink[best].sq then best := i;
            end;
          end;
        end;
      end;
    end;
    if best != MEMBERS then
      taken[best] := true;
      list.entry[list.length] := best;
      list.length := list.length + 1;
    end;
  end;
end;

function same_list(a : payload_list; b : payload_list) : boolean;
begin
  if a.length != b.length then return false; end;
  for p : member do
    if p < a.length then
      if a.entry[p] != b.entry[p] then return false; end;
    end;
  end;
  return true;
end;

-- sequence alarm as the sink evaluates it at the epoch close
function sequence_alarm(list : payload_list) : boolean;
var seen : array [sequence] of boolean;
var eos_count : position;
var eos_sq : sequence;
var all_good : boolean;
var used : position;
begin
  clear seen;
  eos_count := 0;
  undefine eos_sq;
  if SPEC_ALARM then
    for p : member do
      if p < list.length then
        if sink[list.entry[p]].sq != p then return true; end;
        if sink[list.entry[p]].ctrl = EOS & p + 1 != list.length then return true; end;
      end;
    end;
    return false;
  end;

  all_good := true;
  used := 0;
  for i : member do
    if !sink[i].good_before then
      all_good := false;
    elsif key(sink[i].ctrl, sink[i].sq) != MEMBERS then
      if seen[sink[i].sq] then return true; end;
      seen[sink[i].sq] := true;
      used := used + 1;
      if sink[i].ctrl = EOS then
        eos_count := eos_count + 1;
        eos_sq := sink[i].sq;
      end;
    end;
  end;
  if eos_count > 1 then return true; end;
  if eos_count = 1 then
    for i : member do
      if sink[i].good_before & sink[i].ctrl = NORM & sink[i].sq > eos_sq then return true; end;
    end;
  end;
  if all_good then
    for s : sequence do
      if s < used & !seen[s] then return true; end;
    end;
  end;
  return false;
end;

-- start from a running group of members 0 and 1
ruleset idle_sq : sequence do
startstate "running group"
  phase := SOURCE;
  faults_left := FAULT_EVENTS;
  planned_left := PLANNED_EVENTS;
  for i : member do
    path[i] := UP;
    age[i] := AGE_LIMIT;
  end;

  source[0].ctrl := NORM;
  source[0].sq := 0;
  source[1].ctrl := EOS;
  source[1].sq := 1;
  for i : member do
    if i >= 2 then
      source[i].ctrl := IDLE;
      source[i].sq := idle_sq;
    end;
  end;
  ack_wait := 0;
  ack_seen := false;
  ack_excused := false;

  for i : member do
    sink[i].ctrl := source[i].ctrl;
    sink[i].sq := source[i].sq;
    sink[i].ok := true;
    sink[i].taken := false;
    sink[i].good_before := true;
  end;
  build_list(sink_list, true);
  sink_changed := false;
  sink_ack := false;
  sink_ack_after := false;
  change_unseen := false;

  clear last_writer;
  for i : member do
    send_report(i);
  end;
  for i : member do
    if in_group(source[i].ctrl) then
      last_writer[source[i].sq] := true;
    end;
  end;
  for s : sequence do
    sample_mst[s] := mst_of(s);
    far_mst[s] := sample_mst[s];
  end;
  sampled := false;
  sample_ack := false;
  sample_after := false;
  far_ack := false;
  far_after := false;
  far_held := false;
end;
end;

-- far end at the start of a string
ruleset hold : boolean; action : 0..2*MEMBERS do
rule "far end sends a string"
  phase = SOURCE
  & (!hold | !far_held)
  & (action = 0 | planned_left > 0)
==>
var before : array [member] of sequence_key;
var changed : boolean;
var target : member;
var gone : sequence;
var apply : boolean;
begin
  -- take the transmit side's last string, one string late at most
  if hold then
    far_held := true;
  else
    far_held := false;
    far_mst := sample_mst;
    far_ack := sample_ack;
    far_after := sample_after;
  end;

  -- acknowledge or time out
  if far_ack != ack_seen then
    if ack_wait > 0 then
      assert far_after "RS-Ack taken for a change that the sink had not seen";
    elsif !SPEC_RSACK_QUIET then
      error "RS-Ack toggled while no change was pending";
    end;
    ack_wait := 0;
  elsif ack_wait > 0 then
    ack_wait := ack_wait - 1;
    if ack_wait = 0 then
      assert ack_excused "RS-Ack never came for a change that the sink saw";
    end;
  end;
  ack_seen := far_ack;

  for i : member do
    before[i] := key(source[i].ctrl, source[i].sq);
  end;

  -- act on MST once no change is pending
  if ack_wait = 0 then
    for i : member do
      switch source[i].ctrl
        case NORM, EOS:
          if !far_mst[source[i].sq] then
            assert path[i] != UP | age[i] < AGE_LIMIT "far end marked DNU a member that never failed";
            source[i].ctrl := DNU;
          end;
        case DNU:
          if far_mst[source[i].sq] then
            source[i].ctrl := NORM;
          end;
        case ADD:
          if far_mst[source[i].sq] then
            source[i].ctrl := NORM;
          end;
      else
      end;
    end;
    mark_eos();
  end;

  changed := exists i : member do key(source[i].ctrl, source[i].sq) != before[i] endexists;

  -- apply one planned change when no other is in flight
  if action != 0 then
    if action <= MEMBERS then
      target := action - 1;
    else
      target := action - MEMBERS - 1;
    end;
    apply := ack_wait = 0 & !changed
             & !(exists i : member do source[i].ctrl = ADD endexists)
             & (action <= MEMBERS) = (source[target].ctrl = IDLE);
  else
    apply := false;
  end;
  if apply then
    planned_left := planned_left - 1;
    if action <= MEMBERS then
      source[target].sq := used_sequences();
      if FAR_SKIPS_ADD then
        source[target].ctrl := NORM;
        mark_eos();
      else
        source[target].ctrl := ADD;
      end;
    else
      gone := source[target].sq;
      source[target].ctrl := IDLE;
      for i : member do
        if in_group(source[i].ctrl) & source[i].sq > gone then
          source[i].sq := source[i].sq - 1;
        end;
      end;
      mark_eos();
    end;
    changed := exists i : member do key(source[i].ctrl, source[i].sq) != before[i] endexists;
  end;

  if changed & ack_wait = 0 then
    ack_wait := ACK_TIMEOUT;
    ack_excused := exists i : member do path[i] != UP | age[i] < AGE_LIMIT endexists;
    change_unseen := true;
  end;

  -- count strings since each member's last fault
  for i : member do
    if path[i] != UP then
      age[i] := 0;
    elsif age[i] < AGE_LIMIT then
      age[i] := age[i] + 1;
    end;
  end;

  for i : member do
    sink[i].taken := false;
  end;
  sampled := false;
  phase := TAKE;
end;
end;

-- sink takes the member's new string
ruleset i : member; again : boolean do
rule "sink takes a string"
  phase = TAKE & !sink[i].taken
  & (!again | path[i] != UP)
==>
var was_ok : boolean;
begin
  if path[i] = UP then
    if sink[i].good_before then
      assert allowed(sink[i].ctrl, source[i].ctrl) "unexpected CTRL change between two good strings";
    end;
    if (sink[i].good_before | ACK_ACROSS_GAP)
       & key(sink[i].ctrl, sink[i].sq) != key(source[i].ctrl, source[i].sq) then
      sink_changed := true;
    end;
    sink[i].ctrl := source[i].ctrl;
    sink[i].sq := source[i].sq;
    sink[i].ok := true;
    sink[i].good_before := true;
    send_report(i);
  elsif KEEP_CTRL_ON_BAD then
    sink[i].good_before := false;
  else
    was_ok := sink[i].ok;
    sink[i].ok := false;
    sink[i].good_before := false;
    if (was_ok | again) & !NO_FAIL_REPORT then
      send_report(i);
    end;
  end;
  sink[i].taken := true;
end;
end;

-- path faults and repairs
ruleset i : member; permanent : boolean do
rule "path fails"
  phase = TAKE & path[i] = UP & faults_left > 0
==>
begin
  if permanent then
    path[i] := DEAD;
  else
    path[i] := DOWN;
  end;
  faults_left := faults_left - 1;
  age[i] := 0;
  if ack_wait > 0 then
    ack_excused := true;
  end;
end;
end;

ruleset i : member do
rule "path recovers"
  phase = TAKE & path[i] = DOWN
==>
begin
  path[i] := UP;
end;
end;

-- transmit side samples MST and RS-Ack together for its next string
rule "transmit side samples"
  (phase = TAKE | phase = AFTER) & !sampled
==>
begin
  for s : sequence do
    sample_mst[s] := mst_of(s);
  end;
  sample_ack := sink_ack;
  sample_after := sink_ack_after;
  sampled := true;
end;

-- epoch close and list for the next string
rule "epoch closes"
  phase = TAKE & forall i : member do sink[i].taken endforall
==>
var next : payload_list;
var sent : payload_list;
var matched : position;
var toggle : boolean;
begin
  build_list(next, false);
  build_list(sent, true);

  -- sink list is the far end's with only members of bad strings left out
  matched := 0;
  for p : member do
    if p < sent.length then
      if matched < next.length & next.entry[matched] = sent.entry[p] then
        matched := matched + 1;
      else
        assert !sink[sent.entry[p]].good_before "payload list differs from the far end's";
      end;
    end;
  end;
  assert matched = next.length "payload list differs from the far end's";

  assert !sequence_alarm(next) "sequence alarm with a correct far end";

  for i : member do
    if in_group(source[i].ctrl) & (sink[i].good_before | !KEEP_CTRL_ON_BAD)
       & !(SPEC_MST_FAR | NO_FAIL_REPORT | ADD_NOT_IN_GROUP | DNU_NOT_IN_GROUP) then
      assert mst_of(source[i].sq) = sink[i].ok "MST of a member's SQ does not show its status";
    end;
  end;

  if SINK_NO_ACK then
    toggle := false;
  elsif SPEC_RSACK | SPEC_RSACK_QUIET then
    toggle := !same_list(next, sink_list);
  else
    toggle := sink_changed;
  end;
  if toggle then
    sink_ack := !sink_ack;
    sink_ack_after := change_unseen;
    change_unseen := false;
  end;
  sink_changed := false;
  sink_list := next;
  phase := AFTER;
end;

rule "string boundary"
  phase = AFTER & sampled
==>
begin
  phase := SOURCE;
end;

-- progress
liveness "healthy member is added"
  forall i : member do !(source[i].ctrl = ADD & path[i] = UP) endforall;

liveness "dead member is marked DNU"
  forall i : member do !(path[i] = DEAD & carries(source[i].ctrl)) endforall;

liveness "repaired member carries payload again"
  forall i : member do !(source[i].ctrl = DNU & path[i] = UP) endforall;

-- cases that must be reachable
cover "change pending while a path is down" ack_wait > 0 & exists i : member do path[i] != UP endexists;
cover "member held in DNU" exists i : member do source[i].ctrl = DNU endexists;
cover "add pending" exists i : member do source[i].ctrl = ADD endexists;
cover "failed member outside the sink list" exists i : member do carries(source[i].ctrl) & !sink[i].ok endexists;
