-- ---------------------------------------------------------------------------
-- cxp_protocol.m  Message model of home agent, proxy, link and chiplet
-- ---------------------------------------------------------------------------

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  LINE_COUNT      : 2;
  EB_ENTRIES      : 1;
  TRACKER_ENTRIES : 2;
  QUEUE_DEPTH     : 2;
  LINK_CREDITS    : 1;
  NOTICE_DEPTH    : 1;
  RESET_COUNT     : 1;

-- ---------------------------------------------------------------------------
-- Protocol rules
-- ---------------------------------------------------------------------------

-- The expected-failure runs set one of these to false.
  CHIPLET_DROPS_BEFORE_UP   : true;
  ACCEPT_ONLY_WHILE_ACTIVE  : true;
  PROXY_WAITS_FOR_LINK_DOWN : true;
  ANSWER_AFTER_WRITE_BACK   : true;
  ACK_AFTER_WRITE_BACK      : true;
  ANSWER_AFTER_FILL_DATA    : true;
  ACK_AFTER_FILL_DATA       : true;
  HOME_TAKES_RESPONSES      : true;
  SNOOP_AFTER_NOTICE        : true;

-- The tracker may send its entries in any order. With this set to false it
-- sends a back-invalidate only while no forwarded snoop waits, and one of
-- the order covers is never hit.
  SEND_IN_ANY_ORDER         : true;

-- ---------------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------------

type
  Line        : scalarset(LINE_COUNT);
  EbIndex     : 0..EB_ENTRIES-1;
  EntryIndex  : 0..TRACKER_ENTRIES-1;
  QueueCount  : 0..QUEUE_DEPTH;
  LinkCount   : 0..LINK_CREDITS;
  NoticeCount : 0..NOTICE_DEPTH;
  AheadCount  : 0..NOTICE_DEPTH+QUEUE_DEPTH;

  CacheState  : enum { Invalid, Shared, Exclusive, Modified };
  FillKind    : enum { NoFill, FillShared, FillExclusive };
  NoticeKind  : enum { NoticeShared, NoticeExclusive, NoticeEvict };
  WriteBack   : enum { NoWriteBack, VoluntaryWriteBack, SnoopWriteBack };
  SnoopState  : enum { SnoopIdle, SnoopWaiting, SnoopAccepted };
  ProxyMode   : enum { ProxyInitializing, ProxyRunning };

  RequestKind : enum { RequestSnoop, RequestNotice };
  Request : record
    kind         : RequestKind;
    line         : Line;
    invalidating : boolean;
    notice       : NoticeKind;
  end;

  -- shadow set of one way, so every fill to another line makes a victim
  Way : record
    valid     : boolean;
    line      : Line;
    exclusive : boolean;
  end;

  EbEntry : record
    valid  : boolean;
    line   : Line;
    queued : boolean;
  end;

  EntryKind : enum { EntrySnoop, EntryBackInvalidate };
  TrackerEntry : record
    valid        : boolean;
    kind         : EntryKind;
    line         : Line;
    invalidating : boolean;
    has_eb       : boolean;
    eb           : EbIndex;
    sent         : boolean;
  end;

  DownMessage : record
    kind         : EntryKind;
    line         : Line;
    invalidating : boolean;
    entry        : EntryIndex;
  end;

  UpKind : enum { UpAnswer, UpAcknowledge };
  UpMessage : record
    kind  : UpKind;
    entry : EntryIndex;
    state : CacheState;
  end;

  Response : record
    valid     : boolean;
    line      : Line;
    forwarded : boolean;
    state     : CacheState;
  end;

  HomeLine : record
    snoop        : SnoopState;
    invalidating : boolean;
    ahead        : AheadCount;
    notice       : array [0..NOTICE_DEPTH-1] of NoticeKind;
    notice_count : NoticeCount;
    memory_fresh : boolean;
  end;

  ChipletLine : record
    state      : CacheState;
    fill       : FillKind;
    write_back : WriteBack;
  end;

  ChipletHead : record
    valid   : boolean;
    message : DownMessage;
    applied : boolean;
    answer  : CacheState;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  home          : array [Line] of HomeLine;
  chiplet       : array [Line] of ChipletLine;
  head          : ChipletHead;

  queue         : array [0..QUEUE_DEPTH-1] of Request;
  queue_count   : QueueCount;
  way           : Way;
  eb            : array [EbIndex] of EbEntry;
  tracker       : array [EntryIndex] of TrackerEntry;
  response      : Response;

  down          : array [0..LINK_CREDITS-1] of DownMessage;
  down_count    : LinkCount;
  up            : array [0..LINK_CREDITS-1] of UpMessage;
  up_count      : LinkCount;

  proxy_mode    : ProxyMode;
  proxy_up      : boolean;
  link_up       : boolean;
  link_low_seen : boolean;
  resets_left   : 0..RESET_COUNT;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function link_active() : boolean;
begin
  return proxy_up & link_up;
end;

function fabric_ready() : boolean;
begin
  if ACCEPT_ONLY_WHILE_ACTIVE then
    return link_active();
  else
    return proxy_up;
  end;
end;

function queued_notices(x : Line) : AheadCount;
var count : AheadCount;
begin
  count := home[x].notice_count;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].kind = RequestNotice & queue[i].line = x then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function notice_waiting() : boolean;
begin
  return exists x : Line do home[x].notice_count > 0 end;
end;

function free_eb() : boolean;
begin
  return exists i : EbIndex do !eb[i].valid end;
end;

function snoop_unsent() : boolean;
begin
  return exists e : EntryIndex do
    tracker[e].valid & tracker[e].kind = EntrySnoop & !tracker[e].sent
  end;
end;

-- another entry for the same line, of the other kind, not yet sent
function other_kind_waits(e : EntryIndex) : boolean;
begin
  return exists f : EntryIndex do
    f != e & tracker[f].valid & !tracker[f].sent &
    tracker[f].kind != tracker[e].kind & tracker[f].line = tracker[e].line
  end;
end;

function free_entry() : boolean;
begin
  return exists e : EntryIndex do !tracker[e].valid end;
end;

function eb_hit(x : Line) : boolean;
begin
  return exists i : EbIndex do eb[i].valid & eb[i].line = x end;
end;

function way_hit(x : Line) : boolean;
begin
  return way.valid & way.line = x;
end;

procedure clear_way();
begin
  way.valid := false;
  undefine way.line;
  undefine way.exclusive;
end;

procedure clear_eb(i : EbIndex);
begin
  eb[i].valid := false;
  undefine eb[i].line;
  undefine eb[i].queued;
end;

procedure clear_entry(e : EntryIndex);
begin
  undefine tracker[e];
  tracker[e].valid := false;
end;

procedure clear_response();
begin
  undefine response;
  response.valid := false;
end;

procedure clear_head();
begin
  undefine head;
  head.valid := false;
end;

-- lowest free entry first, so that entry numbers stay canonical
procedure take_eb(x : Line; queued : boolean; var index : EbIndex);
var done : boolean;
begin
  done := false;
  for i : EbIndex do
    if !done & !eb[i].valid then
      eb[i].valid := true;
      eb[i].line := x;
      eb[i].queued := queued;
      index := i;
      done := true;
    end;
  end;
  assert done "eviction buffer entry allocated while full";
end;

procedure free_eb_entry(i : EbIndex);
begin
  assert eb[i].valid "eviction buffer entry freed twice";
  clear_eb(i);
end;

procedure take_entry(kind : EntryKind; x : Line; invalidating : boolean;
                     has_eb : boolean; index : EbIndex);
var done : boolean;
begin
  done := false;
  for e : EntryIndex do
    if !done & !tracker[e].valid then
      tracker[e].valid := true;
      tracker[e].kind := kind;
      tracker[e].line := x;
      tracker[e].invalidating := invalidating;
      tracker[e].has_eb := has_eb;
      if has_eb then
        tracker[e].eb := index;
      end;
      tracker[e].sent := false;
      done := true;
    end;
  end;
  assert done "tracker entry allocated while full";
end;

procedure pop_queue();
begin
  for i := 1 to QUEUE_DEPTH do
    if i < queue_count then
      queue[i-1] := queue[i];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure shift_notices(x : Line);
begin
  for i := 1 to NOTICE_DEPTH do
    if i < home[x].notice_count then
      home[x].notice[i-1] := home[x].notice[i];
    end;
  end;
  home[x].notice_count := home[x].notice_count - 1;
  undefine home[x].notice[home[x].notice_count];
end;

procedure pop_down();
begin
  for i := 1 to LINK_CREDITS do
    if i < down_count then
      down[i-1] := down[i];
    end;
  end;
  down_count := down_count - 1;
  undefine down[down_count];
end;

procedure pop_up();
begin
  for i := 1 to LINK_CREDITS do
    if i < up_count then
      up[i-1] := up[i];
    end;
  end;
  up_count := up_count - 1;
  undefine up[up_count];
end;

procedure push_notice(x : Line; kind : NoticeKind);
begin
  home[x].notice[home[x].notice_count] := kind;
  home[x].notice_count := home[x].notice_count + 1;
end;

-- A notice applied or discarded is one of those that a waiting snoop counted.
procedure notice_gone(x : Line);
begin
  if home[x].snoop != SnoopIdle then
    if home[x].ahead > 0 then
      home[x].ahead := home[x].ahead - 1;
    end;
  end;
end;

procedure local_answer(x : Line);
begin
  assert chiplet[x].state = Invalid & chiplet[x].fill = NoFill
    "ownership: snoop answered locally while the chiplet holds or receives the line";
  response.valid := true;
  response.line := x;
  response.forwarded := false;
  response.state := Invalid;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

procedure power_up(resets : 0..RESET_COUNT);
begin
  for x : Line do
    home[x].snoop := SnoopIdle;
    undefine home[x].invalidating;
    undefine home[x].ahead;
    undefine home[x].notice;
    home[x].notice_count := 0;
    home[x].memory_fresh := true;
    chiplet[x].state := Invalid;
    chiplet[x].fill := NoFill;
    chiplet[x].write_back := NoWriteBack;
  end;
  clear_head();
  undefine queue;
  queue_count := 0;
  clear_way();
  for i : EbIndex do
    clear_eb(i);
  end;
  for e : EntryIndex do
    clear_entry(e);
  end;
  clear_response();
  undefine down;
  down_count := 0;
  undefine up;
  up_count := 0;
  proxy_mode := ProxyInitializing;
  proxy_up := false;
  link_up := false;
  link_low_seen := true;
  resets_left := resets;
end;

startstate "power-up without a proxy reset"
  power_up(0);
end;

startstate "power-up with a later proxy reset"
  power_up(RESET_COUNT);
end;

-- ---------------------------------------------------------------------------
-- Home agent
-- ---------------------------------------------------------------------------

ruleset x : Line; invalidating : boolean do
  rule "home agent sends snoop"
    home[x].snoop = SnoopIdle &
    (!SNOOP_AFTER_NOTICE | home[x].notice_count = 0)
  ==>
  begin
    home[x].snoop := SnoopWaiting;
    home[x].invalidating := invalidating;
    home[x].ahead := queued_notices(x);
  end;
end;

-- Request and grant are one step. The grant never waits for fab_fill.
ruleset x : Line; exclusive : boolean do
  rule "home agent grants chiplet read"
    link_active() &
    chiplet[x].state = Invalid & chiplet[x].fill = NoFill &
    chiplet[x].write_back = NoWriteBack &
    home[x].snoop = SnoopIdle &
    home[x].notice_count < NOTICE_DEPTH
  ==>
  begin
    assert home[x].memory_fresh "data: memory read for a fill while a dirty copy exists";
    if exclusive then
      chiplet[x].fill := FillExclusive;
      push_notice(x, NoticeExclusive);
    else
      chiplet[x].fill := FillShared;
      push_notice(x, NoticeShared);
    end;
  end;
end;

-- Acceptance of a write-back waits for nothing. The evict notice is dropped
-- when the notice queue is full, which only leaves a stale shadow tag.
ruleset x : Line do
  rule "home agent accepts write-back"
    chiplet[x].write_back != NoWriteBack
  ==>
  begin
    home[x].memory_fresh := true;
    if chiplet[x].write_back = VoluntaryWriteBack &
       home[x].notice_count < NOTICE_DEPTH then
      push_notice(x, NoticeEvict);
    end;
    chiplet[x].write_back := NoWriteBack;
  end;
end;

rule "home agent takes snoop response"
  response.valid &
  (HOME_TAKES_RESPONSES | !notice_waiting())
==>
begin
  alias x : response.line do
    if home[x].snoop != SnoopAccepted then
      error "unexpected snoop response at the home agent";
    end;
    assert home[x].memory_fresh "data: memory read after a snoop while a dirty copy exists";
    home[x].snoop := SnoopIdle;
    undefine home[x].invalidating;
    undefine home[x].ahead;
  end;
  clear_response();
end;

-- ---------------------------------------------------------------------------
-- Fabric ports
-- ---------------------------------------------------------------------------

ruleset x : Line do
  rule "fabric accepts snoop"
    home[x].snoop = SnoopWaiting & fabric_ready() & queue_count < QUEUE_DEPTH
  ==>
  begin
    queue[queue_count].kind := RequestSnoop;
    queue[queue_count].line := x;
    queue[queue_count].invalidating := home[x].invalidating;
    undefine queue[queue_count].notice;
    queue_count := queue_count + 1;
    home[x].snoop := SnoopAccepted;
  end;
end;

ruleset x : Line do
  rule "fabric accepts notice"
    home[x].notice_count > 0 & fabric_ready() & queue_count < QUEUE_DEPTH
  ==>
  begin
    queue[queue_count].kind := RequestNotice;
    queue[queue_count].line := x;
    undefine queue[queue_count].invalidating;
    queue[queue_count].notice := home[x].notice[0];
    queue_count := queue_count + 1;
    shift_notices(x);
  end;
end;

-- ---------------------------------------------------------------------------
-- Proxy: set lookup
-- ---------------------------------------------------------------------------

-- Each rule is one request at the queue head, applied whole. The slice
-- pipeline that does this over four cycles has its own model.

rule "proxy snoop hits tags, invalidating"
  queue_count > 0 & queue[0].kind = RequestSnoop & queue[0].invalidating &
  way_hit(queue[0].line) & free_eb() & free_entry()
==>
var x : Line;
var index : EbIndex;
begin
  x := queue[0].line;
  assert home[x].ahead = 0 "order: snoop applied before an earlier fill notice";
  take_eb(x, false, index);
  clear_way();
  take_entry(EntrySnoop, x, true, true, index);
  pop_queue();
end;

rule "proxy snoop hits tags, downgrading"
  queue_count > 0 & queue[0].kind = RequestSnoop & !queue[0].invalidating &
  way_hit(queue[0].line) & free_entry()
==>
var x : Line;
begin
  x := queue[0].line;
  assert home[x].ahead = 0 "order: snoop applied before an earlier fill notice";
  way.exclusive := false;
  take_entry(EntrySnoop, x, false, false, 0);
  pop_queue();
end;

rule "proxy snoop hits eviction buffer"
  queue_count > 0 & queue[0].kind = RequestSnoop &
  !way_hit(queue[0].line) & eb_hit(queue[0].line) & free_entry()
==>
var x : Line;
begin
  x := queue[0].line;
  assert home[x].ahead = 0 "order: snoop applied before an earlier fill notice";
  take_entry(EntrySnoop, x, queue[0].invalidating, false, 0);
  pop_queue();
end;

rule "proxy snoop misses"
  queue_count > 0 & queue[0].kind = RequestSnoop &
  !way_hit(queue[0].line) & !eb_hit(queue[0].line) & !response.valid
==>
var x : Line;
begin
  x := queue[0].line;
  assert home[x].ahead = 0 "order: snoop applied before an earlier fill notice";
  local_answer(x);
  pop_queue();
end;

rule "proxy applies fill without victim"
  queue_count > 0 & queue[0].kind = RequestNotice &
  queue[0].notice != NoticeEvict &
  (!way.valid | way_hit(queue[0].line))
==>
var x : Line;
begin
  x := queue[0].line;
  way.valid := true;
  way.line := x;
  way.exclusive := queue[0].notice = NoticeExclusive;
  notice_gone(x);
  pop_queue();
end;

rule "proxy applies fill with victim"
  queue_count > 0 & queue[0].kind = RequestNotice &
  queue[0].notice != NoticeEvict &
  way.valid & !way_hit(queue[0].line) & free_eb()
==>
var x : Line;
var index : EbIndex;
begin
  x := queue[0].line;
  take_eb(way.line, true, index);
  way.line := x;
  way.exclusive := queue[0].notice = NoticeExclusive;
  notice_gone(x);
  pop_queue();
end;

rule "proxy applies evict"
  queue_count > 0 & queue[0].kind = RequestNotice &
  queue[0].notice = NoticeEvict
==>
var x : Line;
begin
  x := queue[0].line;
  if way_hit(x) then
    clear_way();
  end;
  notice_gone(x);
  pop_queue();
end;

-- ---------------------------------------------------------------------------
-- Proxy: tracker and link
-- ---------------------------------------------------------------------------

ruleset i : EbIndex do
  rule "tracker takes back-invalidate"
    eb[i].valid & eb[i].queued & free_entry()
  ==>
  begin
    eb[i].queued := false;
    take_entry(EntryBackInvalidate, eb[i].line, true, true, i);
  end;
end;

ruleset e : EntryIndex do
  rule "tracker sends message"
    tracker[e].valid & !tracker[e].sent &
    link_active() & down_count < LINK_CREDITS &
    (SEND_IN_ANY_ORDER | tracker[e].kind = EntrySnoop | !snoop_unsent())
  ==>
  begin
    -- A back-invalidate and a forwarded snoop to one line may leave in
    -- either order. Each order must be seen, or the run reports an error.
    cover "order: forwarded snoop sent while the back-invalidate of its line waits"
      tracker[e].kind = EntrySnoop & other_kind_waits(e);
    cover "order: back-invalidate sent while a forwarded snoop to its line waits"
      tracker[e].kind = EntryBackInvalidate & other_kind_waits(e);

    down[down_count].kind := tracker[e].kind;
    down[down_count].line := tracker[e].line;
    down[down_count].invalidating := tracker[e].invalidating;
    down[down_count].entry := e;
    down_count := down_count + 1;
    tracker[e].sent := true;
  end;
end;

rule "tracker receives answer"
  up_count > 0 & up[0].kind = UpAnswer & !response.valid
==>
var e : EntryIndex;
begin
  e := up[0].entry;
  if !tracker[e].valid then
    error "unexpected answer for a free tracker entry";
  end;
  if tracker[e].kind != EntrySnoop | !tracker[e].sent then
    error "unexpected answer for a back-invalidate";
  end;
  response.valid := true;
  response.line := tracker[e].line;
  response.forwarded := true;
  response.state := up[0].state;
  if tracker[e].has_eb then
    free_eb_entry(tracker[e].eb);
  end;
  clear_entry(e);
  pop_up();
end;

rule "tracker receives acknowledgement"
  up_count > 0 & up[0].kind = UpAcknowledge
==>
var e : EntryIndex;
begin
  e := up[0].entry;
  if !tracker[e].valid then
    error "unexpected acknowledgement for a free tracker entry";
  end;
  if tracker[e].kind != EntryBackInvalidate | !tracker[e].sent then
    error "unexpected acknowledgement for a snoop";
  end;
  free_eb_entry(tracker[e].eb);
  clear_entry(e);
  pop_up();
end;

-- ---------------------------------------------------------------------------
-- Chiplet cache
-- ---------------------------------------------------------------------------

ruleset x : Line do
  rule "chiplet writes line"
    chiplet[x].state = Exclusive
  ==>
  begin
    chiplet[x].state := Modified;
    home[x].memory_fresh := false;
  end;
end;

-- A clean evict notice is dropped when the notice queue is full.
ruleset x : Line do
  rule "chiplet evicts line"
    chiplet[x].state != Invalid
  ==>
  begin
    if chiplet[x].state = Modified then
      assert chiplet[x].write_back = NoWriteBack "second write-back of one line";
      chiplet[x].write_back := VoluntaryWriteBack;
    elsif home[x].notice_count < NOTICE_DEPTH then
      push_notice(x, NoticeEvict);
    end;
    chiplet[x].state := Invalid;
  end;
end;

ruleset x : Line do
  rule "chiplet receives fill data"
    chiplet[x].fill != NoFill
  ==>
  begin
    assert chiplet[x].state = Invalid "fill data for a line already held";
    if chiplet[x].fill = FillExclusive then
      chiplet[x].state := Exclusive;
    else
      chiplet[x].state := Shared;
    end;
    chiplet[x].fill := NoFill;
  end;
end;

rule "chiplet takes link message"
  !head.valid & down_count > 0
==>
begin
  head.valid := true;
  head.message := down[0];
  head.applied := false;
  pop_down();
end;

rule "chiplet applies link message"
  head.valid & !head.applied &
  (chiplet[head.message.line].fill = NoFill |
   (head.message.kind = EntrySnoop & !ANSWER_AFTER_FILL_DATA) |
   (head.message.kind = EntryBackInvalidate & !ACK_AFTER_FILL_DATA))
==>
var x : Line;
begin
  x := head.message.line;
  head.answer := chiplet[x].state;
  if chiplet[x].state = Modified then
    assert chiplet[x].write_back = NoWriteBack "second write-back of one line";
    chiplet[x].write_back := SnoopWriteBack;
  end;
  if head.message.invalidating then
    chiplet[x].state := Invalid;
  elsif chiplet[x].state != Invalid then
    chiplet[x].state := Shared;
  end;
  head.applied := true;
end;

rule "chiplet answers link message"
  head.valid & head.applied &
  (chiplet[head.message.line].write_back = NoWriteBack |
   (head.message.kind = EntrySnoop & !ANSWER_AFTER_WRITE_BACK) |
   (head.message.kind = EntryBackInvalidate & !ACK_AFTER_WRITE_BACK)) &
  link_active() & up_count < LINK_CREDITS
==>
begin
  if head.message.kind = EntrySnoop then
    up[up_count].kind := UpAnswer;
    up[up_count].state := head.answer;
  else
    up[up_count].kind := UpAcknowledge;
    undefine up[up_count].state;
  end;
  up[up_count].entry := head.message.entry;
  up_count := up_count + 1;
  clear_head();
end;

-- ---------------------------------------------------------------------------
-- Link state and proxy reset
-- ---------------------------------------------------------------------------

rule "chiplet lowers link_up"
  !proxy_up & link_up
==>
begin
  link_up := false;
  link_low_seen := true;
end;

rule "chiplet raises link_up"
  !link_up &
  (!CHIPLET_DROPS_BEFORE_UP |
   forall x : Line do
     chiplet[x].state = Invalid & chiplet[x].fill = NoFill &
     chiplet[x].write_back = NoWriteBack
   end)
==>
begin
  link_up := true;
end;

rule "proxy finishes initialization"
  proxy_mode = ProxyInitializing &
  (!PROXY_WAITS_FOR_LINK_DOWN | link_low_seen)
==>
begin
  proxy_mode := ProxyRunning;
  proxy_up := true;
end;

-- The home agent drops the snoops that the reset discarded. How it learns
-- of the reset is outside the proxy.
rule "proxy reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].kind = RequestNotice then
        notice_gone(queue[i].line);
      end;
    end;
  end;
  for x : Line do
    if home[x].snoop = SnoopAccepted then
      home[x].snoop := SnoopIdle;
      undefine home[x].invalidating;
      undefine home[x].ahead;
    end;
  end;
  undefine queue;
  queue_count := 0;
  clear_way();
  for i : EbIndex do
    clear_eb(i);
  end;
  for e : EntryIndex do
    clear_entry(e);
  end;
  clear_response();
  undefine down;
  down_count := 0;
  undefine up;
  up_count := 0;
  clear_head();
  proxy_mode := ProxyInitializing;
  proxy_up := false;
  link_low_seen := !link_up;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

-- Safety is asserted where a snoop is answered, memory is read, a message
-- arrives or an entry changes. Deadlock freedom is the return to an idle
-- proxy from every state.

liveness "deadlock: every request completes"
  queue_count = 0 & down_count = 0 & up_count = 0 & !head.valid &
  !response.valid &
  (forall e : EntryIndex do !tracker[e].valid end) &
  (forall i : EbIndex do !eb[i].valid end) &
  (forall x : Line do
     home[x].snoop = SnoopIdle & home[x].notice_count = 0 &
     chiplet[x].fill = NoFill & chiplet[x].write_back = NoWriteBack
   end);
