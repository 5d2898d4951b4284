-- Bank pipeline with alternating SRAM slots

-- Scaled sizes
-- Three indices stand for 256 and an entry value is a counter modulo 4 that
-- every operation increments, so a stale read or a lost write shows as a
-- difference from the atomic memory.
const
  INDICES : 3;
  QUEUE_DEPTH : 4;
  FIFO_DEPTH : 4;
  VALUES : 4;

-- Rule switches
-- The checked design uses the values below. The fault runs change one.
const
  FORWARDING : true;
  WRITE_WITHOUT_NEXT : true;
  CLEAR_DROPS_RESULT : true;
  READ_ROOM : 2;
  ROOM_COUNTS_DONE : true;

type
  Index : 0..INDICES-1;
  Value : 0..VALUES-1;
  Depth : 0..QUEUE_DEPTH;
  FifoCount : 0..FIFO_DEPTH;

var
  queue : array [0..QUEUE_DEPTH-1] of Index;
  queue_count : Depth;
  read_slot : boolean;
  read_valid : boolean;
  read_index : Index;
  result_valid : boolean;
  result_index : Index;
  result_value : Value;
  write_pending : boolean;
  done_due : boolean;
  fifo_count : FifoCount;
  sram : array [Index] of Value;
  memory : array [Index] of Value;

-- Room for the replies of a new read
function FifoHasRoom() : boolean;
var
  due : 0..1;
begin
  due := 0;
  if done_due & ROOM_COUNTS_DONE then
    due := 1;
  endif;
  return fifo_count + due + READ_ROOM <= FIFO_DEPTH;
end;

function BankIdle() : boolean;
begin
  return queue_count = 0 & !read_valid & !write_pending & !done_due & fifo_count = 0;
end;

startstate "reset"
begin
  undefine queue;
  queue_count := 0;
  read_slot := true;
  read_valid := false;
  undefine read_index;
  result_valid := false;
  undefine result_index;
  undefine result_value;
  write_pending := false;
  done_due := false;
  fifo_count := 0;
  for i : Index do
    sram[i] := 0;
    memory[i] := 0;
  end;
end;

-- One enabled clock edge
-- Every value on the right is the register before the edge. An edge happens
-- only while the clock gate enable is high, so the phase flop stops with it.
-- The operation modified on this edge replies at once or not (reply), and
-- may push a DONE on the next edge (done).
procedure Edge(arrive : boolean; arrival : Index; pop : boolean; reply : boolean; done : boolean);
var
  data : Value;
  old_valid : boolean;
  old_index : Index;
  old_value : Value;
  old_pending : boolean;
  next_count : 0..FIFO_DEPTH+2;
  room : boolean;
begin
  room := FifoHasRoom();
  old_valid := result_valid;
  old_pending := write_pending;
  if old_valid then
    old_index := result_index;
    old_value := result_value;
  else
    undefine old_index;
    undefine old_value;
  endif;
  next_count := fifo_count;
  if pop then
    next_count := next_count - 1;
  endif;

  -- Push the DONE of the previous operation
  if done_due then
    assert !read_valid "DONE push on a result edge";
    next_count := next_count + 1;
    assert next_count <= FIFO_DEPTH "grant FIFO overflow";
    done_due := false;
  endif;

  -- Modify the word read on the last edge
  if read_valid then
    assert !read_slot "modify on a read slot";
    if FORWARDING & old_valid & old_index = read_index then
      data := old_value;
    else
      data := sram[read_index];
    endif;
    assert data = memory[read_index] "operation read a stale entry";
    memory[read_index] := (memory[read_index] + 1) % VALUES;
    result_valid := true;
    result_index := read_index;
    result_value := (data + 1) % VALUES;
    write_pending := true;
    if reply then
      next_count := next_count + 1;
      assert next_count <= FIFO_DEPTH "grant FIFO overflow";
    endif;
    done_due := done;
  endif;

  -- Write slot
  if !read_slot & old_pending & (WRITE_WITHOUT_NEXT | read_valid) then
    sram[old_index] := old_value;
    if !read_valid then
      write_pending := false;
    endif;
  endif;

  -- Read slot
  if read_slot & queue_count > 0 & room then
    read_valid := true;
    read_index := queue[0];
    for k : 0..QUEUE_DEPTH-2 do
      if k + 1 < queue_count then
        queue[k] := queue[k + 1];
      else
        undefine queue[k];
      endif;
    end;
    undefine queue[QUEUE_DEPTH - 1];
    queue_count := queue_count - 1;
  else
    read_valid := false;
    undefine read_index;
  endif;

  -- Enqueue and grant port
  if arrive then
    queue[queue_count] := arrival;
    queue_count := queue_count + 1;
  endif;
  fifo_count := next_count;

  read_slot := !read_slot;
end;

-- Reply choices
-- They matter only on an edge that modifies, so elsewhere one choice stands
-- for all.
function Chosen(reply : boolean; done : boolean) : boolean;
begin
  return read_valid | (!reply & !done);
end;

ruleset index : Index; pop : boolean; reply : boolean; done : boolean do
  rule "edge with request"
    queue_count < QUEUE_DEPTH & (!pop | fifo_count > 0) & Chosen(reply, done)
  ==>
  begin
    Edge(true, index, pop, reply, done);
  end;
end;

ruleset pop : boolean; reply : boolean; done : boolean do
  rule "edge"
    (queue_count > 0 | read_valid | write_pending | done_due | fifo_count > 0)
    & (!pop | fifo_count > 0) & Chosen(reply, done)
  ==>
  begin
    Edge(false, 0, pop, reply, done);
  end;
end;

-- Table clear
-- The clear runs only on a drained bank. It writes every entry zero and must
-- also drop the modify result, which would otherwise be forwarded to the next
-- operation on its index.
rule "clear"
  BankIdle()
==>
begin
  for i : Index do
    sram[i] := 0;
    memory[i] := 0;
  end;
  if CLEAR_DROPS_RESULT then
    result_valid := false;
    undefine result_index;
    undefine result_value;
  endif;
end;

-- No write lost
invariant "idle bank holds every write"
  BankIdle() -> forall i : Index do sram[i] = memory[i] end;

invariant "no SRAM write is left without a result"
  write_pending -> result_valid;

-- Deadlock
liveness "bank drains"
  BankIdle();

-- Reply traffic
cover "grant FIFO full" fifo_count = FIFO_DEPTH;
