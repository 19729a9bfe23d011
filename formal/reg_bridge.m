-- Register request crossing clk_sys -> slot-clocked unit (Specification, section 6.3, crossing 3)
--
-- Messages: a request toggle with an id on a held bus, an acknowledge toggle with the echoed id,
-- the unit's reset request from clk_sys and the unit's in-reset flag back to clk_sys. Every
-- two-flop synchroniser is modelled stage by stage. The unit's clock runs, possibly off
-- frequency, until the sequencer resets its PLL; it then stops until the PLL is released.
--
-- NAIVE_TIMEOUT = true lets the requester answer "clock absent" on a bare time-out, and
-- PLL_RESET_WITHOUT_FLAG = true lets the sequencer stop the unit's clock before it has seen the
-- unit in reset. Both are the unsafe variants; the checked design has both false.

const
  NAIVE_TIMEOUT: false;
  PLL_RESET_WITHOUT_FLAG: false;
  HOLD_RESET_WHILE_PENDING: true;
  FOUR_PHASE_RESET: true;
  ABSORB_MARKED: true;
  SHORT_RESET_PATH: false;
  N_REQUESTS: 4;
  ID_MODULUS: 2;

type
  request_index: 0 .. N_REQUESTS - 1;
  wire_id: 0 .. ID_MODULUS - 1;
  request_count: 0 .. N_REQUESTS;
  answer_kind: enum { NONE, OK, ABSENT };
  ack_kind: enum { PERFORMED, ABSORBED };
  requester_state: enum { IDLE, WAIT };

var
  -- clk_sys requester
  state: requester_state;
  issued: request_count;
  current: request_index;
  request_toggle: boolean;
  answer: array [request_index] of answer_kind;

  -- clk_sys side synchronisers
  ack_sync1, ack_sync2: boolean;
  in_reset_sync1, in_reset_sync2: boolean;

  -- clk_sys reset control and sequencer
  reset_request: boolean;
  pll_in_reset: boolean;

  -- unit side synchronisers and state
  request_sync1, request_sync2: boolean;
  reset_sync1, reset_sync2: boolean;
  unit_in_reset: boolean;
  ack_toggle: boolean;
  ack_id: wire_id;
  ack_status: ack_kind;
  performed: array [request_index] of request_count;

startstate
  state := IDLE; issued := 0; current := 0; request_toggle := false;
  for r: request_index do answer[r] := NONE; performed[r] := 0; end;
  ack_sync1 := false; ack_sync2 := false;
  in_reset_sync1 := false; in_reset_sync2 := false;
  reset_request := false; pll_in_reset := false;
  request_sync1 := false; request_sync2 := false;
  reset_sync1 := false; reset_sync2 := false;
  unit_in_reset := false;
  ack_toggle := false; ack_id := 0; ack_status := ABSORBED;
end;

-- issue a request once the previous toggle has been absorbed
rule "issue"
  state = IDLE & issued < N_REQUESTS & ack_sync2 = request_toggle & !in_reset_sync2
==>
  current := issued;
  issued := issued + 1;
  request_toggle := !request_toggle;
  state := WAIT;
end;

-- acknowledge: performed with the matching id, or absorbed by the unit's reset
rule "answer ok"
  state = WAIT & ack_sync2 = request_toggle & ack_status = PERFORMED & ack_id = current % ID_MODULUS
==>
  answer[current] := OK;
  state := IDLE;
end;

rule "answer absorbed"
  state = WAIT & ack_sync2 = request_toggle & !(ack_status = PERFORMED & ack_id = current % ID_MODULUS)
==>
  answer[current] := ABSENT;
  state := IDLE;
end;

-- unit seen in reset: answer clock absent
rule "answer absent"
  state = WAIT & in_reset_sync2 & (FOUR_PHASE_RESET -> reset_request) & ack_sync2 != request_toggle
==>
  answer[current] := ABSENT;
  state := IDLE;
end;

rule "bare time-out"
  NAIVE_TIMEOUT & state = WAIT
==>
  answer[current] := ABSENT;
  state := IDLE;
end;

-- clk_sys edge for the synchronisers into clk_sys
rule "clk_sys edge"
  ack_sync2 != ack_sync1 | ack_sync1 != ack_toggle | in_reset_sync2 != in_reset_sync1 | in_reset_sync1 != unit_in_reset
==>
  ack_sync2 := ack_sync1; ack_sync1 := ack_toggle;
  in_reset_sync2 := in_reset_sync1; in_reset_sync1 := unit_in_reset;
end;

-- clock monitor: a loss event
rule "loss event"
  !reset_request & (FOUR_PHASE_RESET -> !in_reset_sync2)
==>
  reset_request := true;
end;

-- sequencer: stop the unit's clock
rule "pll reset"
  reset_request & !pll_in_reset & (in_reset_sync2 | PLL_RESET_WITHOUT_FLAG)
==>
  pll_in_reset := true;
end;

rule "pll release"
  pll_in_reset
==>
  pll_in_reset := false;
end;

-- sequencer: release the unit once its clock runs and it is seen in reset
rule "reset release"
  reset_request & !pll_in_reset & in_reset_sync2 & (HOLD_RESET_WHILE_PENDING -> ack_sync2 = request_toggle)
==>
  reset_request := false;
end;

-- unit clock edge (only while its PLL runs)
rule "unit edge"
  !pll_in_reset
==>
  if unit_in_reset then
    -- reset loads the acknowledge from the synchronised request and marks it absorbed
    if request_sync2 != ack_toggle & ABSORB_MARKED then
      ack_status := ABSORBED;
    end;
    ack_toggle := request_sync2;
  elsif request_sync2 != ack_toggle then
    performed[current] := performed[current] + 1;
    ack_id := current % ID_MODULUS;
    ack_status := PERFORMED;
    ack_toggle := request_sync2;
  end;
  if SHORT_RESET_PATH then unit_in_reset := reset_sync1; else unit_in_reset := reset_sync2; end;
  reset_sync2 := reset_sync1; reset_sync1 := reset_request;
  request_sync2 := request_sync1; request_sync1 := request_toggle;
end;

invariant "performed at most once"
  forall r: request_index do performed[r] <= 1 end;

invariant "never performed and reported absent"
  forall r: request_index do !(performed[r] > 0 & answer[r] = ABSENT) end;

invariant "ok means performed"
  forall r: request_index do answer[r] = OK -> performed[r] = 1 end;
