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

  -- a map unit keeps the class of its first beat (false: every beat is classed as it arrives, release 1.3)
  CLASS_AT_FIRST_BEAT: true;

  -- faulty backend: units of the other generation for a live and for a stale slot, and units for a free slot
  LIVE_FOREIGN: 1;
  STALE_FOREIGN: 1;
  FREE_FOREIGN: 1;

  -- a foreign unit ends before a core reset and before a read reaches its slot's flags
  FOREIGN_WHOLE: false;

type
  slot_t: 0..SLOTS-1;
  sequence_t: 0..REQUESTS-1;
  count_t: 0..REQUESTS;
  beat_t: 0..BEATS-1;

  request_state_t: enum { Unissued, Issued, Returning, Returned };

  -- classes of the interface's Read return table: written, dropped and freeing the slot, dropped
  class_t: enum { Own, Stale, Foreign };

  request_t: record
    state: request_state_t;
    landed: boolean;
    generation: boolean;
    slot: slot_t;
    beat: beat_t;
    class: class_t;
  end;

  -- owner and data are sequence numbers, which stand for the requests' data
  slot_state_t: record
    outstanding: boolean;
    stale: boolean;
    generation: boolean;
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
    class: class_t;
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
  stale_foreign_left: 0..STALE_FOREIGN;
  free_foreign_left: 0..FREE_FOREIGN;
  protocol: boolean;

  -- ghost: a foreign unit has ended since the last core reset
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
  undefine foreign.class;
end;

-- the buffer's class for a map unit, from its tag and its slot's state before the first beat
function unit_class(s: slot_t; tag_generation: boolean): class_t;
begin
  if !slots[s].outstanding then
    return Foreign;
  elsif tag_generation != slots[s].generation then
    return Foreign;
  elsif slots[s].stale then
    return Stale;
  else
    return Own;
  end;
end;

-- last beat of a map unit
procedure return_end(s: slot_t; class: class_t);
begin
  -- STATUS.PROTOCOL
  if class = Foreign then
    protocol := true;
  end;

  if class = Own then
    slots[s].complete := true;
  end;
  if class != Foreign then
    slots[s].outstanding := false;
    slots[s].stale := false;
    undefine slots[s].generation;
  end;
end;

-- one return beat of a request at the port of the reorder buffer
procedure receive(q: sequence_t);
var
  s: slot_t;
  b: beat_t;
  last: boolean;
begin
  s := requests[q].slot;
  b := requests[q].beat;
  last := b = BEATS - 1;

  -- a correct backend's return finds its slot held by its read
  if FLAGS & b = 0 then
    if !slots[s].outstanding then
      error "return to a slot with no outstanding request";
    end;
    if slots[s].generation != requests[q].generation then
      error "return of another generation than its slot's read";
    end;
  end;

  if b = 0 | !CLASS_AT_FIRST_BEAT then
    requests[q].class := unit_class(s, requests[q].generation);
  end;
  if requests[q].class = Own then
    assert !isundefined(slots[s].owner) & slots[s].owner = q "ownership: return written into another request's slot";
    slots[s].data[b] := q;
  end;
  if last then
    return_end(s, requests[q].class);
  end;

  -- backend side
  if last then
    requests[q].state := Returned;
    undefine requests[q].generation;
    undefine requests[q].slot;
    undefine requests[q].beat;
    undefine requests[q].landed;
    undefine requests[q].class;
  else
    requests[q].state := Returning;
    requests[q].beat := b + 1;
  end;
end;

-- one beat of the foreign unit
procedure receive_foreign();
var
  s: slot_t;
begin
  s := foreign.slot;
  if foreign.beat = 0 | !CLASS_AT_FIRST_BEAT then
    foreign.class := unit_class(s, foreign.generation);
  end;
  assert foreign.class != Own "ownership: foreign unit written into a slot";
  if foreign.beat = BEATS - 1 then
    return_end(s, foreign.class);
    foreign_ended := true;
    clear_foreign();
  else
    foreign.beat := foreign.beat + 1;
  end;
end;

procedure start_foreign(s: slot_t; tag_generation: boolean);
begin
  cover !isundefined(landing) & requests[landing].slot = s
    "foreign unit starts on the slot of an issue on its way to the flag";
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
    undefine slots[s].generation;
    clear_slot(s);
  endfor;
  for q: sequence_t do
    requests[q].state := Unissued;
    undefine requests[q].landed;
    undefine requests[q].generation;
    undefine requests[q].slot;
    undefine requests[q].beat;
    undefine requests[q].class;
  endfor;
  clear_foreign();
  live_foreign_left := LIVE_FOREIGN;
  stale_foreign_left := STALE_FOREIGN;
  free_foreign_left := FREE_FOREIGN;
  protocol := false;
  foreign_ended := false;
end;

-- the read request transfer; the tag takes the generation in force
rule "issue"
  issued < REQUESTS & isundefined(landing) & slot_free(issue_slot)
==>
begin
  cover foreign.active & foreign.slot = issue_slot "read accepted during a foreign unit for its slot";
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

-- the issue reaches the outstanding flag and the read's generation one step later, and survives a core reset
rule "issue reaches flag"
  !isundefined(landing)
  & !(FOREIGN_WHOLE & foreign.active & foreign.slot = requests[landing].slot)
==>
begin
  cover foreign.active & foreign.slot = requests[landing].slot
    "issue reaches the flag of a foreign unit's slot";
  slots[requests[landing].slot].outstanding := true;
  slots[requests[landing].slot].generation := requests[landing].generation;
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

-- the faulty backend's map units, whole like the others
ruleset s: slot_t do
  rule "foreign unit to a live slot"
    live_foreign_left > 0 & port_between_units()
    & slots[s].outstanding & !slots[s].stale
  ==>
  begin
    live_foreign_left := live_foreign_left - 1;
    start_foreign(s, !slots[s].generation);
  end;
endruleset;

-- a unit with the stale read's own tag cannot be told from its return, so only the other generation is sent
ruleset s: slot_t do
  rule "foreign unit to a stale slot"
    stale_foreign_left > 0 & port_between_units()
    & slots[s].outstanding & slots[s].stale
  ==>
  begin
    cover slots[s].generation != generation "foreign unit to a stale slot, one or three core resets since its read";
    cover slots[s].generation = generation "foreign unit to a stale slot, two core resets since its read";
    stale_foreign_left := stale_foreign_left - 1;
    start_foreign(s, !slots[s].generation);
  end;
endruleset;

-- this includes the slot of an issue that has not reached its flag, which is free before the issue's edge
ruleset s: slot_t; tag_generation: boolean do
  rule "foreign unit to a free slot"
    free_foreign_left > 0 & port_between_units() & !slots[s].outstanding
  ==>
  begin
    free_foreign_left := free_foreign_left - 1;
    start_foreign(s, tag_generation);
  end;
endruleset;

rule "foreign unit beat"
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
  cover foreign.active "core reset inside a foreign unit";
  cover exists q: sequence_t do requests[q].state = Returning & requests[q].class = Own endexists
    "core reset inside a slot's own return";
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
      undefine slots[s].generation;
    end;
    clear_slot(s);
  endfor;

  -- a slot's own return that the reset interrupts is dropped and frees its slot
  for q: sequence_t do
    if requests[q].state = Returning then
      if requests[q].class = Own then
        requests[q].class := Stale;
      end;
    end;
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

-- from its flag to its return's last beat a read keeps its slot outstanding with its generation,
-- and stale once a core reset has passed
invariant "ownership: a read holds its slot until its return ends"
  FLAGS -> forall q: sequence_t do
    (in_flight(q) & requests[q].landed)
    -> (slots[requests[q].slot].outstanding
        & slots[requests[q].slot].generation = requests[q].generation
        & slots[requests[q].slot].stale = (q < epoch))
  endforall;

invariant "flags: an outstanding slot has its read in flight"
  FLAGS -> forall s: slot_t do
    slots[s].outstanding
    -> exists q: sequence_t do in_flight(q) & requests[q].landed & requests[q].slot = s endexists
  endforall;

-- legal returns never set the flag, and every foreign unit does
invariant "protocol: STATUS.PROTOCOL set exactly by a foreign unit's end since the core reset"
  FLAGS -> protocol = foreign_ended;

-- from every state the buffer can drain: nothing outstanding, nothing held
liveness "buffer drains"
  forall s: slot_t do !slots[s].outstanding & !slots[s].complete endforall;
