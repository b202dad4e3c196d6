const
  DEPTH: 2;                      -- FIFO entries
  POINTERS: 4;                   -- pointer values, one bit above the address
  FRAMES: 3;                     -- the last one starts after resets, with the link up
  ENTRIES: 2;                    -- entries per frame
  RESETS: 2;
  VIEW_AFTER_RESET_RUN: true;    -- false: a side's view of its peer resets to DOWN
  ADD_STAGING: false;            -- true: writer is the add staging fed on credits
  HOLDS_EMPTIED: true;           -- false: fetched add words survive a stop of the stream

type
  pointer_t: 0..POINTERS-1;
  link_t: enum { DOWN, READY, RUN };
  frame_t: 1..FRAMES;
  index_t: 0..ENTRIES-1;
  credit_t: 0..DEPTH;

  side_t: record
    state: link_t;
    view: link_t;                -- peer state as last acted on
    view_from_reset: boolean;    -- synchronizer still holds its reset value
    pointer: pointer_t;          -- own binary pointer
    peer_pointer: pointer_t;     -- peer pointer through its synchronizer
    in_reset: boolean;
  end;

  slot_t: record
    valid: boolean;
    frame: frame_t;
    index: index_t;
  end;

  intake_t: enum { IDLE, TAKING, DISCARD };

var
  writer: side_t;
  reader: side_t;
  slot: array [0..DEPTH-1] of slot_t;

  -- FRAME SOURCE
  next_frame: 1..FRAMES+1;
  next_index: index_t;
  resets_left: 0..RESETS;

  -- TOP CREDITS (add staging only)
  credits: credit_t;
  held: credit_t;                -- words fetched on a credit, not yet sent
  top_waiting: boolean;          -- after a partition reset, until the link is up

  -- INTAKE
  intake: intake_t;
  taking_frame: frame_t;
  taking_index: index_t;
  last_delivered: 0..FRAMES;

-- POINTER ARITHMETIC
function used(own: pointer_t; peer: pointer_t): 0..POINTERS-1;
begin
  return (own + POINTERS - peer) % POINTERS;
end;

function full(): boolean;
begin
  return used(writer.pointer, writer.peer_pointer) >= DEPTH;
end;

function empty(): boolean;
begin
  return reader.state != RUN | reader.pointer = reader.peer_pointer;
end;

-- LINK STATE BITS
function view_bit1(view: link_t): boolean;
begin
  return view = RUN;
end;

function view_bit0(view: link_t): boolean;
begin
  return view != DOWN;
end;

procedure forget_slots();
begin
  for i: 0..DEPTH-1 do
    slot[i].valid := false;
    undefine slot[i].frame;
    undefine slot[i].index;
  end;
end;

function cleared(): boolean;
begin
  for i: 0..DEPTH-1 do
    if slot[i].valid then
      return false;
    end;
  end;
  return writer.pointer = 0 & reader.pointer = 0;
end;

function staging_idle(): boolean;
begin
  for i: 0..DEPTH-1 do
    if slot[i].valid then
      return false;
    end;
  end;
  return writer.peer_pointer = writer.pointer & reader.peer_pointer = reader.pointer;
end;

procedure writer_takes_pointer();
var
  freed: 0..POINTERS-1;
begin
  freed := used(reader.pointer, writer.peer_pointer);
  writer.peer_pointer := reader.pointer;
  if ADD_STAGING & writer.state = RUN & !top_waiting then
    -- one credit pulse per entry freed, as the writer sees the read pointer move
    if credits + held + freed > DEPTH then
      error "add credit returned twice";
    end;
    credits := credits + freed;
  end;
end;

-- Entries left unread by a clear are dropped with their frames, as long as
-- the peer has left RUN. A clear under a running peer keeps them, so what the
-- peer does with the moved pointer is checked as it happens.
procedure clear_writer();
begin
  writer.pointer := 0;
  if reader.state != RUN then
    forget_slots();
  end;
end;

procedure clear_reader();
begin
  reader.pointer := 0;
  if writer.state != RUN then
    forget_slots();
  end;
end;

procedure drop_source_frame();
begin
  -- a frame cut at the writer is lost, the next one starts at its first entry
  if next_index != 0 then
    next_index := 0;
    next_frame := next_frame + 1;
  end;
end;

procedure drop_intake_frame();
begin
  -- abort code on the wire or a dropped frame, then discard to the next first entry
  if intake = TAKING then
    intake := DISCARD;
    undefine taking_frame;
    undefine taking_index;
  end;
end;

procedure reset_side(var side: side_t);
begin
  side.state := DOWN;
  if VIEW_AFTER_RESET_RUN then
    side.view := RUN;
  else
    side.view := DOWN;
  end;
  side.view_from_reset := true;
  side.peer_pointer := 0;
  side.in_reset := true;
end;

-- RESETS AND CLOCK STOPS
-- A stopped clock is a side that takes no step, so it needs no rule of its own.

procedure stop_adding();
begin
  top_waiting := true;
  if HOLDS_EMPTIED then
    held := 0;
  end;
end;

rule "writer reset asserted"
  resets_left > 0 & !writer.in_reset
==>
begin
  resets_left := resets_left - 1;
  reset_side(writer);
  drop_source_frame();
  stop_adding();
end;

rule "reader reset asserted"
  resets_left > 0 & !reader.in_reset
==>
begin
  resets_left := resets_left - 1;
  reset_side(reader);
  drop_intake_frame();
  intake := DISCARD;
  if ADD_STAGING then
    drop_source_frame();
    stop_adding();
  end;
end;

rule "writer reset released"
  writer.in_reset
==>
begin
  writer.in_reset := false;
end;

rule "reader reset released"
  reader.in_reset
==>
begin
  reader.in_reset := false;
end;

-- The pointer flops have no reset, so a clock edge during reset still clears
-- them when the link says so.
rule "writer edge in reset"
  writer.in_reset & writer.state = DOWN & !view_bit1(writer.view) & !cleared()
==>
begin
  clear_writer();
end;

rule "reader edge in reset"
  reader.in_reset & reader.state = DOWN & !view_bit1(reader.view) & !cleared()
==>
begin
  clear_reader();
end;

-- SYNCHRONIZERS
-- The link acts on the peer state at the edge where the filtered view settles,
-- so each link step below samples the peer state and acts at once. This holds
-- while a peer needs more of its own edges to reset and clear (reset release,
-- two synchronizer flops and the filter) than this side needs to act on a
-- sample. A pointer changed at the same edge as a state is seen no later than it.
-- Right after its own reset a side acts on the reset value of its synchronizer.

rule "writer sees reader pointer"
  !writer.in_reset & writer.peer_pointer != reader.pointer
==>
begin
  writer_takes_pointer();
end;

-- The top waits 64 core cycles after a reset it released, which the model
-- takes as long enough for the staging link to be up on both sides and for
-- the staging to be empty.
rule "top resumes adding"
  ADD_STAGING & top_waiting & writer.state = RUN & reader.state = RUN
  & !writer.in_reset & !reader.in_reset & staging_idle()
==>
begin
  credits := DEPTH;
  top_waiting := false;
end;

rule "reader sees writer pointer"
  !reader.in_reset & reader.peer_pointer != writer.pointer
==>
begin
  reader.peer_pointer := writer.pointer;
end;

-- LINK STATE (xing_link)
rule "writer link step"
  !writer.in_reset
==>
begin
  if writer.view_from_reset then
    writer.view_from_reset := false;
  else
    writer.view := reader.state;
    writer_takes_pointer();
  end;
  switch writer.state
  case DOWN:
    if !view_bit1(writer.view) then
      clear_writer();
      writer.state := READY;
    end;
  case READY:
    if view_bit0(writer.view) then
      writer.state := RUN;
    end;
  case RUN:
    if !view_bit0(writer.view) then
      writer.state := DOWN;
      drop_source_frame();
    end;
  end;
end;

rule "reader link step"
  !reader.in_reset
==>
begin
  if reader.view_from_reset then
    reader.view_from_reset := false;
  else
    reader.view := writer.state;
    reader.peer_pointer := writer.pointer;
  end;
  switch reader.state
  case DOWN:
    if !view_bit1(reader.view) then
      clear_reader();
      reader.state := READY;
    end;
  case READY:
    if view_bit0(reader.view) then
      reader.state := RUN;
    end;
  case RUN:
    if !view_bit0(reader.view) then
      reader.state := DOWN;
      drop_intake_frame();
    end;
  end;
end;

-- WRITER
-- The top fetches an add word only with a credit, which it takes at the fetch,
-- and sends it later. Words still held when the stream stops are not sent.
rule "fetch add word"
  ADD_STAGING & credits > 0 & !top_waiting & next_frame <= FRAMES
==>
begin
  credits := credits - 1;
  held := held + 1;
end;

rule "write entry"
  !writer.in_reset & writer.state = RUN & next_frame <= FRAMES
  & (next_frame < FRAMES | (resets_left = 0 & reader.state = RUN & !reader.in_reset))
  & (!ADD_STAGING | (held > 0 & !top_waiting))
==>
var
  address: 0..DEPTH-1;
begin
  if full() then
    if ADD_STAGING then
      error "add word sent on a credit finds the staging full";
    end;
  else
    address := writer.pointer % DEPTH;
    if slot[address].valid then
      error "entry overwritten before it was read";
    end;
    slot[address].valid := true;
    slot[address].frame := next_frame;
    slot[address].index := next_index;
    writer.pointer := (writer.pointer + 1) % POINTERS;
    if ADD_STAGING then
      held := held - 1;
    end;
    if next_index = ENTRIES-1 then
      next_index := 0;
      next_frame := next_frame + 1;
    else
      next_index := next_index + 1;
    end;
  end;
end;

-- READER AND INTAKE
rule "read entry"
  !reader.in_reset & !empty()
==>
var
  address: 0..DEPTH-1;
  frame: frame_t;
  index: index_t;
begin
  address := reader.pointer % DEPTH;
  if !slot[address].valid then
    error "entry read twice or before it was written";
  end;
  frame := slot[address].frame;
  index := slot[address].index;
  slot[address].valid := false;
  undefine slot[address].frame;
  undefine slot[address].index;
  reader.pointer := (reader.pointer + 1) % POINTERS;

  if intake = TAKING then
    if frame != taking_frame | index != taking_index then
      error "frame delivered with a hole or mixed content";
    end;
  elsif index = 0 then
    intake := TAKING;
    taking_frame := frame;
  end;

  if intake = TAKING then
    if index = ENTRIES-1 then
      if taking_frame <= last_delivered then
        error "frame duplicated or reordered";
      end;
      last_delivered := taking_frame;
      intake := IDLE;
      undefine taking_frame;
      undefine taking_index;
    else
      taking_index := index + 1;
    end;
  end;
end;

-- START
startstate
begin
  -- power-up: both sides just out of reset
  reset_side(writer);
  writer.pointer := 0;
  writer.in_reset := false;
  reset_side(reader);
  reader.pointer := 0;
  reader.in_reset := false;
  forget_slots();
  next_frame := 1;
  next_index := 0;
  resets_left := RESETS;
  credits := DEPTH;
  held := 0;
  top_waiting := ADD_STAGING;
  intake := IDLE;
  undefine taking_frame;
  undefine taking_index;
  last_delivered := 0;
end;

-- PROPERTIES
invariant "credits and held words never exceed the free staging entries"
  !ADD_STAGING | top_waiting | writer.state != RUN
  | credits + held + used(writer.pointer, writer.peer_pointer) <= DEPTH;

liveness "after the last reset the link runs and the last frame arrives"
  last_delivered = FRAMES & writer.state = RUN & reader.state = RUN;
