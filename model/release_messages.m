const
  SLOTS: 3;
  REQUESTS: 6;
  RESETS: 3;
  -- 130 beats in the design
  BEATS: 2;

  -- outstanding and stale flags survive the core reset (false: generation bit alone)
  FLAGS: true;

  -- a core reset also marks stale the slot whose issue has not reached its flag yet
  STALE_AT_ISSUE: true;

  -- faulty backend: returns of the other generation to a live slot, and returns to a free slot
  LIVE_FOREIGN: 1;
  FREE_FOREIGN: 1;

  -- a foreign return ends before a core reset and before a read reaches its slot's flags
  FOREIGN_WHOLE: true;

type
  slot_t: 0..SLOTS-1;
  sequence_t: 0..REQUESTS-1;
  count_t: 0..REQUESTS;
  beat_t: 0..BEATS-1;

  request_state_t: enum { Unissued, Issued, Returning, Returned };

  request_t: record
    state: request_state_t;
    landed: boolean;
    generation: boolean;
    slot: slot_t;
    beat: beat_t;
  end;

  -- owner and data are sequence numbers, which stand for the requests' data
  slot_state_t: record
    outstanding: boolean;
    stale: boolean;
    complete: boolean;
    owner: sequence_t;
    data: array [beat_t] of sequence_t;
  end;

  -- a map unit that no request of the engine asked for
  foreign_t: record
    active: boolean;
    slot: slot_t;
    generation: boolean;
    beat: beat_t;
  end;

var
  generation: boolean;
  resets_left: 0..RESETS;
  issued: count_t;
  issue_slot: slot_t;
  landing: sequence_t;
  head: slot_t;
  epoch: count_t;
  next_release: count_t;
  slots: array [slot_t] of slot_state_t;
  requests: array [sequence_t] of request_t;
  foreign: foreign_t;
  live_foreign_left: 0..LIVE_FOREIGN;
  free_foreign_left: 0..FREE_FOREIGN;
  protocol: boolean;

  -- ghost: a foreign return has ended since the last core reset
  foreign_ended: boolean;

function slot_free(s: slot_t): boolean;
begin
  return !slots[s].outstanding & !slots[s].complete;
end;

function in_flight(q: sequence_t): boolean;
begin
  return requests[q].state = Issued | requests[q].state = Returning;
end;

-- beats of one map unit are contiguous, so a new return starts only between map units
function port_between_units(): boolean;
begin
  return !foreign.active & !exists r: sequence_t do requests[r].state = Returning endexists;
end;

procedure clear_slot(s: slot_t);
begin
  slots[s].complete := false;
  undefine slots[s].owner;
  undefine slots[s].data;
end;

procedure clear_foreign();
begin
  foreign.active := false;
  undefine foreign.slot;
  undefine foreign.generation;
  undefine foreign.beat;
end;

-- the buffer's decision for one beat, from its tag and the slot's flags as the beat arrives
function beat_written(s: slot_t; tag_generation: boolean): boolean;
begin
  if FLAGS then
    return slots[s].outstanding & !slots[s].stale & tag_generation = generation;
  else
    return slots[s].outstanding & tag_generation = generation;
  end;
end;

-- last beat of a map unit, written or dropped
procedure return_end(s: slot_t; written: boolean);
begin
  -- STATUS.PROTOCOL
  if !written & !slots[s].stale then
    protocol := true;
  end;

  if written then
    slots[s].complete := true;
    slots[s].outstanding := false;
  elsif slots[s].stale then
    slots[s].outstanding := false;
    slots[s].stale := false;
  end;
end;

-- one return beat of a request at the port of the reorder buffer
procedure receive(q: sequence_t);
var
  s: slot_t;
  b: beat_t;
  last: boolean;
  written: boolean;
begin
  s := requests[q].slot;
  b := requests[q].beat;
  last := b = BEATS - 1;

  -- a correct backend never sends these
  if FLAGS then
    if !slots[s].outstanding then
      error "return to a slot with no outstanding request";
    end;
    if !slots[s].stale & requests[q].generation != generation then
      error "return of an earlier generation to a live slot";
    end;
  end;

  written := beat_written(s, requests[q].generation);
  if written then
    assert !isundefined(slots[s].owner) & slots[s].owner = q "ownership: return written into another request's slot";
    slots[s].data[b] := q;
  end;
  if last then
    return_end(s, written);
  end;

  -- backend side
  if last then
    requests[q].state := Returned;
    undefine requests[q].generation;
    undefine requests[q].slot;
    undefine requests[q].beat;
    undefine requests[q].landed;
  else
    requests[q].state := Returning;
    requests[q].beat := b + 1;
  end;
end;

-- one beat of the foreign return
procedure receive_foreign();
var
  s: slot_t;
  written: boolean;
begin
  s := foreign.slot;
  written := beat_written(s, foreign.generation);
  assert !written "ownership: foreign return written into a slot";
  if foreign.beat = BEATS - 1 then
    return_end(s, written);
    foreign_ended := true;
    clear_foreign();
  else
    foreign.beat := foreign.beat + 1;
  end;
end;

procedure start_foreign(s: slot_t; tag_generation: boolean);
begin
  foreign.active := true;
  foreign.slot := s;
  foreign.generation := tag_generation;
  foreign.beat := 0;
  receive_foreign();
end;

startstate "power-on reset"
begin
  generation := false;
  resets_left := RESETS;
  issued := 0;
  issue_slot := 0;
  undefine landing;
  head := 0;
  epoch := 0;
  next_release := 0;
  for s: slot_t do
    slots[s].outstanding := false;
    slots[s].stale := false;
    clear_slot(s);
  endfor;
  for q: sequence_t do
    requests[q].state := Unissued;
    undefine requests[q].landed;
    undefine requests[q].generation;
    undefine requests[q].slot;
    undefine requests[q].beat;
  endfor;
  clear_foreign();
  live_foreign_left := LIVE_FOREIGN;
  free_foreign_left := FREE_FOREIGN;
  protocol := false;
  foreign_ended := false;
end;

-- the read request transfer; the tag takes the generation in force
rule "issue"
  issued < REQUESTS & isundefined(landing) & slot_free(issue_slot)
==>
begin
  slots[issue_slot].owner := issued;
  requests[issued].state := Issued;
  requests[issued].landed := false;
  requests[issued].generation := generation;
  requests[issued].slot := issue_slot;
  requests[issued].beat := 0;
  landing := issued;
  issued := issued + 1;
  issue_slot := (issue_slot + 1) % SLOTS;
end;

-- issue_valid reaches the outstanding flag one step later and survives a core reset
rule "issue reaches flag"
  !isundefined(landing)
  & !(FOREIGN_WHOLE & foreign.active & foreign.slot = requests[landing].slot)
==>
begin
  slots[requests[landing].slot].outstanding := true;
  requests[landing].landed := true;
  undefine landing;
end;

ruleset q: sequence_t do
  rule "return beat"
    (requests[q].state = Issued & requests[q].landed & port_between_units())
    | requests[q].state = Returning
  ==>
  begin
    receive(q);
  end;
endruleset;

-- the faulty backend's returns, whole map units like the others
ruleset s: slot_t do
  rule "foreign return to a live slot"
    live_foreign_left > 0 & port_between_units()
    & slots[s].outstanding & !slots[s].stale
  ==>
  begin
    live_foreign_left := live_foreign_left - 1;
    start_foreign(s, !generation);
  end;
endruleset;

-- the slot of an issue on its way to the flag is outstanding in the design, so it is left out
ruleset s: slot_t; tag_generation: boolean do
  rule "foreign return to a free slot"
    free_foreign_left > 0 & port_between_units() & !slots[s].outstanding
    & (isundefined(landing) | requests[landing].slot != s)
  ==>
  begin
    free_foreign_left := free_foreign_left - 1;
    start_foreign(s, tag_generation);
  end;
endruleset;

rule "foreign return beat"
  foreign.active
==>
begin
  receive_foreign();
end;

rule "release head slot"
  slots[head].complete
==>
begin
  assert !isundefined(slots[head].owner) & slots[head].owner = next_release "order: release out of issue order";
  for b: beat_t do
    assert slots[head].data[b] = slots[head].owner "data: released slot holds another request's data";
  endfor;
  clear_slot(head);
  head := (head + 1) % SLOTS;
  next_release := next_release + 1;
end;

-- rst_n alone: flags reset only by the power-on reset keep their value
rule "core reset"
  resets_left > 0 & !(FOREIGN_WHOLE & foreign.active)
==>
begin
  resets_left := resets_left - 1;
  generation := !generation;
  for s: slot_t do
    if FLAGS then
      if slots[s].outstanding then
        slots[s].stale := true;
      end;
      if STALE_AT_ISSUE & !isundefined(landing) then
        if requests[landing].slot = s then
          slots[s].stale := true;
        end;
      end;
    else
      slots[s].outstanding := false;
    end;
    clear_slot(s);
  endfor;

  -- without the flags the issue register is an ordinary flop and loses the issue
  if !FLAGS & !isundefined(landing) then
    requests[landing].landed := true;
    undefine landing;
  end;

  issue_slot := 0;
  head := 0;
  epoch := issued;
  next_release := issued;

  -- the core reset clears STATUS bits 3:1
  protocol := false;
  foreign_ended := false;
end;

rule "all requests done"
  issued = REQUESTS & isundefined(landing)
  & forall q: sequence_t do requests[q].state = Returned endforall
  & forall s: slot_t do !slots[s].complete endforall
==>
begin
end;

-- a slot holds at most one live request (one issued since the last core reset)
invariant "ownership: one live request per slot"
  forall q: sequence_t do forall r: sequence_t do
    (q != r & q >= epoch & r >= epoch & q < issued & r < issued & in_flight(q) & in_flight(r))
    -> requests[q].slot != requests[r].slot
  endforall endforall;

-- the flags mirror the requests in flight
invariant "outstanding flag matches the backend"
  FLAGS -> forall s: slot_t do
    slots[s].outstanding
    = exists q: sequence_t do in_flight(q) & requests[q].landed & requests[q].slot = s endexists
  endforall;

-- legal returns never set the flag, and every foreign return does
invariant "protocol: STATUS.PROTOCOL set exactly by a foreign return since the core reset"
  FLAGS -> protocol = foreign_ended;

-- from every state the buffer can drain: nothing outstanding, nothing held
liveness "buffer drains"
  forall s: slot_t do !slots[s].outstanding & !slots[s].complete endforall;
