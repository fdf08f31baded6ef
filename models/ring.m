-- 1 is the design; 0 turns the age limit off and the ring deadlocks
const
  AGE_LIMIT_ON: 1;

  NODES: 3;
  SLOTS: 2;
  AGE_LIMIT: 2;

type
  node_t: 0..NODES-1;
  slot_t: 0..SLOTS-1;

  slot_r: record
    used: boolean;
    dest: node_t;
    age: 0..AGE_LIMIT;
    eject: boolean;
  end;

var
  buffer: array [node_t] of array [slot_t] of slot_r;

-- every packet has a single best path, to the next node, and no credits
function next(n: node_t): node_t;
begin
  return (n + 1) % NODES;
end;

function free_slot(n: node_t): boolean;
begin
  return exists k: slot_t do !buffer[n][k].used endexists;
end;

function all_free(): boolean;
begin
  return forall n: node_t do forall k: slot_t do !buffer[n][k].used endforall endforall;
end;

procedure empty(n: node_t; k: slot_t);
begin
  undefine buffer[n][k];
  buffer[n][k].used := false;
end;

procedure store(n: node_t; dest: node_t);
var done: boolean;
begin
  done := false;
  for k: slot_t do
    if !done & !buffer[n][k].used then
      buffer[n][k].used := true;
      buffer[n][k].dest := dest;
      buffer[n][k].age := 0;
      buffer[n][k].eject := false;
      done := true;
    endif;
  endfor;
end;

-- a packet is accepted downstream only into a free slot, else it is NACKed and stays
ruleset n: node_t; k: slot_t do
  rule "forward to next node"
    buffer[n][k].used & !buffer[n][k].eject & buffer[n][k].dest != n & free_slot(next(n))
  ==>
  begin
    store(next(n), buffer[n][k].dest);
    empty(n, k);
  end;

  rule "host takes packet"
    buffer[n][k].used & (buffer[n][k].dest = n | buffer[n][k].eject)
  ==>
  begin
    empty(n, k);
  end;

  rule "packet ages"
    AGE_LIMIT_ON = 1 & buffer[n][k].used & !buffer[n][k].eject & buffer[n][k].dest != n
  ==>
  begin
    if buffer[n][k].age = AGE_LIMIT then
      buffer[n][k].eject := true;
    else
      buffer[n][k].age := buffer[n][k].age + 1;
    endif;
  end;
end;

-- the host keeps the buffer full with packets two hops away
ruleset n: node_t do
  rule "host sends packet"
    free_slot(n)
  ==>
  begin
    store(n, (n + 2) % NODES);
  end;
end;

startstate "full buffers"
begin
  for n: node_t do
    for k: slot_t do
      buffer[n][k].used := true;
      buffer[n][k].dest := (n + 2) % NODES;
      buffer[n][k].age := 0;
      buffer[n][k].eject := false;
    endfor;
  endfor;
end;

invariant "packets wait only on the next node"
  forall n: node_t do forall k: slot_t do
    buffer[n][k].used -> (buffer[n][k].dest = n | buffer[n][k].dest = (n + 2) % NODES
                          | buffer[n][k].dest = next(n))
  endforall endforall;

liveness "buffers drain"
  all_free();
