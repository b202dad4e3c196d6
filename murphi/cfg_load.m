const
  WRITES: 2;                    -- register writes, each a new word version
  RESETS: 2;                    -- domain resets after power-up
  SETTLE: 3;                    -- domain edges from reset release to armed
  RESET_CLEARS_ACK: false;      -- true: request_seen_q and the request
                                -- synchronizer are cleared by a domain reset

type
  value_t: 0..WRITES;

  -- one flop of the request synchronizer, with the word held at the last
  -- toggle before it sampled
  stage_t: record
    level: boolean;
    word: value_t;
    sampled: boolean;           -- false: reset value, no sample yet
  end;

var
  -- RING SIDE
  ring_cfg: value_t;
  load_pulse: boolean;          -- ring_load, the cycle after the write
  writes_left: 0..WRITES;
  request: boolean;             -- request_q
  pending: boolean;             -- pending_q
  hold: value_t;                -- hold_q
  ack_s1: boolean;              -- u_sync_ack
  ack_s2: boolean;
  loaded_s1: boolean;           -- u_sync_loaded
  loaded_s2: boolean;

  -- DOMAIN SIDE
  in_reset: boolean;
  resets_left: 0..RESETS;
  req_s1: stage_t;              -- u_sync_request
  req_s2: stage_t;
  settle: 0..SETTLE;            -- settle_q
  request_seen: boolean;        -- request_seen_q
  loaded: boolean;              -- loaded_q
  cfg: value_t;                 -- cfg_q

function busy(): boolean;
begin
  return request != ack_s2;
end;

procedure reset_stage(var stage: stage_t);
begin
  stage.level := false;
  stage.word := 0;
  stage.sampled := false;
end;

-- WRITES
-- The registers change at the write edge and ring_load is high in the cycle
-- after it, so the next ring edge sees both.
rule "register write"
  writes_left > 0 & !load_pulse
==>
begin
  writes_left := writes_left - 1;
  ring_cfg := ring_cfg + 1;
  load_pulse := true;
end;

-- RING EDGE
rule "ring edge"
  true
==>
var
  start: boolean;
begin
  start := !busy() & (pending | load_pulse | !loaded_s2);
  if start then
    hold := ring_cfg;
    request := !request;
    pending := false;
  elsif load_pulse then
    pending := true;
  end;
  load_pulse := false;
  ack_s2 := ack_s1;
  ack_s1 := request_seen;
  loaded_s2 := loaded_s1;
  loaded_s1 := loaded;
end;

-- DOMAIN RESET
-- Asserted and released at any time, so of any length against either clock.
rule "domain reset asserted"
  resets_left > 0 & !in_reset
==>
begin
  resets_left := resets_left - 1;
  in_reset := true;
  settle := 0;
  loaded := false;
  cfg := 0;
  if RESET_CLEARS_ACK then
    request_seen := false;
    reset_stage(req_s1);
    reset_stage(req_s2);
  end;
end;

rule "domain reset released"
  in_reset
==>
begin
  in_reset := false;
end;

-- DOMAIN EDGE
-- A ring edge close to a domain edge is either order of the two rules. The
-- word taken is safe only if hold_q is still the word of the toggle answered.
rule "domain edge"
  !in_reset
==>
var
  take: boolean;
begin
  take := settle = SETTLE & req_s2.level != request_seen;
  if settle != SETTLE then
    settle := settle + 1;
    request_seen := req_s2.level;
  elsif take then
    if !req_s2.sampled then
      error "domain answers a request level its synchronizer held from reset";
    end;
    if hold != req_s2.word then
      error "domain takes the held word while the ring changes it";
    end;
    request_seen := req_s2.level;
    loaded := true;
    cfg := hold;
  end;
  req_s2 := req_s1;
  req_s1.level := request;
  req_s1.word := hold;
  req_s1.sampled := true;
end;

-- START
-- Power-up: ring out of reset, domain still in reset.
startstate
begin
  ring_cfg := 0;
  load_pulse := false;
  writes_left := WRITES;
  request := false;
  pending := false;
  hold := 0;
  ack_s1 := false;
  ack_s2 := false;
  loaded_s1 := false;
  loaded_s2 := false;
  in_reset := true;
  resets_left := RESETS;
  reset_stage(req_s1);
  reset_stage(req_s2);
  settle := 0;
  request_seen := false;
  loaded := false;
  cfg := 0;
end;

-- PROPERTIES
-- A ring that is idle and sees the domain loaded must not leave it on an
-- older word.
invariant "idle ring and loaded domain hold the same word"
  in_reset | !loaded | busy() | pending | load_pulse | !loaded_s2
  | cfg = ring_cfg;

liveness "the domain ends loaded with the ring's last written word"
  !in_reset & loaded & cfg = ring_cfg & !busy() & !pending & !load_pulse
  & loaded_s2;
