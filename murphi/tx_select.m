const
  UNIT: 3;                 -- credit units per byte (line rate)
  RATE_A0: 1;
  RATE_A1: 1;
  RATE_D: 2;               -- unreserved: UNIT less the A0 rate
  HIGH: 6;                 -- credit cap, two bytes
  LOW_D: 3;                -- passD limit, one byte
  LONG: 2;                 -- bytes of a transit or add frame
  PTQ_FRAMES: 2;
  STQ_FRAMES: 3;
  STQ_LOW: 1;
  STQ_HIGH: 2;
  STQ_FULL: 3;
  SAME_CYCLE_CREDIT: true; -- false: selection reads last cycle's credit
  SEPARATE_A: true;        -- false: A0 and A1 share one staging FIFO

type
  credit_t: -8..HIGH;      -- the low end stands for the credit floor
  length_t: 0..LONG;
  source_t: enum { NONE, FAIRNESS, PTQ, STQ, ADD_A0, ADD_A1, ADD_C };

var
  -- WIRE
  on_wire: source_t;
  remaining: length_t;         -- bytes still to send, the one going out now included
  cut_through: boolean;

  -- QUEUES AND REQUESTS
  ptq: 0..PTQ_FRAMES;
  stq: 0..STQ_FRAMES;
  add_a0: boolean;             -- head of staging region A0
  add_a0_length: length_t;
  add_a1: boolean;             -- A1 frames are LONG, A0 ones give the length mix
  a1_ahead: boolean;           -- shared FIFO only: the A1 frame is at the head
  add_c: boolean;
  fair_pending: boolean;
  oos: boolean;                -- oos_req after its synchronizer
  tx_idle: boolean;

  -- SHAPERS
  credit_a0: credit_t;
  credit_a1: credit_t;
  credit_d: credit_t;

-- SHAPER ARITHMETIC
function earn(credit: credit_t; rate: 0..UNIT): credit_t;
begin
  if credit + rate > HIGH then
    return HIGH;
  end;
  return credit + rate;
end;

function spend(credit: credit_t; paying: boolean): credit_t;
begin
  if paying then
    if credit - UNIT < -8 then
      return -8;
    end;
    return credit - UNIT;
  end;
  return credit;
end;

function pays_a0(source: source_t): boolean;
begin
  return source = ADD_A0;
end;

function pays_a1(source: source_t): boolean;
begin
  return source = ADD_A1;
end;

-- PTQ frames stand for class A1 transit, which pays D like every byte but A0.
function pays_d(source: source_t): boolean;
begin
  return source = STQ | source = ADD_C | source = ADD_A1 | source = PTQ;
end;

-- SELECTION TABLE
-- Rows in priority order. The credits given are the ones the selection reads.
function select(a0: credit_t; a1: credit_t; d: credit_t; bypass: boolean;
                fair_add: boolean): source_t;
begin
  if oos then
    return NONE;
  end;
  if fair_pending then
    return FAIRNESS;
  end;
  if ptq > 0 | bypass then
    return PTQ;
  end;
  if add_a0 & !a1_ahead & a0 >= 0 then
    return ADD_A0;
  end;
  if add_a1 & (a1_ahead | !add_a0 | SEPARATE_A) & a1 >= 0 & stq < STQ_FULL then
    return ADD_A1;
  end;
  if stq >= STQ_HIGH & d >= LOW_D then
    return STQ;
  end;
  if add_c & fair_add & d >= LOW_D & stq < STQ_HIGH then
    return ADD_C;
  end;
  if stq > 0 & d >= LOW_D then
    return STQ;
  end;
  return NONE;
end;

function length_of(source: source_t): length_t;
begin
  switch source
  case FAIRNESS:
    return 1;
  case ADD_A0:
    return add_a0_length;
  else
    return LONG;
  end;
end;

-- ONE TX CLOCK
-- Inputs of the cycle: a class A transit frame whose decision has crossed, a
-- class C transit frame, add frames for regions A0 and A1, a class C add
-- frame, a partner rate to advertise, the oos_req level and the add limit of
-- fairness.
ruleset transit_a: boolean; transit_c: boolean; new_a0: boolean; new_a1: boolean;
        add_long: boolean; new_add_c: boolean; advert: boolean; oos_in: boolean;
        fair_add: boolean do
rule "tx clock"
  (!new_a0 | !add_a0) & (!new_a1 | !add_a1) & (add_long | new_a0)
  & (!transit_a | ptq < PTQ_FRAMES) & (!transit_c | stq < STQ_FRAMES)
  & (!new_add_c | !add_c) & (!advert | !fair_pending)
==>
var
  sending: source_t;
  next_a0: credit_t;
  next_a1: credit_t;
  next_d: credit_t;
  frame_ends: boolean;
  bypass: boolean;
  choice: source_t;
begin
  -- BYTE ON THE WIRE
  sending := on_wire;
  frame_ends := false;
  if on_wire != NONE then
    if oos & cut_through then
      -- the rest of a cut-through frame is replaced by the abort code
      frame_ends := true;
    else
      remaining := remaining - 1;
      frame_ends := remaining = 0;
    end;
  end;
  if !oos then
    tx_idle := false;
  end;

  -- SAME-CYCLE CREDIT UPDATE
  next_a0 := spend(earn(credit_a0, RATE_A0), pays_a0(sending));
  next_a1 := spend(earn(credit_a1, RATE_A1), pays_a1(sending));
  next_d := spend(earn(credit_d, RATE_D), pays_d(sending));

  -- ARRIVALS
  if advert then
    fair_pending := true;
  end;
  -- In a shared FIFO the older of the two frames is at the head.
  if !SEPARATE_A & ((new_a0 & add_a1) | (new_a1 & !new_a0 & !add_a0)) then
    a1_ahead := true;
  end;
  if new_a0 then
    add_a0 := true;
    add_a0_length := add_long ? LONG : 1;
  end;
  if new_a1 then
    add_a1 := true;
  end;
  if new_add_c then
    add_c := true;
  end;
  if transit_c then
    stq := stq + 1;
  end;
  bypass := false;
  if transit_a then
    if ptq = 0 & (on_wire = NONE | frame_ends) then
      bypass := true;
    else
      ptq := ptq + 1;
    end;
  end;

  -- SELECTION AT A FRAME BOUNDARY
  if frame_ends then
    on_wire := NONE;
    undefine remaining;
    cut_through := false;
  end;
  if on_wire = NONE then
    if SAME_CYCLE_CREDIT then
      choice := select(next_a0, next_a1, next_d, bypass, fair_add);
    else
      choice := select(credit_a0, credit_a1, credit_d, bypass, fair_add);
    end;

    -- CHECKS
    if choice != NONE & (oos | tx_idle) then
      error "frame started while out of service";
    end;
    if choice = ADD_A0 & next_a0 < 0 then
      error "A0 frame started without credit";
    end;
    if choice = ADD_A1 & next_a1 < 0 then
      error "A1 frame started without credit";
    end;
    if (choice = STQ | choice = ADD_C) & next_d < LOW_D then
      error "STQ or fair-eligible frame started without passD";
    end;
    if (ptq > 0 | bypass) & choice != PTQ & choice != FAIRNESS & !oos then
      error "PTQ frame left waiting behind another queue";
    end;
    if add_a0 & next_a0 >= 0 & ptq = 0 & !bypass & choice != FAIRNESS & choice != ADD_A0 & !oos then
      error "A0 frame with credit left waiting behind another class";
    end;

    if choice != NONE then
      remaining := length_of(choice);
      on_wire := choice;
      cut_through := false;
    end;
    switch choice
    case FAIRNESS:
      fair_pending := false;
    case PTQ:
      if bypass then
        cut_through := true;
        bypass := false;
      else
        ptq := ptq - 1;
      end;
    case STQ:
      stq := stq - 1;
    case ADD_A0:
      add_a0 := false;
      undefine add_a0_length;
    case ADD_A1:
      add_a1 := false;
      a1_ahead := false;
    case ADD_C:
      add_c := false;
    end;
  end;

  -- a bypass candidate that lost the selection is stored like any other
  if bypass then
    ptq := ptq + 1;
  end;

  -- OUT OF SERVICE
  -- Staged add frames that have not started are discarded.
  if oos then
    add_a0 := false;
    undefine add_a0_length;
    add_a1 := false;
    a1_ahead := false;
    add_c := false;
    if on_wire = NONE then
      tx_idle := true;
    end;
  end;
  oos := oos_in;

  credit_a0 := next_a0;
  credit_a1 := next_a1;
  credit_d := next_d;
end;
end;

startstate
begin
  on_wire := NONE;
  undefine remaining;
  cut_through := false;
  ptq := 0;
  stq := 0;
  add_a0 := false;
  undefine add_a0_length;
  add_a1 := false;
  a1_ahead := false;
  add_c := false;
  fair_pending := false;
  oos := false;
  tx_idle := false;
  credit_a0 := 0;
  credit_a1 := 0;
  credit_d := 0;
end;

-- PROPERTIES
invariant "one frame on the wire at a time"
  (on_wire = NONE) = isundefined(remaining);

invariant "tx_idle only with a quiet wire"
  !tx_idle | on_wire = NONE;

invariant "only a staged A1 frame of a shared FIFO is ahead of A0"
  !a1_ahead | (add_a1 & !SEPARATE_A);

invariant "committed credits stay above one frame below zero"
  credit_a0 >= -2 * UNIT & credit_a1 >= -2 * UNIT;

-- Every clock takes one byte off the frame on the wire or ends it with the
-- abort code, so a frame ends within its length. PTQ progress is the check at
-- each selection above, which holds while advertisements leave frame
-- boundaries free.
invariant "a frame never outlives its length"
  on_wire = NONE | (remaining >= 1 & remaining <= LONG);
