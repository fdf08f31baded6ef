-- design switches: 1 is the design, 0 brings back the fault it fixes
const
  PARTNER_MASK: 1;
  PARTNER_CLAIM: 1;

  WORDS: 3;
  PACKETS: 3;
  UNANSWERED: 1;
  LOCAL: 1;

type
  phase_t: 0..3;
  slot_t: 0..2;
  input_t: 0..1;
  output_t: 0..1;
  class_t: 0..1;
  word_t: 0..WORDS;
  choice_t: 0..4;

  result_t: enum { Pending, Good, Bad };
  reader_t: enum { Unrouted, Waiting, Granted, Sent };

  slot_r: record
    used: boolean;
    writer: input_t;
    written: word_t;
    result: result_t;
    reader: reader_t;
    route: output_t;
    output: output_t;
    read: word_t;
    eject: boolean;
    stalled: boolean;
  end;

  input_r: record
    open: boolean;
    claiming: boolean;
    class: class_t;
    route: output_t;
    slot: slot_t;
    offered: boolean;
    sent: word_t;
    bad: boolean;
  end;

  channel_r: record
    reading: boolean;
    slot: slot_t;
    count: 0..2;
    pending: array [0..1] of slot_t;
  end;

var
  phase: phase_t;
  slot: array [slot_t] of slot_r;
  input: array [input_t] of input_r;
  channel: array [output_t] of array [class_t] of channel_r;
  claim_turn: input_t;
  packets_left: 0..PACKETS;
  mask_turn: slot_t;

-- slots 0 and 1 are the normal phase partners, slot 2 the priority slot
function slot_class(s: slot_t): class_t;
begin
  if s = 2 then return 1; else return 0; endif;
end;

function slot_phase(s: slot_t): phase_t;
begin
  if s = 2 then return 3; else return 0; endif;
end;

function partner(s: slot_t): slot_t;
begin
  if s = 0 then return 1; else return 0; endif;
end;

function has_partner(s: slot_t): boolean;
begin
  return s != 2;
end;

function being_written(s: slot_t): boolean;
begin
  return slot[s].used & slot[s].result = Pending;
end;

function being_read(s: slot_t): boolean;
begin
  return slot[s].used & slot[s].reader = Granted;
end;

function channel_free(o: output_t; c: class_t): boolean;
begin
  return !channel[o][c].reading & channel[o][c].count < UNANSWERED;
end;

function all_free(): boolean;
begin
  return forall s: slot_t do !slot[s].used endforall
    & forall i: input_t do !input[i].open endforall;
end;

procedure free_slot(s: slot_t);
begin
  if slot[s].reader = Granted then error "slot freed while a reader holds it"; endif;
  if slot[s].result = Pending then error "slot freed while it is written"; endif;
  undefine slot[s];
  slot[s].used := false;
end;

procedure push_sent(o: output_t; c: class_t; s: slot_t);
begin
  channel[o][c].pending[channel[o][c].count] := s;
  channel[o][c].count := channel[o][c].count + 1;
end;

procedure pop_sent(o: output_t; c: class_t);
begin
  if channel[o][c].count = 2 then
    channel[o][c].pending[0] := channel[o][c].pending[1];
  endif;
  undefine channel[o][c].pending[channel[o][c].count - 1];
  channel[o][c].count := channel[o][c].count - 1;
end;

-- port events between two clock edges
ruleset i: input_t; c: class_t; o: output_t do
  rule "input starts packet"
    !input[i].open & packets_left > 0
  ==>
  begin
    packets_left := packets_left - 1;
    input[i].open := true;
    input[i].claiming := true;
    input[i].class := c;
    input[i].route := o;
    input[i].sent := 0;
    input[i].bad := false;
    input[i].offered := false;
  end;
end;

ruleset i: input_t; bad: boolean do
  rule "input offers word"
    input[i].open & !input[i].claiming & !input[i].offered & input[i].sent < WORDS
    & (!bad | input[i].sent = WORDS - 1)
  ==>
  begin
    input[i].offered := true;
    input[i].bad := bad;
  end;
end;

ruleset o: output_t; c: class_t; nack: boolean do
  rule "output answers"
    channel[o][c].count > 0
  ==>
  var s: slot_t;
  begin
    s := channel[o][c].pending[0];
    pop_sent(o, c);
    if !nack | slot[s].result = Bad then
      free_slot(s);
    else
      slot[s].reader := Waiting;
      undefine slot[s].output;
      slot[s].read := 0;
    endif;
  end;
end;

-- stands for the age counter of a waiting slot passing AGE_INTERVAL
ruleset t: slot_t do
  rule "age limit reached"
    slot[t].used & slot[t].reader = Waiting & !slot[t].eject
  ==>
  begin
    slot[t].eject := true;
    slot[t].route := LOCAL;
    slot[t].stalled := false;
  end;
end;

rule "core cycle"
  true
==>
var written_before: array [slot_t] of word_t;
    result_before: array [slot_t] of result_t;
    reading_before: array [slot_t] of boolean;
    present: array [slot_t] of boolean;
    writes: 0..3;
    reads: 0..3;
    winner: slot_t;
    found: boolean;
    s: slot_t;
    k: slot_t;
begin
    for t: slot_t do
      reading_before[t] := being_read(t);
      if slot[t].used then
        written_before[t] := slot[t].written;
        result_before[t] := slot[t].result;
      else
        written_before[t] := 0;
        result_before[t] := Good;
      endif;
    endfor;

    -- slot claim, one input per cycle in turn
    found := false;
    for n: input_t do
      if !found then
        if input[(claim_turn + n) % 2].open & input[(claim_turn + n) % 2].claiming then
          found := true;
          k := (claim_turn + n) % 2;
        endif;
      endif;
    endfor;
    if found then
      claim_turn := 1 - k;
      input[k].claiming := false;
      found := false;
      for t: slot_t do
        if !found & !slot[t].used & slot_class(t) = input[k].class
           & !(PARTNER_CLAIM = 1 & has_partner(t) & being_written(partner(t))) then
          found := true;
          s := t;
        endif;
      endfor;
      for t: slot_t do
        if slot[t].used & slot[t].stalled & slot[t].writer = k & slot[t].route = input[k].route
           & !slot[t].eject then
          found := false;
        endif;
      endfor;
      if found then
        slot[s].used := true;
        slot[s].writer := k;
        slot[s].written := 0;
        slot[s].result := Pending;
        slot[s].reader := Unrouted;
        slot[s].read := 0;
        slot[s].eject := false;
        slot[s].stalled := false;
        input[k].slot := s;
      else
        undefine input[k];
        input[k].open := false;
      endif;
    endif;

    -- bank write port
    writes := 0;
    for t: slot_t do
      if slot[t].used & slot[t].result = Pending & slot_phase(t) = phase
         & input[slot[t].writer].offered then
        writes := writes + 1;
        k := slot[t].writer;
        input[k].offered := false;
        slot[t].written := slot[t].written + 1;
        input[k].sent := input[k].sent + 1;
        if slot[t].written = 2 then
          slot[t].reader := Waiting;
          slot[t].route := input[k].route;
        endif;
        if slot[t].written = WORDS then
          if input[k].bad then slot[t].result := Bad; else slot[t].result := Good; endif;
          undefine input[k];
          input[k].open := false;
        endif;
      endif;
    endfor;
    if writes > 1 then error "write port asked for two slots"; endif;

    -- bank read port, behind the writer
    reads := 0;
    for t: slot_t do
      if reading_before[t] & slot_phase(t) = phase & slot[t].read < written_before[t]
         & (slot[t].read < WORDS - 1 | result_before[t] != Pending) then
        reads := reads + 1;
        slot[t].read := slot[t].read + 1;
        if slot[t].read = WORDS then
          channel[slot[t].output][slot_class(t)].reading := false;
          undefine channel[slot[t].output][slot_class(t)].slot;
          push_sent(slot[t].output, slot_class(t), t);
          slot[t].reader := Sent;
        endif;
      endif;
    endfor;
    if reads > 1 then error "read port asked for two slots"; endif;

    -- a failed slot that no reader holds is freed
    for t: slot_t do
      if slot[t].used & slot[t].result = Bad & slot[t].reader != Granted & slot[t].reader != Sent then
        free_slot(t);
      endif;
    endfor;

    -- allocation: each waiting slot presents its output
    for t: slot_t do
      present[t] := slot[t].used & slot[t].reader = Waiting & slot[t].result != Bad
        & !(has_partner(t) & reading_before[partner(t)]);
    endfor;
    if PARTNER_MASK = 1 & present[0] & present[1] then
      present[partner(mask_turn)] := false;
      mask_turn := partner(mask_turn);
    endif;
    for o: output_t do
      for c: class_t do
        found := false;
        for t: slot_t do
          if present[t] & slot_class(t) = c & slot[t].route = o then
            if !found & channel_free(o, c) then
              found := true;
              winner := t;
            else
              slot[t].stalled := true;
            endif;
          endif;
        endfor;
        if found then
          if slot[winner].result = Bad then error "failed slot granted"; endif;
          slot[winner].reader := Granted;
          slot[winner].output := o;
          slot[winner].stalled := false;
          channel[o][c].reading := true;
          channel[o][c].slot := winner;
        endif;
      endfor;
    endfor;
    if being_read(0) & being_read(1) & !(reading_before[0] & reading_before[1]) then
      error "phase partners granted together";
    endif;

    phase := (phase + 1) % 4;
end;

startstate "reset"
begin
  phase := 0;
  for t: slot_t do
    undefine slot[t];
    slot[t].used := false;
  endfor;
  for i: input_t do
    undefine input[i];
    input[i].open := false;
  endfor;
  for o: output_t do
    for c: class_t do
      undefine channel[o][c];
      channel[o][c].reading := false;
      channel[o][c].count := 0;
    endfor;
  endfor;
  claim_turn := 0;
  mask_turn := 0;
  packets_left := PACKETS;
end;

invariant "phase partners never both written"
  !(being_written(0) & being_written(1));

invariant "phase partners never both read"
  !(being_read(0) & being_read(1));

invariant "one slot read per output channel"
  forall o: output_t do forall c: class_t do
    channel[o][c].reading ->
      (slot[channel[o][c].slot].used & slot[channel[o][c].slot].reader = Granted
       & slot[channel[o][c].slot].output = o)
  endforall endforall;

invariant "read never passes the writer"
  forall t: slot_t do slot[t].used -> slot[t].read <= slot[t].written endforall;

liveness "buffer drains"
  all_free();
