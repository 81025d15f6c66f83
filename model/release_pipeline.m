const
  SLOTS: 3;
  PI_BEATS: 2;
  -- 128 data beats in the design
  DATA_BEATS: 4;
  LINES: DATA_BEATS / 2;
  BEATS: PI_BEATS + DATA_BEATS;
  ITEMS: PI_BEATS + LINES;
  -- output queue in beats; a beat popped in a cycle is credited in that cycle
  FIFO_DEPTH: 5;

  -- last cycle, counted from the port transfer of the head slot's last beat,
  -- in which its first beat may be transferred to the realigner
  BOUND: 8;

  -- a holding word behind the protection write register (false: the write register alone)
  PI_HOLDING_WORD: true;

type
  slot_t: 0..SLOTS-1;
  beat_t: 0..BEATS-1;
  line_t: 0..LINES-1;
  word_t: 0..PI_BEATS-1;
  item_t: 0..ITEMS-1;
  fifo_t: 0..FIFO_DEPTH;
  timer_t: 0..BOUND+1;

  -- items are read in release order: protection words, then data lines
  -- the occupant bit tells the slot's current request from the one before it
  slot_state_t: enum { Free, Outstanding, Complete, Releasing };

  slot_record_t: record
    state: slot_state_t;
    requested: boolean;
    occupant: boolean;
    lines: array [line_t] of boolean;
    words: array [word_t] of boolean;
  end;

  beat_register_t: record
    valid: boolean;
    slot: slot_t;
    beat: beat_t;
    occupant: boolean;
  end;

  line_register_t: record
    valid: boolean;
    slot: slot_t;
    line: line_t;
    occupant: boolean;
  end;

  word_register_t: record
    valid: boolean;
    slot: slot_t;
    word: word_t;
    occupant: boolean;
  end;

  read_register_t: record
    valid: boolean;
    slot: slot_t;
    item: item_t;
    occupant: boolean;
  end;

  reader_t: record
    active: boolean;
    slot: slot_t;
    item: item_t;
    occupant: boolean;
  end;

  decision_t: record
    valid: boolean;
    slot: slot_t;
    occupant: boolean;
  end;

var
  phase_write: boolean;
  slots: array [slot_t] of slot_record_t;
  issue_slot: slot_t;
  head: slot_t;

  -- backend
  sending: boolean;
  sending_slot: slot_t;
  sending_beat: beat_t;

  -- return write path
  port: beat_register_t;
  low_half: line_register_t;
  line_write: line_register_t;

  -- protection write queue: the write register, then the holding word
  word_write: word_register_t;
  word_hold: word_register_t;

  -- release read-out: a protection word goes from the macro output into the queue,
  -- a line through the read register of its pairs
  decision: decision_t;
  reader: reader_t;
  address: read_register_t;
  macro_out: read_register_t;
  read_data: read_register_t;
  fifo: fifo_t;

  -- checks
  expect_slot: slot_t;
  expect_beat: beat_t;
  timer: timer_t;
  timed_position: fifo_t;

function item_beats(r: read_register_t): fifo_t;
begin
  if !r.valid then
    return 0;
  elsif r.item < PI_BEATS then
    return 1;
  else
    return 2;
  end;
end;

procedure clear_beat(var r: beat_register_t);
begin
  r.valid := false;
  undefine r.slot;
  undefine r.beat;
  undefine r.occupant;
end;

procedure clear_line(var r: line_register_t);
begin
  r.valid := false;
  undefine r.slot;
  undefine r.line;
  undefine r.occupant;
end;

procedure clear_word(var r: word_register_t);
begin
  r.valid := false;
  undefine r.slot;
  undefine r.word;
  undefine r.occupant;
end;

procedure clear_read(var r: read_register_t);
begin
  r.valid := false;
  undefine r.slot;
  undefine r.item;
  undefine r.occupant;
end;

procedure write_word(slot: slot_t; word: word_t; occupant: boolean);
begin
  slots[slot].words[word] := occupant;
end;

-- the release engine sees only beats in release order
procedure push_beat(slot: slot_t; beat: beat_t; position: fifo_t);
begin
  assert slot = expect_slot & beat = expect_beat "order: beat lost, duplicated or out of release order";
  if !isundefined(timer) & isundefined(timed_position) then
    assert beat = 0 "bound: timed release does not start with its first beat";
    timed_position := position;
  end;
  if beat = BEATS - 1 then
    expect_beat := 0;
    expect_slot := (expect_slot + 1) % SLOTS;
  else
    expect_beat := beat + 1;
  end;
end;

startstate "power-on reset"
begin
  phase_write := true;
  for s: slot_t do
    slots[s].state := Free;
    slots[s].requested := false;
    slots[s].occupant := false;
    undefine slots[s].lines;
    undefine slots[s].words;
  endfor;
  issue_slot := 0;
  head := 0;
  sending := false;
  undefine sending_slot;
  undefine sending_beat;
  clear_beat(port);
  clear_line(low_half);
  clear_line(line_write);
  clear_word(word_write);
  clear_word(word_hold);
  decision.valid := false;
  undefine decision.slot;
  undefine decision.occupant;
  reader.active := false;
  undefine reader.slot;
  undefine reader.item;
  undefine reader.occupant;
  clear_read(address);
  clear_read(macro_out);
  clear_read(read_data);
  fifo := 0;
  expect_slot := 0;
  expect_beat := 0;
  undefine timer;
  undefine timed_position;
end;

-- one rule is one clock cycle, and it updates the last stage first
-- action 0 is no return beat, 1 the next beat of the map unit in progress, 2+s the first beat of slot s
ruleset issue: boolean; action: 0..SLOTS+1; ready: boolean do
rule "cycle"
  (issue -> (slots[issue_slot].state = Free))
  & (action = 1 -> sending)
  & (action >= 2 -> (!sending & slots[action-2].requested))
==>
var
  pop: boolean;
  position: fifo_t;
  in_flight: fifo_t;
  pi_read: boolean;
  pi_write: boolean;
  write_free: boolean;
  word_waiting: boolean;
  read_done: boolean;
  data_beat: 0..DATA_BEATS-1;
  line_written: boolean;
  arm: boolean;
  next_slot: slot_t;
  next_item: item_t;
  next_occupant: boolean;
  take: boolean;
  last_item: boolean;
  released: slot_t;
  released_occupant: boolean;
  reader_was_active: boolean;
  line_pushed: boolean;
begin
  reader_was_active := reader.active;

  -- release port
  pop := ready & fifo > 0;
  if !isundefined(timed_position) & pop then
    if timed_position = 0 then
      assert timer <= BOUND "bound: first beat later than the specification's 9 cycles";
      undefine timer;
      undefine timed_position;
    else
      timed_position := timed_position - 1;
    end;
  end;
  if !isundefined(timer) & !ready then
    undefine timer;
    undefine timed_position;
  end;

  -- read register into the output fifo
  position := fifo;
  if pop then
    position := fifo - 1;
  end;
  line_pushed := read_data.valid;
  if read_data.valid then
    assert position + item_beats(read_data) <= FIFO_DEPTH "fifo overflow: release beat lost";
    push_beat(read_data.slot, PI_BEATS + 2 * (read_data.item - PI_BEATS), position);
    push_beat(read_data.slot, PI_BEATS + 2 * (read_data.item - PI_BEATS) + 1, position + 1);
    position := position + item_beats(read_data);
  end;

  -- protection word from the macro output into the fifo, line into the read register
  if macro_out.valid & macro_out.item < PI_BEATS then
    assert !line_pushed "fifo: a protection word and a line written in one cycle";
    assert position + 1 <= FIFO_DEPTH "fifo overflow: release beat lost";
    push_beat(macro_out.slot, macro_out.item, position);
    position := position + 1;
    clear_read(read_data);
  else
    read_data := macro_out;
  end;
  fifo := position;

  -- protection macro: a read always takes it, and the write register waits
  pi_read := address.valid & address.item < PI_BEATS;
  pi_write := word_write.valid & !pi_read;

  -- macro read
  read_done := false;
  if address.valid then
    if address.item < PI_BEATS then
      read_done := true;
      assert !isundefined(slots[address.slot].words[address.item])
        & slots[address.slot].words[address.item] = address.occupant
        "data: protection word read before its write";
    else
      read_done := true;
      assert !phase_write "bank: line read on a write cycle";
      if read_done then
        assert !isundefined(slots[address.slot].lines[address.item - PI_BEATS])
          & slots[address.slot].lines[address.item - PI_BEATS] = address.occupant
          "data: line read before its write";
      end;
    end;
  end;
  if read_done then
    macro_out := address;
    if address.item = ITEMS - 1 then
      -- the released request's contents are dead from here on
      released := address.slot;
      released_occupant := address.occupant;
      for l: line_t do
        if !isundefined(slots[released].lines[l]) then
          if slots[released].lines[l] = released_occupant then
            undefine slots[released].lines[l];
          end;
        end;
      endfor;
      for w: word_t do
        if !isundefined(slots[released].words[w]) then
          if slots[released].words[w] = released_occupant then
            undefine slots[released].words[w];
          end;
        end;
      endfor;
    end;
    clear_read(address);
  else
    clear_read(macro_out);
  end;

  -- reader issues the next item when the address register is free and the fifo has room
  take := false;
  if reader.active then
    next_slot := reader.slot;
    next_item := reader.item;
    next_occupant := reader.occupant;
  elsif decision.valid then
    take := true;
    next_slot := decision.slot;
    next_item := 0;
    next_occupant := decision.occupant;
  end;
  in_flight := fifo + item_beats(address) + item_beats(macro_out) + item_beats(read_data);
  if (reader.active | take) & !address.valid then
    if next_item < PI_BEATS then
      if in_flight + 1 <= FIFO_DEPTH then
        address.valid := true;
      end;
    else
      -- a line read leaves the address register on a read cycle only
      if phase_write & in_flight + 2 <= FIFO_DEPTH then
        address.valid := true;
      end;
    end;
    if address.valid then
      address.slot := next_slot;
      address.item := next_item;
      address.occupant := next_occupant;
      last_item := next_item = ITEMS - 1;
      if take then
        decision.valid := false;
        undefine decision.slot;
        undefine decision.occupant;
      end;
      if last_item then
        reader.active := false;
        undefine reader.slot;
        undefine reader.item;
        undefine reader.occupant;
        slots[next_slot].state := Free;
      else
        reader.active := true;
        reader.slot := next_slot;
        reader.item := next_item + 1;
        reader.occupant := next_occupant;
      end;
    end;
  end;

  -- release decision: the head slot's completion flag, once the previous read-out has issued its last item
  if !decision.valid & !take & !reader_was_active & slots[head].state = Complete then
    decision.valid := true;
    decision.slot := head;
    decision.occupant := slots[head].occupant;
    slots[head].state := Releasing;
    head := (head + 1) % SLOTS;
  end;

  -- protection macro write
  if pi_write then
    write_word(word_write.slot, word_write.word, word_write.occupant);
  end;

  -- protection write queue: the holding word drains before a new beat
  word_waiting := port.valid & port.beat < PI_BEATS;
  write_free := !word_write.valid | pi_write;
  if write_free & word_hold.valid then
    word_write := word_hold;
    clear_word(word_hold);
  elsif write_free & word_waiting then
    word_write.valid := true;
    word_write.slot := port.slot;
    word_write.word := port.beat;
    word_write.occupant := port.occupant;
    word_waiting := false;
  elsif write_free then
    clear_word(word_write);
  end;
  if word_waiting then
    assert PI_HOLDING_WORD & !word_hold.valid "protection write queue overflow: return beat lost";
    word_hold.valid := true;
    word_hold.slot := port.slot;
    word_hold.word := port.beat;
    word_hold.occupant := port.occupant;
  end;

  -- data line write on write cycles
  line_written := false;
  if line_write.valid & phase_write then
    slots[line_write.slot].lines[line_write.line] := line_write.occupant;
    line_written := true;
    clear_line(line_write);
  end;

  -- line assembly from the port register
  if port.valid & port.beat >= PI_BEATS then
    data_beat := port.beat - PI_BEATS;
    if data_beat % 2 = 0 then
      assert !low_half.valid "line assembly: first half overwritten";
      low_half.valid := true;
      low_half.slot := port.slot;
      low_half.line := data_beat / 2;
      low_half.occupant := port.occupant;
    else
      assert low_half.valid & low_half.slot = port.slot & low_half.line = data_beat / 2
        & low_half.occupant = port.occupant "line assembly: halves of two lines";
      assert !line_write.valid "line assembly: line lost before its write cycle";
      line_write.valid := true;
      line_write.slot := port.slot;
      line_write.line := data_beat / 2;
      line_write.occupant := port.occupant;
      clear_line(low_half);
    end;
  end;

  -- completion flag at the last beat
  if port.valid & port.beat = BEATS - 1 then
    assert slots[port.slot].state = Outstanding "completion of a slot that is not outstanding";
    slots[port.slot].state := Complete;
  end;

  -- return port register
  arm := false;
  if action = 0 then
    clear_beat(port);
  else
    if action >= 2 then
      sending := true;
      sending_slot := action - 2;
      sending_beat := 0;
      slots[sending_slot].requested := false;
    end;
    port.valid := true;
    port.slot := sending_slot;
    port.beat := sending_beat;
    port.occupant := slots[sending_slot].occupant;
    if sending_beat = BEATS - 1 then
      -- uncontended: the head slot, nothing else in the read-out, release_ready high
      arm := sending_slot = head & ready & !decision.valid & !reader.active
        & !address.valid & !macro_out.valid & !read_data.valid & fifo = 0
        & forall s: slot_t do slots[s].state != Complete & slots[s].state != Releasing endforall;
      sending := false;
      undefine sending_slot;
      undefine sending_beat;
    else
      sending_beat := sending_beat + 1;
    end;
  end;

  -- bound counter
  if !isundefined(timer) then
    if timer <= BOUND then
      timer := timer + 1;
    end;
  end;
  if arm then
    timer := 1;
  end;

  -- command unit
  if issue then
    slots[issue_slot].state := Outstanding;
    slots[issue_slot].requested := true;
    slots[issue_slot].occupant := !slots[issue_slot].occupant;
    issue_slot := (issue_slot + 1) % SLOTS;
  end;

  phase_write := !phase_write;
end;
endruleset;

invariant "bound: first beat of an uncontended release within the specification's 9 cycles"
  isundefined(timer) | timer <= BOUND;

invariant "ownership: a slot being released is held by the decision register or the reader"
  forall s: slot_t do
    (slots[s].state = Releasing)
    = ((decision.valid & decision.slot = s) | (reader.active & reader.slot = s))
  endforall;

liveness "release drains"
  fifo = 0 & !reader.active & !decision.valid & !read_data.valid
  & !word_write.valid & !word_hold.valid
  & forall s: slot_t do slots[s].state = Free endforall;
