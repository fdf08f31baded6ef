-- design switches: 1 is the design, 0 brings back the fault it fixes
const
  INPUT_RULE: 1;
  FOUR_PHASE: 1;
  LOW_TIME: 1;
  RESET_WAIT: 1;
  RESET_QUIET: 1;
  LATE_TIMEOUT: 1;
  OWNER_FIRST: 1;

  OWNER_NORMAL: 1;
  OWNER_PRIORITY: 1;
  REQUESTER_NORMAL: 3;
  REQUESTER_PRIORITY: 0;
  RESETS: 0;
  BIT_ERRORS: 1;
  MAX_PACKETS: 3;
  QUEUE_DEPTH: 4;

type
  side_t: enum { Owner, Requester };
  vc_t: 0..1;
  packet_t: 0..MAX_PACKETS-1;
  bit_t: 0..1;

  status_t: enum { Absent, Waiting, Sending, NackedSending, Unanswered, Done, Dropped };
  input_t: enum { Pending, Good, Bad };
  rx_t: enum { Idle, Open, Dropping };
  owner_t: enum { OwnerDriving, OwnerReleasing, OwnerGranted, OwnerReclaiming };
  requester_t: enum { RequesterIdle, RequesterAsking, RequesterDriving, RequesterEnding };
  reset_t: enum { Running, InReset, Quiet };

  packet_r: record
    status: status_t;
    seq: bit_t;
    input: input_t;
    accepted: 0..2;
  end;

  sender_r: record
    next_seq: bit_t;
    current: packet_t;
    count: 0..2;
    pending: array [0..1] of packet_t;
  end;

  receiver_r: record
    state: rx_t;
    packet: packet_t;
    seq: bit_t;
    corrupt: boolean;
    synced: boolean;
  end;

  answer_r: record
    nack: boolean;
    fragment: boolean;
    vc: vc_t;
    seq: bit_t;
    packet: packet_t;
  end;

  queue_r: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of answer_r;
  end;

var
  packet: array [side_t] of array [vc_t] of array [packet_t] of packet_r;
  sender: array [side_t] of array [vc_t] of sender_r;
  receiver: array [side_t] of array [vc_t] of receiver_r;
  answers: array [side_t] of queue_r;

  oe: array [side_t] of boolean;
  grant: boolean;
  request: boolean;
  grant_seen: boolean;
  request_seen: boolean;
  owner_state: owner_t;
  requester_state: requester_t;
  last_seen: boolean;
  owner_owes: boolean;
  owner_skips: 0..2;

  reset: array [side_t] of reset_t;
  resets_left: 0..1;
  errors_left: 0..1;
  refusals_left: 0..1;
  disturbed: boolean;

function other(s: side_t): side_t;
begin
  if s = Owner then return Requester; else return Owner; endif;
end;

function packet_count(s: side_t; v: vc_t): 0..MAX_PACKETS;
begin
  if s = Owner then
    if v = 0 then return OWNER_NORMAL; else return OWNER_PRIORITY; endif;
  else
    if v = 0 then return REQUESTER_NORMAL; else return REQUESTER_PRIORITY; endif;
  endif;
end;

function seen_high(x: boolean): boolean;
begin
  return !isundefined(x) & x;
end;

function seen_low(x: boolean): boolean;
begin
  return !isundefined(x) & !x;
end;

function boundary(s: side_t): boolean;
begin
  return isundefined(sender[s][0].current) & isundefined(sender[s][1].current);
end;

function sendable(s: side_t; v: vc_t; k: packet_t): boolean;
begin
  return packet[s][v][k].status = Waiting & !(INPUT_RULE = 1 & packet[s][v][k].input = Bad);
end;

function has_work(s: side_t): boolean;
begin
  return exists v: vc_t do exists k: packet_t do sendable(s, v, k) endexists endexists;
end;

-- a new packet may start inside the other channel's packet, else only in the own turn
function start_allowed(s: side_t; v: vc_t): boolean;
begin
  if !isundefined(sender[s][1-v].current) then return true; endif;
  if s = Owner then
    return !seen_high(request_seen) | (OWNER_FIRST = 1 & owner_owes);
  else
    return seen_high(grant_seen);
  endif;
end;

function in_flight(s: side_t; v: vc_t; k: packet_t; seq: bit_t): boolean;
begin
  return !isundefined(sender[s][v].current) & sender[s][v].current = k
    & packet[s][v][k].seq = seq
    & (packet[s][v][k].status = Sending | packet[s][v][k].status = NackedSending);
end;

function answers_due(s: side_t; v: vc_t): 0..QUEUE_DEPTH;
var n: 0..QUEUE_DEPTH;
begin
  n := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < answers[s].count & answers[s].entry[i].vc = v then n := n + 1; endif;
  endfor;
  return n;
end;

function all_done(): boolean;
begin
  return forall s: side_t do forall v: vc_t do forall k: packet_t do
    packet[s][v][k].status = Absent | packet[s][v][k].status = Done
    | packet[s][v][k].status = Dropped
  endforall endforall endforall;
end;

procedure push_answer(target: side_t; nack: boolean; v: vc_t; seq: bit_t; k: packet_t);
begin
  if answers[target].count = QUEUE_DEPTH then error "answer queue overflow"; endif;
  alias a: answers[target].entry[answers[target].count] do
    a.nack := nack;
    a.fragment := false;
    a.vc := v;
    a.seq := seq;
    a.packet := k;
  end;
  answers[target].count := answers[target].count + 1;
end;

-- the tail of a packet cut by a reset looks like a short packet with a random sequence bit
procedure push_fragment(target: side_t; v: vc_t; seq: bit_t);
begin
  if answers[target].count = QUEUE_DEPTH then error "answer queue overflow"; endif;
  alias a: answers[target].entry[answers[target].count] do
    a.nack := true;
    a.fragment := true;
    a.vc := v;
    a.seq := seq;
    undefine a.packet;
  end;
  answers[target].count := answers[target].count + 1;
end;

procedure pop_pending(s: side_t; v: vc_t);
begin
  if sender[s][v].count = 2 then
    sender[s][v].pending[0] := sender[s][v].pending[1];
  endif;
  undefine sender[s][v].pending[sender[s][v].count - 1];
  sender[s][v].count := sender[s][v].count - 1;
end;

procedure replay_or_free(s: side_t; v: vc_t; k: packet_t);
begin
  undefine packet[s][v][k].seq;
  if INPUT_RULE = 1 & packet[s][v][k].input = Bad then
    packet[s][v][k].status := Dropped;
  else
    packet[s][v][k].status := Waiting;
  endif;
end;

procedure close_receiver(r: side_t; v: vc_t);
begin
  receiver[r][v].state := Idle;
  undefine receiver[r][v].packet;
  undefine receiver[r][v].seq;
  undefine receiver[r][v].corrupt;
end;

procedure receive_first(r: side_t; v: vc_t; k: packet_t; seq: bit_t; hit: boolean; refuse: boolean);
begin
  if reset[r] = InReset then return; endif;
  if receiver[r][v].state != Idle then error "first flit while a packet is open"; endif;

  receiver[r][v].synced := true;
  receiver[r][v].packet := k;
  receiver[r][v].seq := seq;
  if refuse then
    receiver[r][v].state := Dropping;
    push_answer(other(r), true, v, seq, k);
  else
    receiver[r][v].state := Open;
    receiver[r][v].corrupt := hit;
  endif;
end;

procedure receive_last(r: side_t; v: vc_t; k: packet_t; seq: bit_t; good: boolean; intact: boolean; garbage: bit_t);
begin
  if reset[r] = InReset then return; endif;
  if r = Owner & owner_state = OwnerGranted then last_seen := true; endif;

  switch receiver[r][v].state
  case Open:
    if receiver[r][v].packet != k | receiver[r][v].seq != seq then
      error "last flit of another packet";
    endif;
    if good & !receiver[r][v].corrupt then
      if !intact then error "corrupt packet accepted"; endif;
      if packet[other(r)][v][k].accepted < 2 then
        packet[other(r)][v][k].accepted := packet[other(r)][v][k].accepted + 1;
      endif;
      push_answer(other(r), false, v, seq, k);
    else
      push_answer(other(r), true, v, seq, k);
    endif;
    close_receiver(r, v);
  case Dropping:
    if receiver[r][v].packet != k | receiver[r][v].seq != seq then
      error "last flit of another packet";
    endif;
    close_receiver(r, v);
  case Idle:
    if receiver[r][v].synced then error "last flit without a first"; endif;
    receiver[r][v].synced := true;
    push_fragment(other(r), v, garbage);
  endswitch;
end;

procedure take_answer(s: side_t; a: answer_r);
var k: packet_t;
begin
  if sender[s][a.vc].count = 0 then return; endif;
  k := sender[s][a.vc].pending[0];
  if packet[s][a.vc][k].seq != a.seq then return; endif;

  pop_pending(s, a.vc);
  if a.nack then
    switch packet[s][a.vc][k].status
    case Sending:
      packet[s][a.vc][k].status := NackedSending;
    case Unanswered:
      replay_or_free(s, a.vc, k);
    else
      error "negative acknowledge in an unexpected state";
    endswitch;
  else
    if a.fragment | a.packet != k then error "acknowledge matched to another packet"; endif;
    if packet[s][a.vc][k].status != Unanswered then error "acknowledge before the last flit"; endif;
    packet[s][a.vc][k].status := Done;
    undefine packet[s][a.vc][k].seq;
  endif;
end;

-- data flits
ruleset s: side_t; v: vc_t; k: packet_t; hit: boolean; refuse: boolean do
  rule "send first flit"
    reset[s] = Running & oe[s] & isundefined(sender[s][v].current)
    & sender[s][v].count < 2 & sendable(s, v, k) & start_allowed(s, v)
    & answers_due(s, v) <= 1
    & (!hit | errors_left > 0) & (!refuse | refusals_left > 0)
  ==>
  begin
    if hit then errors_left := errors_left - 1; endif;
    if refuse then refusals_left := refusals_left - 1; endif;
    if s = Owner then
      owner_owes := false;
      owner_skips := 0;
    endif;

    packet[s][v][k].status := Sending;
    packet[s][v][k].seq := sender[s][v].next_seq;
    sender[s][v].next_seq := 1 - sender[s][v].next_seq;
    sender[s][v].current := k;
    sender[s][v].pending[sender[s][v].count] := k;
    sender[s][v].count := sender[s][v].count + 1;

    receive_first(other(s), v, k, packet[s][v][k].seq, hit, refuse);
  end;
end;

ruleset s: side_t; v: vc_t; hit: boolean; garbage: bit_t do
  rule "send last flit"
    reset[s] = Running & oe[s] & !isundefined(sender[s][v].current)
    & (INPUT_RULE = 0 | packet[s][v][sender[s][v].current].input != Pending)
    & (!hit | errors_left > 0)
  ==>
  var k: packet_t;
      good: boolean;
      intact: boolean;
      seq: bit_t;
  begin
    if hit then errors_left := errors_left - 1; endif;
    k := sender[s][v].current;
    seq := packet[s][v][k].seq;
    intact := packet[s][v][k].input != Bad;
    good := INPUT_RULE = 0 | packet[s][v][k].input = Good;
    undefine sender[s][v].current;

    switch packet[s][v][k].status
    case Sending:
      packet[s][v][k].status := Unanswered;
    case NackedSending:
      replay_or_free(s, v, k);
    else
      error "last flit of a packet not being sent";
    endswitch;

    receive_last(other(s), v, k, seq, good & !hit, intact, garbage);
  end;
end;

-- input check of a packet cut through from upstream
ruleset s: side_t; v: vc_t; k: packet_t; ok: boolean do
  rule "input check ends"
    packet[s][v][k].input = Pending
  ==>
  begin
    if ok then packet[s][v][k].input := Good; else packet[s][v][k].input := Bad; endif;
  end;
end;

ruleset s: side_t; v: vc_t; k: packet_t do
  rule "failed slot freed"
    INPUT_RULE = 1 & packet[s][v][k].status = Waiting & packet[s][v][k].input = Bad
  ==>
  begin
    packet[s][v][k].status := Dropped;
  end;
end;

-- answers
ruleset s: side_t do
  rule "answer arrives"
    answers[s].count > 0
  ==>
  var a: answer_r;
  begin
    a := answers[s].entry[0];
    for i: 0..QUEUE_DEPTH-2 do
      answers[s].entry[i] := answers[s].entry[i+1];
    endfor;
    undefine answers[s].entry[QUEUE_DEPTH-1];
    answers[s].count := answers[s].count - 1;
    if reset[s] = Running then take_answer(s, a); endif;
  end;
end;

ruleset s: side_t; v: vc_t do
  rule "answer timeout"
    reset[s] = Running & sender[s][v].count > 0
    & packet[s][v][sender[s][v].pending[0]].status = Unanswered
    & (LATE_TIMEOUT = 0 | answers_due(s, v) = 0)
  ==>
  var k: packet_t;
  begin
    disturbed := true;
    k := sender[s][v].pending[0];
    pop_pending(s, v);
    replay_or_free(s, v, k);

  end;
end;

ruleset r: side_t; v: vc_t do
  rule "flit watchdog closes packet"
    reset[r] != InReset & receiver[r][v].state != Idle
    & !in_flight(other(r), v, receiver[r][v].packet, receiver[r][v].seq)
  ==>
  begin
    close_receiver(r, v);
  end;
end;

-- port reset in mid-traffic
ruleset s: side_t do
  rule "port reset"
    resets_left > 0 & reset[s] = Running
    & exists v: vc_t do !isundefined(sender[other(s)][v].current) endexists
  ==>
  begin
    resets_left := 0;
    reset[s] := InReset;
    disturbed := true;

    for v: vc_t do
      for k: packet_t do
        switch packet[s][v][k].status
        case Sending, NackedSending, Unanswered:
          replay_or_free(s, v, k);
        else
        endswitch;
      endfor;
      sender[s][v].next_seq := 0;
      sender[s][v].count := 0;
      undefine sender[s][v].current;
      undefine sender[s][v].pending;
      close_receiver(s, v);
      receiver[s][v].synced := false;
    endfor;
    answers[other(s)].count := 0;
    undefine answers[other(s)].entry;

    oe[s] := false;
    if s = Owner then
      grant := false;
      owner_state := OwnerReleasing;
      undefine request_seen;
      last_seen := false;
      owner_owes := false;
      owner_skips := 0;
    else
      request := false;
      requester_state := RequesterIdle;
      undefine grant_seen;
    endif;
  end;

  rule "port reset ends"
    reset[s] = InReset
  ==>
  begin
    if RESET_QUIET = 1 then reset[s] := Quiet; else reset[s] := Running; endif;
    if s = Owner & RESET_WAIT = 0 then
      oe[Owner] := true;
      owner_state := OwnerDriving;
    endif;
  end;

  -- stands for a quiet time of at least WDOG_FLIT after the reset
  rule "quiet time ends"
    reset[s] = Quiet & answers[s].count = 0
    & receiver[other(s)][0].state = Idle & receiver[other(s)][1].state = Idle
  ==>
  begin
    reset[s] := Running;
  end;
end;

-- arbitration levels through the synchronizers
rule "grant crosses"
  reset[Requester] != InReset & (isundefined(grant_seen) | grant_seen != grant)
==>
begin
  grant_seen := grant;
end;

rule "request crosses"
  reset[Owner] != InReset & (isundefined(request_seen) | request_seen != request)
==>
begin
  request_seen := request;
end;

-- owner side
rule "owner releases channel"
  reset[Owner] != InReset & owner_state = OwnerDriving & boundary(Owner)
  & seen_high(request_seen) & !(OWNER_FIRST = 1 & owner_owes & has_work(Owner))
==>
begin
  if has_work(Owner) then
    if owner_skips = 2 then error "owner gave up its turn three times"; endif;
    owner_skips := owner_skips + 1;
  else
    owner_skips := 0;
  endif;
  oe[Owner] := false;
  owner_state := OwnerReleasing;
end;

rule "owner grants"
  reset[Owner] != InReset & owner_state = OwnerReleasing & seen_high(request_seen)
==>
begin
  grant := true;
  owner_state := OwnerGranted;
  last_seen := false;
end;

rule "owner keeps channel"
  reset[Owner] != InReset & owner_state = OwnerReleasing & seen_low(request_seen)
==>
begin
  oe[Owner] := true;
  owner_state := OwnerDriving;
  owner_owes := true;
end;

rule "owner takes channel back"
  reset[Owner] != InReset & owner_state = OwnerGranted
  & (seen_low(request_seen) | (last_seen & has_work(Owner)))
==>
begin
  grant := false;
  owner_state := OwnerReclaiming;
end;

rule "owner drives"
  reset[Owner] != InReset & owner_state = OwnerReclaiming & seen_low(request_seen)
==>
begin
  oe[Owner] := true;
  owner_state := OwnerDriving;
  owner_owes := true;
end;

-- requester side
rule "requester asks"
  reset[Requester] = Running & requester_state = RequesterIdle & has_work(Requester)
  & (FOUR_PHASE = 0 | seen_low(grant_seen))
  & (LOW_TIME = 0 | (seen_low(request_seen)
                    & (owner_state = OwnerDriving | owner_state = OwnerReleasing)))
==>
begin
  request := true;
  requester_state := RequesterAsking;
end;

rule "requester drives"
  reset[Requester] != InReset & requester_state = RequesterAsking & seen_high(grant_seen)
==>
begin
  oe[Requester] := true;
  requester_state := RequesterDriving;
end;

rule "requester ends turn"
  reset[Requester] != InReset & requester_state = RequesterDriving & boundary(Requester)
  & (!has_work(Requester) | !seen_high(grant_seen))
==>
begin
  oe[Requester] := false;
  requester_state := RequesterEnding;
end;

rule "requester drops request"
  reset[Requester] != InReset & requester_state = RequesterEnding
==>
begin
  request := false;
  requester_state := RequesterIdle;
end;

rule "all packets answered"
  all_done()
==>
begin
end;

startstate "reset"
begin
  for s: side_t do
    for v: vc_t do
      for k: packet_t do
        if k < packet_count(s, v) then
          packet[s][v][k].status := Waiting;
        else
          packet[s][v][k].status := Absent;
        endif;
        undefine packet[s][v][k].seq;
        packet[s][v][k].input := Good;
        packet[s][v][k].accepted := 0;
      endfor;
      sender[s][v].next_seq := 0;
      sender[s][v].count := 0;
      undefine sender[s][v].current;
      undefine sender[s][v].pending;
      close_receiver(s, v);
      receiver[s][v].synced := true;
    endfor;
    answers[s].count := 0;
    undefine answers[s].entry;
    reset[s] := Running;
  endfor;

  -- cut through from upstream, input check still open
  packet[Owner][0][0].input := Pending;

  oe[Owner] := true;
  oe[Requester] := false;
  grant := false;
  request := false;
  grant_seen := false;
  request_seen := false;
  owner_state := OwnerDriving;
  requester_state := RequesterIdle;
  last_seen := false;
  owner_owes := false;
  owner_skips := 0;

  resets_left := RESETS;
  errors_left := BIT_ERRORS;
  refusals_left := 1;
  disturbed := false;
end;

invariant "one side drives the data wires"
  !(oe[Owner] & oe[Requester]);

invariant "acknowledged packets were accepted"
  forall s: side_t do forall v: vc_t do forall k: packet_t do
    packet[s][v][k].status = Done -> packet[s][v][k].accepted > 0
  endforall endforall endforall;

invariant "failed input never accepted"
  forall s: side_t do forall v: vc_t do forall k: packet_t do
    packet[s][v][k].input = Bad -> packet[s][v][k].accepted = 0
  endforall endforall endforall;

invariant "duplicates only after a reset or timeout"
  forall s: side_t do forall v: vc_t do forall k: packet_t do
    packet[s][v][k].accepted <= 1 | disturbed
  endforall endforall endforall;

liveness "every slot is released"
  all_done();
