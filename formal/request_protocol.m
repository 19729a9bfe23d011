-- Register request protocol: sources, request queue, engine and source table

const
  -- sizes: a host sends seqs 0 .. REQUESTS - 1 per generation and restarts GENERATIONS - 1 times
  CLIENTS: 2;
  ENTRIES: 2;
  QUEUE_SLOTS: 2;
  WINDOW: 2;
  REQUESTS: 3;
  GENERATIONS: 2;

  -- host rules
  HOST_WAITS_FOR_SEQ0: true;
  RESTART_AFTER_DRAIN: true;
  HOST_RESENDS: true;
  HOST_FOLLOWS_STATUS3: true;

  -- the seq-0 request is a read of ID, so its execution may be repeated when a source is forgotten
  SEQ0_MAY_REPEAT: false;

  -- unsafe engine variants
  REPEAT_EXECUTED: false;
  NO_SEQUENCE: false;
  STORED_ANY_SOURCE: false;
  SEQ0_RESTART_FIRST: false;
  SHORT_REPLIES_STORED: false;

type
  client: scalarset(CLIENTS);
  seq_number: 0 .. REQUESTS - 1;
  seq_bound: 0 .. REQUESTS;
  generation: 0 .. GENERATIONS - 1;
  slot: 0 .. QUEUE_SLOTS - 1;
  slot_count: 0 .. QUEUE_SLOTS;
  entry: 0 .. ENTRIES - 1;
  entry_or_none: 0 .. ENTRIES;
  reply_status: enum { OK, OUT_OF_SEQUENCE, REPLY_GONE };
  client_phase: enum { ACTIVE, DONE, GAVE_UP };

  -- generation is a ghost field: the board never reads it
  request: record
    source: client;
    generation: generation;
    seq: seq_number;
  end;

  -- owner fields are ghosts, set for ok replies only
  reply: record
    destination: client;
    status: reply_status;
    seq: seq_number;
    expected: seq_bound;
    owner_source: client;
    owner_generation: generation;
    owner_seq: seq_number;
  end;

  table_entry: record
    used: boolean;
    source: client;
    newest: seq_number;
  end;

  -- base is the oldest seq not answered, sent is one past the highest seq sent
  host: record
    phase: client_phase;
    generation: generation;
    base: seq_bound;
    next: seq_bound;
    sent: seq_bound;
  end;

  execution: record
    valid: boolean;
    source: client;
    generation: generation;
    seq: seq_number;
    highest: seq_number;
  end;

var
  -- hosts and their receive sockets
  hosts: array [client] of host;
  inbox_full: array [client] of boolean;
  inbox: array [client] of reply;

  -- request queue, slot 0 is the one being served
  queue: array [slot] of request;
  queued: slot_count;

  -- engine, source table (entry 0 executed most recently) and stored reply
  engine_busy: boolean;
  outgoing: reply;
  table: array [entry] of table_entry;
  stored_valid: boolean;
  stored: reply;

  -- ghost record of executions: each source's newest, and the last of all
  newest_execution: array [client] of execution;
  last_execution: execution;

-- find a source in the table
function find(source: client): entry_or_none;
begin
  for e: entry do
    if table[e].used & table[e].source = source then return e; end;
  end;
  return ENTRIES;
end;

-- deliver a request to the queue, or lose it
procedure transmit(source: client; seq: seq_number; lost: boolean);
begin
  cover !lost & queued = QUEUE_SLOTS "request dropped at a full queue";
  if !lost & queued < QUEUE_SLOTS then
    queue[queued].source := source;
    queue[queued].generation := hosts[source].generation;
    queue[queued].seq := seq;
    queued := queued + 1;
  end;
end;

-- move a source to entry 0, taking the oldest entry when it is new
procedure touch(source: client; seq: seq_number);
var position: entry_or_none;
begin
  position := find(source);
  cover ENTRIES >= CLIENTS | (position = ENTRIES & table[ENTRIES - 1].used)
    "source forgotten, unless the table holds every source";
  if position = ENTRIES then position := ENTRIES - 1; end;
  while position > 0 do
    table[position] := table[position - 1];
    position := position - 1;
  end;
  table[0].used := true;
  table[0].source := source;
  table[0].newest := seq;
end;

-- a host's request was executed: the seqs of a generation are executed in order
function was_executed(source: client; generation: generation; seq: seq_number): boolean;
begin
  alias newest: newest_execution[source] do
    return newest.valid & ((newest.generation = generation & seq <= newest.highest) | seq = 0);
  end;
end;

-- execute a request: check count and order, update the table, store the reply
procedure execute(r: request);
begin
  alias newest: newest_execution[r.source] do
    if !newest.valid then
      assert r.seq = 0 "first request of a source executed at a seq other than 0";
      newest.highest := r.seq;
    elsif newest.generation = r.generation then
      assert r.seq > newest.highest | (SEQ0_MAY_REPEAT & r.seq = 0) "request executed twice";
      assert r.seq = newest.seq + 1 | (SEQ0_MAY_REPEAT & r.seq = 0)
        "request executed out of seq order";
      if r.seq > newest.highest then newest.highest := r.seq; end;
    else
      assert newest.generation < r.generation "request of an older generation executed";
      assert r.seq = 0 | (r.seq = 1 & newest.seq = 0)
        "generation started at a seq other than 0";
      newest.highest := r.seq;
    end;
    newest.valid := true;
    newest.source := r.source;
    newest.generation := r.generation;
    newest.seq := r.seq;
    last_execution := newest;
  end;

  touch(r.source, r.seq);
  outgoing.status := OK;
  outgoing.owner_source := r.source;
  outgoing.owner_generation := r.generation;
  outgoing.owner_seq := r.seq;
  stored := outgoing;
  stored_valid := true;
end;

-- refuse a request with a short reply
procedure refuse(status: reply_status; expected: seq_bound);
begin
  outgoing.status := status;
  outgoing.expected := expected;
  if SHORT_REPLIES_STORED then
    stored := outgoing;
    stored_valid := true;
  end;
end;

-- count a host's requests up to seq upto - 1 as done
procedure confirm(source: client; upto: seq_bound);
begin
  alias h: hosts[source] do
    while h.base < upto do
      assert was_executed(source, h.generation, h.base)
        "host counts a request as done that was never executed";
      h.base := h.base + 1;
    end;
    if h.next < h.base then h.next := h.base; end;
    if h.base = REQUESTS then
      h.phase := DONE;
      undefine h.next;
      undefine h.sent;
    end;
  end;
end;

-- start a host again at seq 0, or give up when it has no restart left
procedure restart(source: client);
begin
  alias h: hosts[source] do
    if h.generation < GENERATIONS - 1 then
      h.generation := h.generation + 1;
      h.phase := ACTIVE;
      h.base := 0;
      h.next := 0;
      h.sent := 0;
    else
      h.phase := GAVE_UP;
      undefine h.base;
      undefine h.next;
      undefine h.sent;
    end;
  end;
end;

startstate
  for c: client do
    hosts[c].phase := ACTIVE;
    hosts[c].generation := 0;
    hosts[c].base := 0;
    hosts[c].next := 0;
    hosts[c].sent := 0;
    inbox_full[c] := false;
    undefine inbox[c];
    undefine newest_execution[c];
    newest_execution[c].valid := false;
  end;
  undefine queue;
  queued := 0;
  engine_busy := false;
  undefine outgoing;
  undefine table;
  for e: entry do table[e].used := false; end;
  stored_valid := false;
  undefine stored;
  undefine last_execution;
  last_execution.valid := false;
end;

ruleset c: client do

  -- send the next request of the window
  ruleset lost: boolean do
    rule "send"
      hosts[c].phase = ACTIVE & hosts[c].next < REQUESTS
      & hosts[c].next < hosts[c].base + WINDOW
      & (HOST_WAITS_FOR_SEQ0 -> (hosts[c].next = 0 | hosts[c].base > 0))
    ==>
      transmit(c, hosts[c].next, lost);
      if hosts[c].next + 1 > hosts[c].sent then hosts[c].sent := hosts[c].next + 1; end;
      hosts[c].next := hosts[c].next + 1;
    end;
  end;

  -- send a waiting request again after a time-out
  ruleset s: seq_number do
    ruleset lost: boolean do
      rule "resend"
        HOST_RESENDS & hosts[c].phase = ACTIVE & hosts[c].base <= s & s < hosts[c].next
        & (HOST_FOLLOWS_STATUS3 | s + 1 = hosts[c].next)
      ==>
        transmit(c, s, lost);
      end;
    end;
  end;

  -- restart with every request answered
  rule "restart"
    hosts[c].generation < GENERATIONS - 1
    & (RESTART_AFTER_DRAIN -> hosts[c].phase != ACTIVE | hosts[c].base = hosts[c].sent)
  ==>
    restart(c);
  end;

  -- restart after losing track, once no request of the host is queued: drop what was received
  rule "restart after a crash"
    hosts[c].generation < GENERATIONS - 1
    & (RESTART_AFTER_DRAIN -> forall s: slot do s >= queued | queue[s].source != c end)
  ==>
    if RESTART_AFTER_DRAIN then
      inbox_full[c] := false;
      undefine inbox[c];
    end;
    restart(c);
  end;

  -- take a reply; one for a seq that is not waiting answers a copy already answered
  rule "receive"
    inbox_full[c]
  ==>
  var
    r: reply;
    waiting: boolean;
  begin
    r := inbox[c];
    inbox_full[c] := false;
    undefine inbox[c];
    alias h: hosts[c] do
      waiting := h.phase = ACTIVE & h.base <= r.seq & r.seq < h.sent;
      cover (waiting & r.status = OUT_OF_SEQUENCE & r.expected < h.next) | REQUESTS < 3
        "host sends again from the expected seq";
      cover (waiting & r.status = OUT_OF_SEQUENCE & r.expected > r.seq) | REQUESTS < 3
        | !HOST_FOLLOWS_STATUS3 "older request refused after it was executed";
      if waiting then
        switch r.status
        case OK:
          assert r.owner_source = c & r.owner_seq = r.seq
            & (r.owner_generation = h.generation | r.seq = 0)
            "reply of another request";
          confirm(c, r.seq + 1);
        case REPLY_GONE:
          confirm(c, r.seq + 1);
        case OUT_OF_SEQUENCE:
          if !HOST_FOLLOWS_STATUS3 then
            -- the unsafe host waits for its time-out
          elsif h.base <= r.expected & r.expected <= h.sent then
            confirm(c, r.expected);
            if h.phase = ACTIVE then h.next := r.expected; end;
          elsif r.expected = 0 then
            restart(c);
          else
            error "status 3 with an expected seq that the host never sent";
          end;
        end;
      end;
    end;
  end;

end;

-- take the request at the head of the queue: check and update the table together
rule "take"
  queued > 0 & !engine_busy
==>
var
  r: request;
  position: entry_or_none;
  known, repeat, own_stored: boolean;
  row: 1 .. 4;
begin
  r := queue[0];
  position := find(r.source);
  known := position < ENTRIES;
  repeat := known & table[position].newest = r.seq;
  own_stored := stored_valid & stored.seq = r.seq & (STORED_ANY_SOURCE | stored.destination = r.source);

  outgoing.destination := r.source;
  outgoing.seq := r.seq;
  undefine outgoing.expected;
  undefine outgoing.owner_source;
  undefine outgoing.owner_generation;
  undefine outgoing.owner_seq;

  if SEQ0_RESTART_FIRST & r.seq = 0 then
    row := 3;
  elsif repeat & own_stored & !REPEAT_EXECUTED then
    row := 1;
  elsif repeat & !REPEAT_EXECUTED then
    row := 2;
  elsif (known & table[position].newest + 1 = r.seq) | r.seq = 0 | NO_SEQUENCE | repeat then
    row := 3;
  else
    row := 4;
  end;

  cover row = 1 "stored reply sent";
  cover row = 1 & r.seq = 0 & stored.status = OK & r.generation != stored.owner_generation
    "seq 0 of a new generation answered from the stored reply";
  cover row = 2 | ENTRIES = 1 "status 4 sent, unless the table has one entry";
  cover row = 3 & r.seq = 0 & known "source restarted by seq 0";
  cover (row = 4 & known) | REQUESTS < 3 "status 3 sent";
  cover (row = 4 & !known) | ENTRIES >= CLIENTS
    "status 3 sent to a forgotten source, unless the table holds every source";

  switch row
  case 1:
    outgoing := stored;
    outgoing.destination := r.source;
  case 2:
    assert !(last_execution.valid & last_execution.source = r.source & last_execution.seq = r.seq)
      "status 4 for the last request executed";
    refuse(REPLY_GONE, r.seq + 1);
  case 3:
    execute(r);
  case 4:
    if known then
      refuse(OUT_OF_SEQUENCE, table[position].newest + 1);
    else
      refuse(OUT_OF_SEQUENCE, 0);
    end;
  end;
  engine_busy := true;
end;

-- send the reply, or lose it on the wire or at a full socket, and free the slot
ruleset lost: boolean do
  rule "reply"
    engine_busy
  ==>
    if !lost & !inbox_full[outgoing.destination] then
      inbox[outgoing.destination] := outgoing;
      inbox_full[outgoing.destination] := true;
    end;
    for s: slot do
      if s > 0 then queue[s - 1] := queue[s]; end;
    end;
    undefine queue[QUEUE_SLOTS - 1];
    queued := queued - 1;
    undefine outgoing;
    engine_busy := false;
  end;
end;

-- end state: every host finished and nothing left to do
rule "finished"
  forall c: client do hosts[c].phase != ACTIVE & hosts[c].generation = GENERATIONS - 1 end
  & queued = 0 & !engine_busy & forall c: client do !inbox_full[c] end
==>
end;

cover "every host finished"
  forall c: client do hosts[c].phase = DONE end;

liveness "every host can finish"
  forall c: client do hosts[c].phase != ACTIVE end;
