-- ---------------------------------------------------------------------------
-- cxp_pipeline.m  Cycle model of one tag slice and tracker receive
-- ---------------------------------------------------------------------------

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

-- Lines 0 and 1 share set 0 on bank 0, and line 2 has set 1 on bank 1. A
-- set holds one line, so a fill of line 1 over line 0 makes a victim.
const
  LINE_COUNT      : 3;
  SET_COUNT       : 2;
  QUEUE_DEPTH     : 2;
  BANK1_DEPTH     : 1;
  EB_ENTRIES      : 2;
  FIFO_DEPTH      : 1;
  BIQ_DEPTH       : 1;
  RESPONSE_DEPTH  : 1;
  TRACKER_ENTRIES : 1;

-- ---------------------------------------------------------------------------
-- Pipeline rules
-- ---------------------------------------------------------------------------

-- The expected-failure runs set one of these to false.
  RESERVE_EB        : true;
  RESERVE_FIFO      : true;
  RESERVE_BIQ       : true;
  BYPASS_REGISTER   : true;
  ORDER_BIT         : true;
  MARK_IN_CHECK     : true;
  INDEX_WITH_OWNER  : true;
  SNOOP_TURN        : true;
  BACK_INV_TURN     : true;
  RESET_CLEARS_BIQ  : true;

-- ---------------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------------

type
  Line       : 0..LINE_COUNT-1;
  SetIndex   : 0..SET_COUNT-1;
  Bank       : 0..1;
  EbIndex    : 0..EB_ENTRIES-1;
  EntryIndex : 0..TRACKER_ENTRIES-1;
  QueueCount : 0..QUEUE_DEPTH;
  FifoCount  : 0..FIFO_DEPTH;
  BiqCount   : 0..BIQ_DEPTH;
  PortQueue  : enum { SnoopQueue, BackInvQueue };
  AheadCount : 0..2*QUEUE_DEPTH+3;

  OperationKind : enum { Fill, Snoop };
  Operation : record
    kind  : OperationKind;
    line  : Line;
    ahead : AheadCount;
  end;

  SetContents : record
    valid : boolean;
    line  : Line;
  end;

  -- an operation in R, D or C, with read data from D on
  Stage : record
    valid     : boolean;
    operation : Operation;
    data      : SetContents;
  end;

  WriteStage : record
    valid    : boolean;
    set      : SetIndex;
    contents : SetContents;
  end;

  -- a forwarded snoop; a back-invalidate is only its buffer index
  ForwardMessage : record
    has_eb : boolean;
    eb     : EbIndex;
  end;

  TrackerEntry : record
    valid           : boolean;
    back_invalidate : boolean;
    has_eb          : boolean;
    eb              : EbIndex;
    answered        : boolean;
  end;

  LinkMessage : record
    valid           : boolean;
    entry           : EntryIndex;
    back_invalidate : boolean;
  end;

  -- environment inputs of one cycle
  SnoopChoice : 0..LINE_COUNT;
  FillChoice  : 0..2*LINE_COUNT;
  LinkChoice  : 0..TRACKER_ENTRIES+1;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  parity        : Bank;
  bank_queue    : array [Bank] of array [0..QUEUE_DEPTH-1] of Operation;
  bank_count    : array [Bank] of QueueCount;

  stage_r       : Stage;
  stage_d       : Stage;
  stage_c       : Stage;
  stage_w       : WriteStage;
  macro         : array [SetIndex] of SetContents;
  bypass        : array [Bank] of WriteStage;
  golden        : array [SetIndex] of SetContents;

  eb            : array [EbIndex] of SetContents;
  response_count: 0..RESPONSE_DEPTH;
  forward       : array [0..FIFO_DEPTH-1] of ForwardMessage;
  forward_count : FifoCount;
  biq           : array [0..BIQ_DEPTH-1] of EbIndex;
  biq_count     : BiqCount;
  prefer        : PortQueue;
  passed_over   : array [PortQueue] of boolean;

  tracker       : array [EntryIndex] of TrackerEntry;
  on_link       : array [EntryIndex] of LinkMessage;
  rx_read       : LinkMessage;
  last_rx       : LinkMessage;

-- ---------------------------------------------------------------------------
-- Address map and helpers
-- ---------------------------------------------------------------------------

function set_of(x : Line) : SetIndex;
begin
  return x / 2;
end;

function bank_of(s : SetIndex) : Bank;
begin
  return s;
end;

-- bank 1 only competes for shared resources, so its queue is cut to one
function queue_depth(b : Bank) : QueueCount;
begin
  if b = 0 then
    return QUEUE_DEPTH;
  else
    return BANK1_DEPTH;
  end;
end;

function is_snoop(kind : OperationKind) : boolean;
begin
  return kind != Fill;
end;

-- every operation reserves an entry, since the model has no downgrading snoop
function needs_eb(kind : OperationKind) : boolean;
begin
  return true;
end;

function counted(stage : Stage; snoops_only : boolean; fills_only : boolean;
                 eb_only : boolean) : boolean;
begin
  return stage.valid &
         (!snoops_only | is_snoop(stage.operation.kind)) &
         (!fills_only | !is_snoop(stage.operation.kind)) &
         (!eb_only | needs_eb(stage.operation.kind));
end;

function stage_count(snoops_only : boolean; fills_only : boolean;
                     eb_only : boolean) : 0..3;
var count : 0..3;
begin
  count := 0;
  if counted(stage_r, snoops_only, fills_only, eb_only) then
    count := count + 1;
  end;
  if counted(stage_d, snoops_only, fills_only, eb_only) then
    count := count + 1;
  end;
  if counted(stage_c, snoops_only, fills_only, eb_only) then
    count := count + 1;
  end;
  return count;
end;

function free_eb_count() : 0..EB_ENTRIES;
var count : 0..EB_ENTRIES;
begin
  count := 0;
  for i : EbIndex do
    if !eb[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Issue rule: resources for every later stage are reserved here, counting
-- what the operations in R, D and C hold. Snoops alone reserve forward FIFO
-- and response slots, and fills alone reserve back-invalidate queue slots.
function can_issue(operation : Operation) : boolean;
var eb_free : boolean;
var slot_free : boolean;
begin
  if RESERVE_EB then
    eb_free := free_eb_count() > stage_count(false, false, true);
  else
    eb_free := free_eb_count() > 0;
  end;
  if is_snoop(operation.kind) then
    if RESERVE_FIFO then
      slot_free := FIFO_DEPTH - forward_count > stage_count(true, false, false) &
                   RESPONSE_DEPTH - response_count > stage_count(true, false, false);
    else
      slot_free := forward_count < FIFO_DEPTH & response_count < RESPONSE_DEPTH;
    end;
  else
    if RESERVE_BIQ then
      slot_free := BIQ_DEPTH - biq_count > stage_count(false, true, false);
    else
      slot_free := biq_count < BIQ_DEPTH;
    end;
  end;
  return slot_free & (eb_free | !needs_eb(operation.kind));
end;

function eb_hit(x : Line) : boolean;
begin
  return exists i : EbIndex do eb[i].valid & eb[i].line = x end;
end;

procedure take_eb(x : Line; var index : EbIndex);
var done : boolean;
begin
  done := false;
  for i : EbIndex do
    if !done & !eb[i].valid then
      eb[i].valid := true;
      eb[i].line := x;
      index := i;
      done := true;
    end;
  end;
  assert done "stall after read: no eviction-buffer entry in C";
end;

procedure free_eb(i : EbIndex);
begin
  assert eb[i].valid "eviction-buffer entry freed twice";
  eb[i].valid := false;
  undefine eb[i].line;
end;

procedure push_forward(has_eb : boolean; index : EbIndex);
begin
  assert forward_count < FIFO_DEPTH "stall after read: forward FIFO full in C";
  forward[forward_count].has_eb := has_eb;
  if has_eb then
    forward[forward_count].eb := index;
  else
    undefine forward[forward_count].eb;
  end;
  forward_count := forward_count + 1;
end;

procedure push_back_invalidate(index : EbIndex);
begin
  assert biq_count < BIQ_DEPTH "stall after read: back-invalidate queue full in C";
  biq[biq_count] := index;
  biq_count := biq_count + 1;
end;

procedure clear_stage(var stage : Stage);
begin
  undefine stage;
  stage.valid := false;
end;

-- An applied operation is one of those that later operations on its set
-- counted as ahead of them.
procedure applied(s : SetIndex);
begin
  for b : Bank do
    for i := 0 to QUEUE_DEPTH-1 do
      if i < bank_count[b] then
        if set_of(bank_queue[b][i].line) = s & bank_queue[b][i].ahead > 0 then
          bank_queue[b][i].ahead := bank_queue[b][i].ahead - 1;
        end;
      end;
    end;
  end;
  if stage_r.valid then
    if set_of(stage_r.operation.line) = s & stage_r.operation.ahead > 0 then
      stage_r.operation.ahead := stage_r.operation.ahead - 1;
    end;
  end;
  if stage_d.valid then
    if set_of(stage_d.operation.line) = s & stage_d.operation.ahead > 0 then
      stage_d.operation.ahead := stage_d.operation.ahead - 1;
    end;
  end;
end;

function pending_on(s : SetIndex) : AheadCount;
var count : AheadCount;
begin
  count := 0;
  for b : Bank do
    for i := 0 to QUEUE_DEPTH-1 do
      if i < bank_count[b] then
        if set_of(bank_queue[b][i].line) = s then
          count := count + 1;
        end;
      end;
    end;
  end;
  if stage_r.valid then
    if set_of(stage_r.operation.line) = s then
      count := count + 1;
    end;
  end;
  if stage_d.valid then
    if set_of(stage_d.operation.line) = s then
      count := count + 1;
    end;
  end;
  if stage_c.valid then
    if set_of(stage_c.operation.line) = s then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure enqueue(kind : OperationKind; x : Line; ahead : AheadCount);
var b : Bank;
begin
  b := bank_of(set_of(x));
  bank_queue[b][bank_count[b]].kind := kind;
  bank_queue[b][bank_count[b]].line := x;
  bank_queue[b][bank_count[b]].ahead := ahead;
  bank_count[b] := bank_count[b] + 1;
end;

-- ---------------------------------------------------------------------------
-- Compare stage
-- ---------------------------------------------------------------------------

procedure compare();
var s : SetIndex;
var b : Bank;
var view : SetContents;
var contents : SetContents;
var index : EbIndex;
begin
  alias operation : stage_c.operation do
    s := set_of(operation.line);
    b := bank_of(s);
    assert operation.ahead = 0 "order: operation applied before an earlier one on its set";

    -- bypass
    view := stage_c.data;
    if BYPASS_REGISTER & bypass[b].valid then
      if bypass[b].set = s then
        view := bypass[b].contents;
      end;
    end;
    assert view = golden[s] "bypass: operation did not see the previous one on its set";

    -- lookup and new contents
    contents := view;
    switch operation.kind
    case Fill:
      if view.valid & view.line != operation.line then
        take_eb(view.line, index);
        push_back_invalidate(index);
      end;
      contents.valid := true;
      contents.line := operation.line;
    case Snoop:
      if view.valid & view.line = operation.line then
        take_eb(operation.line, index);
        push_forward(true, index);
        undefine contents;
        contents.valid := false;
      elsif eb_hit(operation.line) then
        if INDEX_WITH_OWNER then
          push_forward(false, 0);
        else
          for i : EbIndex do
            if eb[i].valid & eb[i].line = operation.line then
              index := i;
            end;
          end;
          push_forward(true, index);
        end;
      else
        assert response_count < RESPONSE_DEPTH "stall after read: response FIFO full in C";
        response_count := response_count + 1;
      end;
    end;

    -- write and bypass
    golden[s] := contents;
    stage_w.valid := true;
    stage_w.set := s;
    stage_w.contents := contents;
    bypass[b].valid := true;
    bypass[b].set := s;
    bypass[b].contents := contents;
    applied(s);
  end;
end;

-- ---------------------------------------------------------------------------
-- Tracker receive
-- ---------------------------------------------------------------------------

-- Read stage: the entry that passed the check in the previous cycle is
-- freed, and its completion frees the eviction-buffer entry it names.
procedure tracker_read(message : LinkMessage);
var e : EntryIndex;
begin
  if message.valid then
    e := message.entry;
    assert tracker[e].valid "tracker entry freed twice";
    if tracker[e].has_eb then
      free_eb(tracker[e].eb);
    end;
    undefine tracker[e];
    tracker[e].valid := false;
  end;
end;

-- Check stage: free map and kind. A message that fails is dropped.
procedure tracker_check(message : LinkMessage);
var e : EntryIndex;
begin
  if message.valid then
    e := message.entry;
    if tracker[e].valid then
      if !tracker[e].answered & tracker[e].back_invalidate = message.back_invalidate then
        rx_read := message;
        if MARK_IN_CHECK then
          tracker[e].answered := true;
        end;
      end;
    end;
  end;
end;

-- Forward port: when both queues hold a message, the queue that the last
-- grant did not serve goes first.
function port_choice() : PortQueue;
begin
  if forward_count = 0 then
    return BackInvQueue;
  elsif biq_count = 0 then
    return SnoopQueue;
  elsif !SNOOP_TURN then
    return BackInvQueue;
  elsif !BACK_INV_TURN then
    return SnoopQueue;
  else
    return prefer;
  end;
end;

function other_queue(q : PortQueue) : PortQueue;
begin
  if q = SnoopQueue then
    return BackInvQueue;
  else
    return SnoopQueue;
  end;
end;

function queue_busy(q : PortQueue) : boolean;
begin
  if q = SnoopQueue then
    return forward_count > 0;
  else
    return biq_count > 0;
  end;
end;

procedure tracker_accept();
var served : PortQueue;
var waiting : PortQueue;
var done : boolean;
begin
  served := port_choice();
  waiting := other_queue(served);
  if queue_busy(waiting) then
    assert !passed_over[waiting] "port: a queue head passed over twice";
    passed_over[waiting] := true;
  end;
  passed_over[served] := false;
  prefer := waiting;

  done := false;
  for e : EntryIndex do
    if !done & !tracker[e].valid then
      tracker[e].valid := true;
      tracker[e].back_invalidate := served = BackInvQueue;
      if served = BackInvQueue then
        tracker[e].has_eb := true;
        tracker[e].eb := biq[0];
      else
        tracker[e].has_eb := forward[0].has_eb;
        if forward[0].has_eb then
          tracker[e].eb := forward[0].eb;
        end;
      end;
      tracker[e].answered := false;
      on_link[e].valid := true;
      on_link[e].entry := e;
      on_link[e].back_invalidate := served = BackInvQueue;
      done := true;
    end;
  end;

  if served = BackInvQueue then
    for i := 1 to BIQ_DEPTH do
      if i < biq_count then
        biq[i-1] := biq[i];
      end;
    end;
    biq_count := biq_count - 1;
    undefine biq[biq_count];
  else
    for i := 1 to FIFO_DEPTH do
      if i < forward_count then
        forward[i-1] := forward[i];
      end;
    end;
    forward_count := forward_count - 1;
    undefine forward[forward_count];
  end;
end;

function tracker_free() : boolean;
begin
  return exists e : EntryIndex do !tracker[e].valid end;
end;

function eb_holders(i : EbIndex) : 0..FIFO_DEPTH+BIQ_DEPTH+TRACKER_ENTRIES;
var count : 0..FIFO_DEPTH+BIQ_DEPTH+TRACKER_ENTRIES;
begin
  count := 0;
  for k := 0 to BIQ_DEPTH-1 do
    if k < biq_count then
      if biq[k] = i then
        count := count + 1;
      end;
    end;
  end;
  for k := 0 to FIFO_DEPTH-1 do
    if k < forward_count then
      if forward[k].has_eb then
        if forward[k].eb = i then
          count := count + 1;
        end;
      end;
    end;
  end;
  for e : EntryIndex do
    if tracker[e].valid then
      if tracker[e].has_eb then
        if tracker[e].eb = i then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

procedure initialize();
begin
  parity := 0;
  undefine bank_queue;
  for b : Bank do
    bank_count[b] := 0;
    undefine bypass[b];
    bypass[b].valid := false;
  end;
  clear_stage(stage_r);
  clear_stage(stage_d);
  clear_stage(stage_c);
  undefine stage_w;
  stage_w.valid := false;
  for s : SetIndex do
    undefine macro[s];
    macro[s].valid := false;
    undefine golden[s];
    golden[s].valid := false;
  end;
  for i : EbIndex do
    undefine eb[i];
    eb[i].valid := false;
  end;
  response_count := 0;
  undefine forward;
  forward_count := 0;
  -- the variant without the queue's reset still starts empty
  if RESET_CLEARS_BIQ | isundefined(biq_count) then
    undefine biq;
    biq_count := 0;
  end;
  prefer := SnoopQueue;
  for q : PortQueue do
    passed_over[q] := false;
  end;
  for e : EntryIndex do
    undefine tracker[e];
    tracker[e].valid := false;
    undefine on_link[e];
    on_link[e].valid := false;
  end;
  undefine rx_read;
  rx_read.valid := false;
  undefine last_rx;
  last_rx.valid := false;
end;

startstate "after initialization"
begin
  initialize();
end;

-- A reset of the proxy may come in any cycle, with messages in both
-- queues. It discards the link's messages too, since the link goes down.
rule "reset"
  true
==>
begin
  initialize();
end;

-- ---------------------------------------------------------------------------
-- Clock
-- ---------------------------------------------------------------------------

-- The response FIFO and the tracker's grant may each move at any point
-- between two clocks. This allows more than one transfer a cycle, which
-- covers every slower pattern and costs far fewer rules than clock inputs.
rule "top takes a response"
  response_count > 0
==>
begin
  response_count := response_count - 1;
end;

rule "tracker grants the slice"
  forward_count > 0 & tracker_free()
==>
begin
  tracker_accept();
end;

-- One rule firing is one clock cycle. The parameters are the inputs of the
-- cycle: an invalidating snoop and a fill from the top's two buses, the
-- fill numbered above LINE_COUNT when the order bit puts the snoop first,
-- and a message from the link (an answer for an entry, or a copy of the
-- previous cycle's one).
ruleset snoop : SnoopChoice; fill : FillChoice; link : LinkChoice do
  rule "clock"
    -- the top's credits for each bank queue
    (snoop = 0 |
     bank_count[bank_of(set_of(snoop-1))] < queue_depth(bank_of(set_of(snoop-1)))) &
    (fill = 0 |
     bank_count[bank_of(set_of((fill-1) % LINE_COUNT))] <
       queue_depth(bank_of(set_of((fill-1) % LINE_COUNT)))) &
    (snoop = 0 | fill = 0 |
     bank_of(set_of(snoop-1)) != bank_of(set_of((fill-1) % LINE_COUNT)) |
     bank_count[bank_of(set_of(snoop-1))] + 2 <= queue_depth(bank_of(set_of(snoop-1)))) &
    -- the order bit only counts for two requests to one bank
    (fill <= LINE_COUNT |
     (snoop != 0 & bank_of(set_of(snoop-1)) = bank_of(set_of(fill-1-LINE_COUNT)))) &
    (link = 0 |
     (link <= TRACKER_ENTRIES & on_link[link-1].valid) |
     (link = TRACKER_ENTRIES+1 & last_rx.valid))
  ==>
  var message : LinkMessage;
  var previous : LinkMessage;
  var issue : Bank;
  var fill_line : Line;
  var fill_first : boolean;
  var snoop_ahead : AheadCount;
  var fill_ahead : AheadCount;
  begin
    -- write stage
    if stage_w.valid then
      macro[stage_w.set] := stage_w.contents;
    end;
    undefine stage_w;
    stage_w.valid := false;

    -- compare stage
    if stage_c.valid then
      compare();
    end;

    -- tracker receive: the check sees the free map as it stood during the
    -- cycle, before the read stage frees the previous message's entry
    previous := rx_read;
    undefine rx_read;
    rx_read.valid := false;
    undefine message;
    message.valid := false;
    if link = TRACKER_ENTRIES+1 then
      message := last_rx;
    elsif link != 0 then
      message := on_link[link-1];
      undefine on_link[link-1];
      on_link[link-1].valid := false;
    end;
    tracker_check(message);
    tracker_read(previous);
    last_rx := message;

    -- issue for the other bank's read slot, counting R, D and C as they
    -- stood during this cycle
    issue := 1 - parity;
    if bank_count[issue] > 0 then
      if can_issue(bank_queue[issue][0]) then
        stage_c := stage_d;
        stage_d := stage_r;
        stage_r.valid := true;
        stage_r.operation := bank_queue[issue][0];
        undefine stage_r.data;
        for i := 1 to QUEUE_DEPTH do
          if i < bank_count[issue] then
            bank_queue[issue][i-1] := bank_queue[issue][i];
          end;
        end;
        bank_count[issue] := bank_count[issue] - 1;
        undefine bank_queue[issue][bank_count[issue]];
      else
        stage_c := stage_d;
        stage_d := stage_r;
        clear_stage(stage_r);
      end;
    else
      stage_c := stage_d;
      stage_d := stage_r;
      clear_stage(stage_r);
    end;

    -- read data registered at the end of D, from the macro after this
    -- cycle's write, which is always on the other bank
    if stage_d.valid then
      stage_d.data := macro[set_of(stage_d.operation.line)];
    end;

    -- requests from the top, counted in acceptance order
    fill_first := fill <= LINE_COUNT;
    if fill != 0 then
      fill_line := (fill-1) % LINE_COUNT;
      fill_ahead := pending_on(set_of(fill_line));
    end;
    if snoop != 0 then
      snoop_ahead := pending_on(set_of(snoop-1));
    end;
    if snoop != 0 & fill != 0 then
      if set_of(snoop-1) = set_of(fill_line) then
        if fill_first then
          snoop_ahead := snoop_ahead + 1;
        else
          fill_ahead := fill_ahead + 1;
        end;
      end;
    end;

    -- the slice without the order bit always puts the fill first
    if fill_first | !ORDER_BIT then
      if fill != 0 then
        enqueue(Fill, fill_line, fill_ahead);
      end;
      if snoop != 0 then
        enqueue(Snoop, snoop-1, snoop_ahead);
      end;
    else
      enqueue(Snoop, snoop-1, snoop_ahead);
      enqueue(Fill, fill_line, fill_ahead);
    end;

    parity := 1 - parity;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

-- Deadlock freedom rests on these two. Every held eviction-buffer entry and
-- tracker entry waits only for the link, and the top, the grant and the
-- link never wait for the slice.
invariant "eviction-buffer entry named by exactly one message"
  forall i : EbIndex do
    eb[i].valid ? eb_holders(i) = 1 : eb_holders(i) = 0
  end;

invariant "tracker entry waits only for the link"
  forall e : EntryIndex do
    tracker[e].valid ->
      (on_link[e].valid | (rx_read.valid & rx_read.entry = e))
  end;
