const
  SLOTS: 3;
  REQUESTS: 6;
  RESETS: 3;
  -- 130 beats in the design, so beat 1 stands for beats 1 to 128
  BEATS: 3;

  -- outstanding and stale flags survive the core reset (false: generation bit alone)
  FLAGS: true;

  -- a core reset also marks stale the slot whose issue has not reached its flag yet
  STALE_AT_ISSUE: true;

  -- a map unit keeps the class of its first beat (false: every beat is classed as it arrives, release 1.3)
  CLASS_AT_FIRST_BEAT: true;

  -- a map unit ends at its last flag or at its final beat, whichever comes first (false: at its last flag only, release 1.4)
  END_AT_FINAL_BEAT: true;

  -- the port keeps the first beat's tag to the end of the unit (false: it takes each beat's tag, release 1.4)
  TAG_OF_FIRST_BEAT: true;

  -- faulty backend: units of the other generation for a live and for a stale slot, and units for a free slot
  LIVE_FOREIGN: 1;
  STALE_FOREIGN: 1;
  FREE_FOREIGN: 1;

  -- faulty backend: framing faults in the returns of reads, of any kind (early last, missing last, other tag, abandoned)
  FRAMING_FAULTS: 1;

  -- a foreign unit ends before a core reset and before a read reaches its slot's flags
  FOREIGN_WHOLE: false;

  -- a foreign unit starts only while the port is between map units
  FOREIGN_IN_STEP: true;

type
  slot_t: 0..SLOTS-1;
  sequence_t: 0..REQUESTS-1;
  count_t: 0..REQUESTS;
  beat_t: 0..BEATS-1;

  -- the data of a beat: the request that it returns, or REQUESTS for a beat that no request returns,
  -- and its number in that return, or BEATS
  datum_t: 0..REQUESTS;
  position_t: 0..BEATS;

  request_state_t: enum { Unissued, Issued, Returning, Returned };

  -- classes of the interface's Read return table: written, dropped and freeing the slot, dropped
  class_t: enum { Own, Stale, Foreign };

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
    generation: boolean;
    complete: boolean;
    failed: boolean;
    owner: sequence_t;
    data: array [beat_t] of datum_t;
    misplaced: boolean;
  end;

  -- the map unit at the port: the first beat's tag, its class and the number of the next beat
  port_t: record
    open: boolean;
    slot: slot_t;
    generation: boolean;
    class: class_t;
    count: beat_t;
    malformed: boolean;
  end;

  -- ghost: the tag of the unit's first beat, whatever the port keeps
  first_t: record
    slot: slot_t;
    generation: boolean;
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
  port: port_t;
  foreign: foreign_t;
  live_foreign_left: 0..LIVE_FOREIGN;
  stale_foreign_left: 0..STALE_FOREIGN;
  free_foreign_left: 0..FREE_FOREIGN;
  framing_faults_left: 0..FRAMING_FAULTS;
  protocol: boolean;

  -- ghosts: the first beat's tag, a foreign unit's end or a fault shown since the last core reset,
  -- and any fault of the backend since the power-on reset
  first: first_t;
  foreign_ended: boolean;
  fault_shown: boolean;
  backend_faulty: boolean;

function slot_free(s: slot_t): boolean;
begin
  return !slots[s].outstanding & !slots[s].complete;
end;

function in_flight(q: sequence_t): boolean;
begin
  return requests[q].state = Issued | requests[q].state = Returning;
end;

-- a correct backend sends the beats of one map unit contiguously, so a new return starts only between map units
function backend_between_units(): boolean;
begin
  return !foreign.active & !exists r: sequence_t do requests[r].state = Returning endexists;
end;

function foreign_may_start(): boolean;
begin
  return backend_between_units() & !(FOREIGN_IN_STEP & port.open);
end;

procedure clear_slot(s: slot_t);
begin
  slots[s].complete := false;
  undefine slots[s].failed;
  undefine slots[s].owner;
  undefine slots[s].data;
  undefine slots[s].misplaced;
end;

procedure clear_port();
begin
  port.open := false;
  undefine port.slot;
  undefine port.generation;
  undefine port.class;
  undefine port.count;
  undefine port.malformed;
  undefine first;
end;

procedure clear_foreign();
begin
  foreign.active := false;
  undefine foreign.slot;
  undefine foreign.generation;
  undefine foreign.beat;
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

-- end of a map unit at the port
procedure return_end(s: slot_t; class: class_t; malformed: boolean);
begin
  if class != Foreign then
    assert s = first.slot "ownership: unit completes or frees another slot than its first beat's";
  end;

  -- STATUS.PROTOCOL
  if class = Foreign then
    protocol := true;
  end;

  if class = Own then
    slots[s].complete := true;
    slots[s].failed := malformed;
  end;
  if class != Foreign then
    slots[s].outstanding := false;
    slots[s].stale := false;
    undefine slots[s].generation;
  end;
end;

-- one beat accepted at the port of the reorder buffer; position is the beat's number in its request's return
procedure accept(tag_slot: slot_t; tag_generation: boolean; last: boolean; datum: datum_t; position: position_t);
var
  other: boolean;
  final: boolean;
  ending: boolean;
  fault: boolean;
begin
  if !port.open then
    port.open := true;
    port.slot := tag_slot;
    port.generation := tag_generation;
    port.count := 0;
    port.malformed := false;
    first.slot := tag_slot;
    first.generation := tag_generation;
  elsif !TAG_OF_FIRST_BEAT then
    port.slot := tag_slot;
    port.generation := tag_generation;
  end;
  if port.count = 0 | !CLASS_AT_FIRST_BEAT then
    port.class := unit_class(port.slot, port.generation);
  end;

  -- framing
  other := tag_slot != port.slot | tag_generation != port.generation;
  final := port.count = BEATS - 1;
  ending := last | (END_AT_FINAL_BEAT & final);
  fault := other | (last & !final) | (final & !last);
  if fault then
    protocol := true;
    port.malformed := true;
    fault_shown := true;
  end;

  -- write
  if port.class = Own & !other then
    assert port.slot = first.slot & tag_slot = first.slot & tag_generation = first.generation "ownership: beat written outside its unit's first slot or with another tag";
    assert datum != REQUESTS "ownership: beat of no request written into a slot";
    assert !isundefined(slots[port.slot].owner) & slots[port.slot].owner = datum "ownership: return written into another request's slot";
    cover port.count = 1 "beat strictly inside a map unit written";
    slots[port.slot].data[port.count] := datum;
    if position != port.count then
      slots[port.slot].misplaced := true;
    elsif isundefined(slots[port.slot].misplaced) then
      slots[port.slot].misplaced := false;
    end;
  end;

  if ending then
    cover port.malformed & port.class = Own "malformed own unit ends";
    cover port.malformed & port.class = Stale "malformed stale unit ends";
    cover port.malformed & port.class = Foreign "malformed foreign unit ends";
    return_end(port.slot, port.class, port.malformed);
    clear_port();
  elsif port.count < BEATS - 1 then
    port.count := port.count + 1;
  end;
end;

-- next beat of a request's return, sent with the given last flag
procedure send(q: sequence_t; last: boolean; truncate: boolean);
var
  s: slot_t;
  b: beat_t;
begin
  s := requests[q].slot;
  b := requests[q].beat;

  -- a correct backend's return finds its slot held by its read
  if FLAGS & b = 0 then
    if !slots[s].outstanding then
      error "return to a slot with no outstanding request";
    end;
    if slots[s].generation != requests[q].generation then
      error "return of another generation than its slot's read";
    end;
  end;

  accept(s, requests[q].generation, last, q, b);

  if b = BEATS - 1 | truncate then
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

-- one beat of the foreign unit
procedure send_foreign();
begin
  accept(foreign.slot, foreign.generation, foreign.beat = BEATS - 1, REQUESTS, BEATS);
  if foreign.beat = BEATS - 1 then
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
  backend_faulty := true;
  foreign.active := true;
  foreign.slot := s;
  foreign.generation := tag_generation;
  foreign.beat := 0;
  send_foreign();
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
  endfor;
  clear_port();
  clear_foreign();
  live_foreign_left := LIVE_FOREIGN;
  stale_foreign_left := STALE_FOREIGN;
  free_foreign_left := FREE_FOREIGN;
  framing_faults_left := FRAMING_FAULTS;
  protocol := false;
  foreign_ended := false;
  fault_shown := false;
  backend_faulty := false;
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
    (requests[q].state = Issued & requests[q].landed & backend_between_units())
    | requests[q].state = Returning
  ==>
  begin
    cover port.open & requests[q].beat = 0 "return starts inside an open map unit";
    send(q, requests[q].beat = BEATS - 1, false);
  end;
endruleset;

-- framing faults
ruleset q: sequence_t do
  rule "early last"
    framing_faults_left > 0
    & ((requests[q].state = Issued & requests[q].landed & backend_between_units())
       | requests[q].state = Returning)
    & requests[q].beat < BEATS - 1
  ==>
  begin
    cover requests[q].beat = 0 "early last on a return's first beat";
    cover requests[q].beat = 1 "early last inside a return";
    framing_faults_left := framing_faults_left - 1;
    backend_faulty := true;
    send(q, true, true);
  end;

  rule "missing last"
    framing_faults_left > 0 & requests[q].state = Returning & requests[q].beat = BEATS - 1
  ==>
  begin
    framing_faults_left := framing_faults_left - 1;
    backend_faulty := true;
    send(q, false, true);
  end;

  rule "abandoned return"
    framing_faults_left > 0 & requests[q].state = Returning
  ==>
  begin
    framing_faults_left := framing_faults_left - 1;
    backend_faulty := true;
    requests[q].state := Returned;
    undefine requests[q].generation;
    undefine requests[q].slot;
    undefine requests[q].beat;
    undefine requests[q].landed;
  end;
endruleset;

-- a beat after the first with another tag, which takes the place of the return's beat
ruleset q: sequence_t; tag_slot: slot_t; tag_generation: boolean do
  rule "other tag"
    framing_faults_left > 0 & requests[q].state = Returning & port.open
    & !(tag_slot = first.slot & tag_generation = first.generation)
  ==>
  var
    b: beat_t;
  begin
    cover requests[q].beat = BEATS - 1 "other tag on the final beat";
    framing_faults_left := framing_faults_left - 1;
    backend_faulty := true;
    b := requests[q].beat;
    accept(tag_slot, tag_generation, b = BEATS - 1, q, b);
    if b = BEATS - 1 then
      requests[q].state := Returned;
      undefine requests[q].generation;
      undefine requests[q].slot;
      undefine requests[q].beat;
      undefine requests[q].landed;
    else
      requests[q].beat := b + 1;
    end;
  end;
endruleset;

ruleset tag_slot: slot_t; tag_generation: boolean do
  rule "other tag in a foreign unit"
    framing_faults_left > 0 & foreign.active & port.open
    & !(tag_slot = first.slot & tag_generation = first.generation)
  ==>
  begin
    framing_faults_left := framing_faults_left - 1;
    accept(tag_slot, tag_generation, foreign.beat = BEATS - 1, REQUESTS, BEATS);
    if foreign.beat = BEATS - 1 then
      foreign_ended := true;
      clear_foreign();
    else
      foreign.beat := foreign.beat + 1;
    end;
  end;
endruleset;

-- beats of reads after the model's last, which end a unit that has nothing more to come
rule "later traffic"
  port.open & !foreign.active
  & !exists q: sequence_t do
      (requests[q].state = Issued & requests[q].landed) | requests[q].state = Returning
    endexists
==>
begin
  accept(first.slot, !first.generation, false, REQUESTS, BEATS);
end;

-- the faulty backend's map units, whole like the others
ruleset s: slot_t do
  rule "foreign unit to a live slot"
    live_foreign_left > 0 & foreign_may_start()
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
    stale_foreign_left > 0 & foreign_may_start()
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
    free_foreign_left > 0 & foreign_may_start() & !slots[s].outstanding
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
  send_foreign();
end;

rule "release head slot"
  slots[head].complete
==>
begin
  cover slots[head].failed "slot released in error";
  assert !isundefined(slots[head].owner) & slots[head].owner = next_release "order: release out of issue order";
  if !slots[head].failed then
    for b: beat_t do
      assert !isundefined(slots[head].data[b]) & slots[head].data[b] = slots[head].owner
        "data: released slot holds another request's data";
    endfor;
    assert !slots[head].misplaced "data: released slot holds a beat at another position";
  end;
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
  cover port.open & port.class = Own "core reset inside a slot's own return";
  cover port.open & port.malformed "core reset inside a malformed unit";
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

  -- the unit at the port keeps its tag and count, and a slot's own return becomes a dropped one that frees its slot
  if port.open then
    if port.class = Own then
      port.class := Stale;
    end;
  end;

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
  fault_shown := false;
end;

rule "all requests done"
  issued = REQUESTS & isundefined(landing) & !port.open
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

-- a slot waits only for beats that will come: its read's, or any beats that end the open unit it began
invariant "liveness: an outstanding slot has its read in flight or ends with the open unit"
  FLAGS -> forall s: slot_t do
    slots[s].outstanding
    -> (exists q: sequence_t do in_flight(q) & requests[q].landed & requests[q].slot = s endexists
        | (port.open & first.slot = s & port.class != Foreign))
  endforall;

-- legal returns never set the flag, and every foreign unit and every fault shown does
invariant "protocol: STATUS.PROTOCOL set exactly by a foreign unit's end or a fault shown since the core reset"
  FLAGS -> protocol = (foreign_ended | fault_shown);

invariant "protocol: STATUS.PROTOCOL only from a faulty backend"
  FLAGS -> (protocol -> backend_faulty);

-- from every state the buffer can drain: nothing outstanding, nothing held, every read since the core reset released
liveness "liveness: buffer drains"
  !port.open & isundefined(landing) & next_release = issued
  & forall s: slot_t do !slots[s].outstanding & !slots[s].complete endforall;
