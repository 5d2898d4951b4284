-- Ordered lock protocol

-- Scaled sizes
-- Sequence space 8 stands for 4096 and the window of 2 slots for 8. A request
-- at distance 3 from ns gets RETRY and one at distance 4 or more gets LATE,
-- which keeps the ordering of the real split at 8 and 2048.
const
  SEQ_SPACE : 8;
  WINDOW : 2;
  LATE_DISTANCE : 4;
  FLOW_A_PACKETS : 3;
  FLOW_A_BASE : 7;
  FLOW_B_SEQ : 3;

-- Rule switches
-- The checked design uses the values below. The fault runs change one.
const
  TAKEOVER_AGE : 2;
  ALLOCATE_NEEDS_FIRST : true;
  PASS_FINISHED_AT_SEND : false;
  BOUND_FROM_RETRY : true;
  BOUND_FROM_DONE : true;
  FREE_NEEDS_EMPTY_WINDOW : true;
  LAST_COUNTS_EARLIER : true;
  LAST_FREES_ON_PASS : false;

type
  Packet : 0..3;
  Flow : enum { FLOW_A, FLOW_B };
  Seq : 0..SEQ_SPACE-1;
  Distance : 0..SEQ_SPACE-1;
  Epoch : 0..3;
  Slot : 0..WINDOW-1;
  Opcode : enum { ACQUIRE, RELEASE, PASS };
  Kind : enum { KIND_GRANT, KIND_RETRY, KIND_LATE, KIND_ERROR, KIND_DONE };
  Phase : enum { IDLE, REQUESTING, HOLDING, RELEASING, FINISHED };
  SlotState : enum { EMPTY, WAIT, PASSED };

  Request : record
    valid : boolean;
    opcode : Opcode;
    first : boolean;
    last : boolean;
  end;

  Reply : record
    valid : boolean;
    kind : Kind;
  end;

  WindowSlot : record
    state : SlotState;
    thread : Packet;
  end;

  Entry : record
    valid : boolean;
    tag : Flow;
    held : boolean;
    owner : Packet;
    ns : Seq;
    stamp : Epoch;
    window : array [Slot] of WindowSlot;
  end;

var
  entry : Entry;
  epoch : Epoch;
  network : array [Packet] of Request;
  replies : array [Packet] of Reply;
  phase : array [Packet] of Phase;
  chosen : array [Packet] of Opcode;
  marked : array [Packet] of boolean;
  bound_epoch : array [Packet] of Epoch;
  granted : array [Packet] of boolean;
  complete : array [Packet] of boolean;

-- Packet identity
function FlowOf(p : Packet) : Flow;
begin
  if p < FLOW_A_PACKETS then
    return FLOW_A;
  else
    return FLOW_B;
  endif;
end;

function SeqOf(p : Packet) : Seq;
begin
  if p < FLOW_A_PACKETS then
    return (FLOW_A_BASE + p) % SEQ_SPACE;
  else
    return FLOW_B_SEQ;
  endif;
end;

function DistanceOf(s : Seq; n : Seq) : Distance;
begin
  return (s + SEQ_SPACE - n) % SEQ_SPACE;
end;

function SlotOf(s : Seq) : Slot;
begin
  return s % WINDOW;
end;

-- Finished as the dispatcher counts it
function Finished(p : Packet) : boolean;
begin
  if phase[p] = REQUESTING & PASS_FINISHED_AT_SEND then
    return chosen[p] = PASS;
  endif;
  return phase[p] = RELEASING | phase[p] = FINISHED;
end;

-- Only unfinished packet of its flow
-- The faulty dispatcher of LAST_COUNTS_EARLIER looks only at later packets.
function OnlyUnfinished(p : Packet) : boolean;
begin
  for j : Packet do
    if j != p & FlowOf(j) = FlowOf(p) & phase[j] != IDLE & !Finished(j)
       & (j > p | LAST_COUNTS_EARLIER) then
      return false;
    endif;
  end;
  return true;
end;

function WindowEmpty() : boolean;
begin
  return forall s : Slot do entry.window[s].state = EMPTY end;
end;

-- Some packet of the flow has completed
function FlowStarted(f : Flow) : boolean;
begin
  return exists j : Packet do FlowOf(j) = f & complete[j] end;
end;

function EntryIdle() : boolean;
begin
  return entry.valid & !entry.held & WindowEmpty();
end;

function Age() : Epoch;
begin
  return (epoch + 4 - entry.stamp) % 4;
end;

function DonePending(p : Packet) : boolean;
begin
  return phase[p] = REQUESTING & replies[p].valid & replies[p].kind = KIND_DONE;
end;

-- Non-FIRST request not yet at the slice, or DONE not yet counted
function BoundPending(p : Packet) : boolean;
begin
  if DonePending(p) then
    return true;
  endif;
  return phase[p] = REQUESTING & !marked[p]
         & ((network[p].valid & network[p].opcode != RELEASE)
            | (replies[p].valid & replies[p].kind = KIND_RETRY));
end;

-- Reply to a thread
procedure Answer(p : Packet; k : Kind);
begin
  assert !replies[p].valid "second reply to one thread";
  replies[p].valid := true;
  replies[p].kind := k;
end;

-- Retry restarts the bound
-- The reference epoch is taken when the slice sends RETRY, so the bound covers
-- the round trip of the reply and the resend.
procedure Retry(p : Packet);
begin
  if !marked[p] & BOUND_FROM_RETRY then
    bound_epoch[p] := epoch;
  endif;
  Answer(p, KIND_RETRY);
end;

-- DONE starts the bound of its flow's next packets
procedure Done(p : Packet);
begin
  bound_epoch[p] := epoch;
  Answer(p, KIND_DONE);
end;

procedure Grant(p : Packet);
begin
  for j : Packet do
    if j < p & FlowOf(j) = FlowOf(p) then
      assert chosen[j] = PASS | granted[j] "grant out of sequence order";
    endif;
  end;
  granted[p] := true;
  Answer(p, KIND_GRANT);
end;

-- Stamp after a successful change
procedure Restamp();
begin
  if EntryIdle() then
    entry.stamp := epoch;
  else
    undefine entry.stamp;
  endif;
end;

-- Free the entry
procedure Free();
begin
  undefine entry;
  entry.valid := false;
end;

-- Mark a skipped pass complete
procedure CompleteSeq(m : Seq);
begin
  for j : Packet do
    if FlowOf(j) = entry.tag & SeqOf(j) = m then
      complete[j] := true;
    endif;
  end;
end;

-- Advance from n
procedure Advance(n : Seq);
var
  m : Seq;
  k : 0..WINDOW;
  s : Slot;
begin
  m := n;
  k := 0;
  while k < WINDOW & entry.window[SlotOf(m)].state = PASSED do
    CompleteSeq(m);
    undefine entry.window[SlotOf(m)];
    entry.window[SlotOf(m)].state := EMPTY;
    m := (m + 1) % SEQ_SPACE;
    k := k + 1;
  end;
  entry.ns := m;
  s := SlotOf(m);
  if entry.window[s].state = WAIT then
    entry.held := true;
    entry.owner := entry.window[s].thread;
    undefine entry.window[s];
    entry.window[s].state := EMPTY;
    Grant(entry.owner);
  else
    entry.held := false;
    undefine entry.owner;
  endif;
end;

-- Hit with distance d
procedure Hit(p : Packet; op : Opcode; last : boolean);
var
  d : Distance;
  s : Slot;
begin
  d := DistanceOf(SeqOf(p), entry.ns);
  s := SlotOf(SeqOf(p));
  if op = RELEASE then
    if entry.held & entry.owner = p & d = 0 then
      complete[p] := true;
      phase[p] := FINISHED;
      if last & (WindowEmpty() | !FREE_NEEDS_EMPTY_WINDOW) then
        cover "RELEASE with LAST frees the entry" true;
        Free();
      else
        cover "RELEASE with LAST finds a slot in use" last;
        Advance((entry.ns + 1) % SEQ_SPACE);
        Restamp();
      endif;
    else
      Answer(p, KIND_ERROR);
    endif;
  elsif d = 0 then
    if entry.held then
      Answer(p, KIND_ERROR);
    elsif op = ACQUIRE then
      entry.held := true;
      entry.owner := p;
      Restamp();
      Grant(p);
    else
      complete[p] := true;
      if LAST_FREES_ON_PASS & last & WindowEmpty() then
        Free();
      else
        Advance((entry.ns + 1) % SEQ_SPACE);
        cover "PASS grants a waiter" entry.held;
        Restamp();
      endif;
      Done(p);
    endif;
  elsif d <= WINDOW then
    if entry.window[s].state != EMPTY then
      Answer(p, KIND_ERROR);
    elsif op = ACQUIRE then
      entry.window[s].state := WAIT;
      entry.window[s].thread := p;
      Restamp();
    else
      entry.window[s].state := PASSED;
      Restamp();
      Done(p);
    endif;
  elsif d < LATE_DISTANCE then
    Retry(p);
  else
    Answer(p, KIND_LATE);
  endif;
end;

-- Slice operation
procedure Operate(p : Packet; op : Opcode; first : boolean; last : boolean);
var
  miss : boolean;
begin
  miss := !entry.valid;
  if !miss then
    miss := entry.tag != FlowOf(p);
  endif;
  if !miss then
    Hit(p, op, last);
  elsif op = RELEASE then
    Answer(p, KIND_ERROR);
  elsif (first | !ALLOCATE_NEEDS_FIRST)
        & (!entry.valid | (EntryIdle() & Age() >= TAKEOVER_AGE)) then
    cover "flow B allocates an entry freed by flow A"
      FlowOf(p) = FLOW_B & !entry.valid & FlowStarted(FLOW_A);
    cover "flow A allocates its freed entry again"
      FlowOf(p) = FLOW_A & !entry.valid & FlowStarted(FLOW_A);
    cover "an idle entry is taken over" entry.valid;
    undefine entry;
    entry.valid := true;
    entry.tag := FlowOf(p);
    entry.held := false;
    entry.ns := SeqOf(p);
    for s : Slot do
      entry.window[s].state := EMPTY;
    end;
    Hit(p, op, last);
  else
    Retry(p);
  endif;
end;

startstate "reset"
begin
  undefine entry;
  entry.valid := false;
  epoch := 0;
  undefine network;
  undefine replies;
  for p : Packet do
    network[p].valid := false;
    replies[p].valid := false;
    phase[p] := IDLE;
    granted[p] := false;
    complete[p] := false;
  end;
  undefine chosen;
  undefine marked;
  undefine bound_epoch;
end;

-- Dispatch in flow order
ruleset p : Packet; acquire : boolean do
  rule "dispatch"
    phase[p] = IDLE
    & (p = 0 | p = FLOW_A_PACKETS | phase[(p + 3) % 4] != IDLE)
  ==>
  begin
    marked[p] := true;
    for j : Packet do
      if j < p & FlowOf(j) = FlowOf(p) & !Finished(j) then
        marked[p] := false;
      endif;
    end;
    if acquire then
      chosen[p] := ACQUIRE;
    else
      chosen[p] := PASS;
    endif;
    -- Take the oldest reference of a DONE still on its way
    if !marked[p] then
      bound_epoch[p] := epoch;
      for j : Packet do
        if j < p & FlowOf(j) = FlowOf(p) & DonePending(j) & BOUND_FROM_DONE
           & bound_epoch[j] != epoch then
          bound_epoch[p] := bound_epoch[j];
        endif;
      end;
    endif;
    network[p].valid := true;
    network[p].opcode := chosen[p];
    network[p].first := marked[p];
    network[p].last := marked[p] & !acquire;
    phase[p] := REQUESTING;
  end;
end;

-- Delivery in any order
ruleset p : Packet do
  rule "deliver"
    network[p].valid
  ==>
  var
    op : Opcode;
    first : boolean;
    last : boolean;
  begin
    op := network[p].opcode;
    first := false;
    last := network[p].last;
    if op != RELEASE then
      first := network[p].first;
    endif;
    undefine network[p];
    network[p].valid := false;
    Operate(p, op, first, last);
  end;
end;

-- Engine takes a reply
ruleset p : Packet do
  rule "reply"
    replies[p].valid
  ==>
  var
    k : Kind;
  begin
    k := replies[p].kind;
    undefine replies[p];
    replies[p].valid := false;
    if k = KIND_GRANT then
      if phase[p] = REQUESTING & chosen[p] = ACQUIRE then
        phase[p] := HOLDING;
      else
        error "unexpected GRANT";
      endif;
    elsif k = KIND_DONE then
      if phase[p] = REQUESTING & chosen[p] = PASS then
        phase[p] := FINISHED;
      else
        error "unexpected DONE";
      endif;
    elsif k = KIND_RETRY then
      if phase[p] = REQUESTING & !network[p].valid then
        network[p].valid := true;
        network[p].opcode := chosen[p];
        network[p].first := marked[p];
        network[p].last := marked[p] & chosen[p] = PASS;
      else
        error "unexpected RETRY";
      endif;
    elsif k = KIND_LATE then
      error "unexpected LATE";
    else
      error "unexpected ERROR";
    endif;
  end;
end;

ruleset p : Packet do
  rule "release"
    phase[p] = HOLDING
  ==>
  begin
    network[p].valid := true;
    network[p].opcode := RELEASE;
    network[p].last := OnlyUnfinished(p);
    phase[p] := RELEASING;
  end;
end;

-- Epoch clock
-- A tick is allowed only while every pending non-FIRST request and every DONE
-- not yet taken is still within one epoch of its reference, which models the
-- integration bounds as an assumption on the engines.
rule "epoch tick"
  forall p : Packet do !BoundPending(p) | bound_epoch[p] = epoch end
==>
begin
  epoch := (epoch + 1) % 4;
end;

-- Ownership
invariant "at most one holder"
  forall p : Packet do
    forall q : Packet do
      (p != q & (phase[p] = HOLDING | phase[p] = RELEASING)) -> !(phase[q] = HOLDING | phase[q] = RELEASING)
    end
  end;

invariant "holder owns the entry"
  forall p : Packet do
    (phase[p] = HOLDING | phase[p] = RELEASING)
    -> (entry.valid & entry.tag = FlowOf(p) & entry.held & entry.owner = p & entry.ns = SeqOf(p))
  end;

invariant "held entry has a granted owner"
  (entry.valid & entry.held)
  -> (granted[entry.owner] & !complete[entry.owner] & FlowOf(entry.owner) = entry.tag)

-- Data
invariant "ns follows completed packets"
  entry.valid
  -> entry.ns = (SeqOf(entry.tag = FLOW_A ? 0 : FLOW_A_PACKETS)
                 + (entry.tag = FLOW_A
                    ? (complete[0] ? 1 : 0) + (complete[1] ? 1 : 0) + (complete[2] ? 1 : 0)
                    : (complete[3] ? 1 : 0))) % SEQ_SPACE;

invariant "waiters sit in their own slots"
  forall s : Slot do
    entry.valid & entry.window[s].state = WAIT
    -> (FlowOf(entry.window[s].thread) = entry.tag
        & chosen[entry.window[s].thread] = ACQUIRE
        & phase[entry.window[s].thread] = REQUESTING
        & !granted[entry.window[s].thread]
        & SlotOf(SeqOf(entry.window[s].thread)) = s
        & DistanceOf(SeqOf(entry.window[s].thread), entry.ns) >= 1
        & DistanceOf(SeqOf(entry.window[s].thread), entry.ns) <= WINDOW)
  end;

invariant "passed slots belong to passers"
  forall s : Slot do
    entry.valid & entry.window[s].state = PASSED
    -> exists p : Packet do
         FlowOf(p) = entry.tag & chosen[p] = PASS & !complete[p]
         & (phase[p] = FINISHED | (replies[p].valid & replies[p].kind = KIND_DONE))
         & SlotOf(SeqOf(p)) = s
         & DistanceOf(SeqOf(p), entry.ns) >= 1
         & DistanceOf(SeqOf(p), entry.ns) <= WINDOW
       end
  end;

-- Every request is on its way, answered or in a slot
invariant "no request is lost"
  forall p : Packet do
    phase[p] = REQUESTING
    -> (network[p].valid | replies[p].valid
        | (chosen[p] = ACQUIRE & entry.valid & entry.tag = FlowOf(p)
           & entry.window[SlotOf(SeqOf(p))].state = WAIT
           & entry.window[SlotOf(SeqOf(p))].thread = p))
  end;

-- Deadlock
liveness "every packet finishes"
  forall p : Packet do phase[p] = FINISHED end;
