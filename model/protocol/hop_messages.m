-- Tamarisk-HOP message model: requesters, both rings, tracker, slice and rst_n

const
  REQUESTERS      : 2;
  TXNS            : 2;
  WIDE_REQUESTERS : 1;
  REQUESTS        : 2;
  LINES           : 2;
  HALF_ENTRIES    : 1;
  SLICE_SLOTS     : 2;
  RING_SLOTS      : 3;
  DATA_SLOTS      : 4;
  RESETS          : 0;

  -- Stamps and bounce counts are cut to two bits. With four stamp values the
  -- counter comes round after four new requests, so wrap cases come early.
  STAMP_MOD       : 4;
  BOUNCE_MAX      : 2;
  ESCALATE_AT     : 1;

  -- Ring rules added after the counterexamples, false gives the old rule
  RESEND_SAME_RING      : true;
  DATA_IN_ORDER         : true;
  RETURN_PASSED_REQUEST : true;

  -- Broken rule for the self-test only
  DISPLACE_ISSUED       : false;

type
  requester_t : 0 .. REQUESTERS - 1;
  txn_t       : 0 .. TXNS - 1;
  line_t      : 0 .. LINES - 1;
  ring_t      : 0 .. 1;
  entry_t     : 0 .. 2 * HALF_ENTRIES - 1;
  slot_t      : 0 .. SLICE_SLOTS - 1;
  beat_t      : 0 .. 1;
  stamp_t     : 0 .. STAMP_MOD - 1;
  age_t       : 0 .. STAMP_MOD;
  bounce_t    : 0 .. BOUNCE_MAX;
  write_id_t  : 0 .. REQUESTERS * REQUESTS - 1;
  made_t      : 0 .. REQUESTS;

  flit_kind_t : enum { FlitRequest, FlitData };

  flit_t : record
    kind      : flit_kind_t;
    requester : requester_t;
    txn       : txn_t;
    line      : line_t;
    write     : boolean;
    stamped   : boolean;
    stamp     : stamp_t;
    bounces   : bounce_t;
    write_id  : write_id_t;
    beat      : beat_t;
  end;

  ring_queue_t : record
    count : 0 .. RING_SLOTS;
    flit  : array [0 .. RING_SLOTS - 1] of flit_t;
  end;

  data_queue_t : record
    count : 0 .. DATA_SLOTS;
    flit  : array [0 .. DATA_SLOTS - 1] of flit_t;
  end;

  mail_kind_t : enum { MailNone, MailRetry, MailReturned, MailDone, MailReadData };

  mail_t : record
    kind    : mail_kind_t;
    stamped : boolean;
    stamp   : stamp_t;
    bounces : bounce_t;
  end;

  txn_phase_t : enum { TxnIdle, TxnOpen, TxnResend };

  txn_state_t : record
    phase    : txn_phase_t;
    ring     : ring_t;
    line     : line_t;
    write    : boolean;
    write_id : write_id_t;
    stamped  : boolean;
    stamp    : stamp_t;
    bounces  : bounce_t;
  end;

  requester_state_t : record
    made : made_t;
    txn  : array [txn_t] of txn_state_t;
  end;

  entry_phase_t : enum { Free, Data, Ready, Issued, Respond };
  response_t    : enum { ResponseDone, ResponseRetry };

  entry_state_t : record
    phase     : entry_phase_t;
    line      : line_t;
    stamp     : stamp_t;
    age       : age_t;
    bounces   : bounce_t;
    requester : requester_t;
    txn       : txn_t;
    write     : boolean;
    write_id  : write_id_t;
    stored    : array [beat_t] of boolean;
    response  : response_t;
  end;

  word_t : record
    write_id : write_id_t;
    beat     : beat_t;
  end;

  beat_token_t : record
    entry : entry_t;
    epoch : boolean;
    beat  : beat_t;
    word  : word_t;
  end;

  write_queue_t : record
    count : 0 .. 2;
    token : array [beat_t] of beat_token_t;
  end;

  reservation_t : record
    valid     : boolean;
    requester : requester_t;
    txn       : txn_t;
  end;

  home_phase_t : enum { Running, InReset, FlushWaitLow, FlushRequest, FlushWaitFall };

  slice_slot_t : record
    valid     : boolean;
    entry     : entry_t;
    epoch     : boolean;
    line      : line_t;
    write     : boolean;
    write_id  : write_id_t;
    beats     : 0 .. 2;
  end;

  owner_t : record
    valid     : boolean;
    requester : requester_t;
    txn       : txn_t;
  end;

var
  -- requesters and the rings
  requester  : array [requester_t] of requester_state_t;
  data_queue : array [requester_t] of array [ring_t] of data_queue_t;
  ring       : array [ring_t] of ring_queue_t;
  mail       : array [requester_t] of array [txn_t] of mail_t;

  -- home
  phase        : home_phase_t;
  enabled      : boolean;
  epoch        : boolean;
  stamp_next   : stamp_t;
  tracker      : array [entry_t] of entry_state_t;
  bank         : array [entry_t] of array [beat_t] of word_t;
  reservation  : array [ring_t] of reservation_t;
  request_port : record valid : boolean; entry : entry_t; end;
  write_queue  : array [ring_t] of write_queue_t;
  flush_req    : boolean;
  flush_drops  : boolean;
  resets       : 0 .. RESETS;

  -- slice
  slice     : array [slot_t] of slice_slot_t;
  flush_ack : boolean;

  -- latest accepted request of each line
  owner : array [line_t] of owner_t;


-- Helpers

function HalfOf(e : entry_t) : ring_t;
begin
  return e / HALF_ENTRIES;
end;

-- A lookup's age counts from the stamp counter's next value. An entry keeps
-- its own age, which stops at STAMP_MOD once the counter has come round.
function LookupAge(stamp : stamp_t) : age_t;
begin
  return (stamp_next + STAMP_MOD - stamp) % STAMP_MOD;
end;

function Escalated(bounces : bounce_t) : boolean;
begin
  return bounces >= ESCALATE_AT;
end;

-- A0 rule without the tie-breaks
function Beats(a_age : age_t; a_bounces : bounce_t;
               b_age : age_t; b_bounces : bounce_t) : boolean;
begin
  if a_age > b_age then return true; end;
  if a_age < b_age then return false; end;
  return Escalated(a_bounces) & !Escalated(b_bounces);
end;

function Bump(bounces : bounce_t) : bounce_t;
begin
  if bounces = BOUNCE_MAX then return BOUNCE_MAX; end;
  return bounces + 1;
end;

function Live(e : entry_t) : boolean;
begin
  return tracker[e].phase = Data | tracker[e].phase = Ready | tracker[e].phase = Issued;
end;

procedure RingPush(var queue : ring_queue_t; flit : flit_t);
begin
  assert queue.count < RING_SLOTS "ring lane overflow";
  queue.flit[queue.count] := flit;
  queue.count := queue.count + 1;
end;

procedure RingPop(var queue : ring_queue_t);
begin
  for i : 0 .. RING_SLOTS - 2 do
    if i + 1 < queue.count then
      queue.flit[i] := queue.flit[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.flit[queue.count];
end;

procedure DataPush(var queue : data_queue_t; flit : flit_t);
begin
  assert queue.count < DATA_SLOTS "data queue overflow";
  queue.flit[queue.count] := flit;
  queue.count := queue.count + 1;
end;

procedure DataPop(var queue : data_queue_t);
begin
  for i : 0 .. DATA_SLOTS - 2 do
    if i + 1 < queue.count then
      queue.flit[i] := queue.flit[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.flit[queue.count];
end;

-- Data flits follow their request on its ring. With the in-order rule they
-- leave right behind it, otherwise they wait in the requester's data queue
-- and may be overtaken by the requester's later requests.
procedure SendData(r : requester_t; g : ring_t; request : flit_t);
var flit : flit_t;
begin
  flit := request;
  flit.kind := FlitData;
  undefine flit.line;
  undefine flit.write;
  undefine flit.stamped;
  undefine flit.stamp;
  undefine flit.bounces;
  for b : beat_t do
    flit.beat := b;
    if DATA_IN_ORDER then
      RingPush(ring[g], flit);
    else
      DataPush(data_queue[r][g], flit);
    end;
  end;
end;

function Room(r : requester_t; g : ring_t; write : boolean) : boolean;
begin
  if !write then return ring[g].count < RING_SLOTS; end;
  if DATA_IN_ORDER then return ring[g].count <= RING_SLOTS - 3; end;
  return ring[g].count < RING_SLOTS & data_queue[r][g].count <= DATA_SLOTS - 2;
end;

-- Every transaction has at most one message on its way back.
procedure Post(r : requester_t; t : txn_t; kind : mail_kind_t;
               stamped : boolean; stamp : stamp_t; bounces : bounce_t);
begin
  assert mail[r][t].kind = MailNone "second message in flight for one transaction";
  mail[r][t].kind := kind;
  if kind = MailRetry | kind = MailReturned then
    mail[r][t].stamped := stamped;
    if stamped then mail[r][t].stamp := stamp; end;
    mail[r][t].bounces := bounces;
  end;
end;

procedure FreeEntry(e : entry_t);
begin
  undefine tracker[e];
  tracker[e].phase := Free;
  undefine bank[e];
end;


-- Tracker decision

procedure Bounce(flit : flit_t);
begin
  Post(flit.requester, flit.txn, MailRetry, true, flit.stamp, Bump(flit.bounces));
end;

function FreeIn(half : ring_t) : boolean;
begin
  return exists e : entry_t do HalfOf(e) = half & tracker[e].phase = Free end;
end;

function FreeCount(half : ring_t) : 0 .. HALF_ENTRIES;
var count : 0 .. HALF_ENTRIES;
begin
  count := 0;
  for e : entry_t do
    if HalfOf(e) = half & tracker[e].phase = Free then count := count + 1; end;
  end;
  return count;
end;

-- A reserved half keeps its last free entry for the owner
function MayTake(half : ring_t; flit : flit_t) : boolean;
begin
  if !FreeIn(half) then return false; end;
  if !reservation[half].valid then return true; end;
  if reservation[half].requester = flit.requester & reservation[half].txn = flit.txn then return true; end;
  return FreeCount(half) >= 2;
end;

procedure Allocate(half : ring_t; flit : flit_t);
var chosen : entry_t; found : boolean;
begin
  found := false;
  for e : entry_t do
    if !found & HalfOf(e) = half & tracker[e].phase = Free then
      chosen := e;
      found := true;
    end;
  end;

  undefine tracker[chosen];
  tracker[chosen].line := flit.line;
  tracker[chosen].stamp := flit.stamp;
  tracker[chosen].age := LookupAge(flit.stamp);
  tracker[chosen].bounces := flit.bounces;
  tracker[chosen].requester := flit.requester;
  tracker[chosen].txn := flit.txn;
  tracker[chosen].write := flit.write;
  if flit.write then
    tracker[chosen].phase := Data;
    tracker[chosen].write_id := flit.write_id;
    tracker[chosen].stored[0] := false;
    tracker[chosen].stored[1] := false;
  else
    tracker[chosen].phase := Ready;
  end;

  if reservation[half].valid then
    if reservation[half].requester = flit.requester & reservation[half].txn = flit.txn then
      cover "reservation honoured" true;
      undefine reservation[half];
      reservation[half].valid := false;
    end;
  end;

  owner[flit.line].valid := true;
  owner[flit.line].requester := flit.requester;
  owner[flit.line].txn := flit.txn;
end;

procedure NoEntry(half : ring_t; flit : flit_t);
begin
  if Escalated(flit.bounces) & !FreeIn(half) & !reservation[half].valid then
    cover "half reserved" true;
    reservation[half].valid := true;
    reservation[half].requester := flit.requester;
    reservation[half].txn := flit.txn;
  end;
  Bounce(flit);
end;

procedure Displace(e : entry_t);
begin
  assert tracker[e].phase != Issued "Issued entry displaced";
  cover "entry displaced" true;
  tracker[e].phase := Respond;
  tracker[e].response := ResponseRetry;
  tracker[e].bounces := Bump(tracker[e].bounces);
  undefine tracker[e].stored;
  undefine tracker[e].write_id;
  undefine tracker[e].age;
end;

-- Steps 2 to 5 for a lookup that is not beaten by the other lookup
procedure Lookup(half : ring_t; flit : flit_t);
var hit : entry_t; found : boolean;
begin
  found := false;
  for e : entry_t do
    if Live(e) then
      if tracker[e].line = flit.line then
        assert !found "two live entries for one line";
        hit := e;
        found := true;
      end;
    end;
  end;

  if !found then
    if MayTake(half, flit) then
      Allocate(half, flit);
    else
      NoEntry(half, flit);
    end;
    return;
  end;

  if tracker[hit].phase = Issued & !DISPLACE_ISSUED then
    Bounce(flit);
    return;
  end;

  -- equal age goes to the waiting entry
  if !Beats(LookupAge(flit.stamp), flit.bounces, tracker[hit].age, tracker[hit].bounces) then
    Bounce(flit);
    return;
  end;

  if MayTake(half, flit) then
    Allocate(half, flit);
    Displace(hit);
  else
    NoEntry(half, flit);
  end;
end;

-- Every live entry ages with each stamp given
procedure StampFlit(var flit : flit_t);
begin
  if !flit.stamped then
    flit.stamped := true;
    flit.stamp := stamp_next;
    stamp_next := (stamp_next + 1) % STAMP_MOD;
    for e : entry_t do
      if Live(e) & tracker[e].age < STAMP_MOD then
        tracker[e].age := tracker[e].age + 1;
      end;
    end;
  end;
end;

-- A request that passes a disabled or resetting stop comes back to its
-- requester, which sends it again. Under the old rule it goes round the
-- ring and reaches the home again.
procedure PassRequest(g : ring_t; flit : flit_t);
begin
  if RETURN_PASSED_REQUEST then
    Post(flit.requester, flit.txn, MailReturned, flit.stamped, flit.stamp, flit.bounces);
  else
    RingPush(ring[g], flit);
  end;
end;

procedure ClearHome();
begin
  undefine tracker;
  for e : entry_t do tracker[e].phase := Free; end;
  undefine bank;
  for g : ring_t do
    undefine reservation[g];
    reservation[g].valid := false;
    undefine write_queue[g];
    write_queue[g].count := 0;
  end;
  undefine request_port;
  request_port.valid := false;
  stamp_next := 0;
  flush_req := false;
end;


startstate
begin
  undefine requester;
  undefine data_queue;
  undefine ring;
  undefine mail;
  for r : requester_t do
    requester[r].made := 0;
    for t : txn_t do
      requester[r].txn[t].phase := TxnIdle;
      mail[r][t].kind := MailNone;
    end;
    for g : ring_t do data_queue[r][g].count := 0; end;
  end;
  for g : ring_t do ring[g].count := 0; end;

  ClearHome();
  phase := Running;
  enabled := true;
  epoch := false;
  resets := 0;
  flush_drops := false;

  undefine slice;
  for s : slot_t do slice[s].valid := false; end;
  flush_ack := false;

  undefine owner;
  for l : line_t do owner[l].valid := false; end;
end;


-- Requesters

ruleset r : requester_t; t : txn_t; l : line_t; w : boolean do
  rule "requester sends a new request"
    requester[r].made < REQUESTS
    & (r < WIDE_REQUESTERS | t = 0)
    & requester[r].txn[t].phase = TxnIdle
    & Room(r, r % 2, w)
  ==>
  var flit : flit_t; g : ring_t;
  begin
    g := r % 2;
    undefine flit;
    flit.kind := FlitRequest;
    flit.requester := r;
    flit.txn := t;
    flit.line := l;
    flit.write := w;
    flit.stamped := false;
    flit.bounces := 0;
    if w then flit.write_id := r * REQUESTS + requester[r].made; end;
    RingPush(ring[g], flit);

    requester[r].txn[t].phase := TxnOpen;
    requester[r].txn[t].ring := g;
    requester[r].txn[t].line := l;
    requester[r].txn[t].write := w;
    if w then
      requester[r].txn[t].write_id := flit.write_id;
      SendData(r, g, flit);
    end;
    requester[r].made := requester[r].made + 1;
  end;
end;

ruleset r : requester_t; t : txn_t; g : ring_t do
  rule "requester sends a request again"
    requester[r].txn[t].phase = TxnResend
    & (!RESEND_SAME_RING | g = requester[r].txn[t].ring)
    & Room(r, g, requester[r].txn[t].write)
  ==>
  var flit : flit_t;
  begin
    alias txn : requester[r].txn[t] do
      undefine flit;
      flit.kind := FlitRequest;
      flit.requester := r;
      flit.txn := t;
      flit.line := txn.line;
      flit.write := txn.write;
      flit.stamped := txn.stamped;
      if txn.stamped then flit.stamp := txn.stamp; end;
      flit.bounces := txn.bounces;
      if txn.write then flit.write_id := txn.write_id; end;
      RingPush(ring[g], flit);

      txn.phase := TxnOpen;
      txn.ring := g;
      undefine txn.stamped;
      undefine txn.stamp;
      undefine txn.bounces;

      if txn.write then
        SendData(r, g, flit);
      end;
    end;
  end;
end;

ruleset r : requester_t; g : ring_t do
  rule "requester sends a data flit"
    data_queue[r][g].count > 0 & ring[g].count < RING_SLOTS
  ==>
  begin
    RingPush(ring[g], data_queue[r][g].flit[0]);
    DataPop(data_queue[r][g]);
  end;
end;

ruleset r : requester_t; t : txn_t do
  rule "requester takes a message"
    mail[r][t].kind != MailNone
  ==>
  begin
    alias txn : requester[r].txn[t]; box : mail[r][t] do
      assert txn.phase = TxnOpen "message for a transaction that is not open";
      switch box.kind
      case MailRetry, MailReturned:
        txn.phase := TxnResend;
        txn.stamped := box.stamped;
        if box.stamped then txn.stamp := box.stamp; end;
        txn.bounces := box.bounces;
      case MailDone:
        assert txn.write "write done for a read";
        undefine txn;
        txn.phase := TxnIdle;
      case MailReadData:
        assert !txn.write "read data for a write";
        undefine txn;
        txn.phase := TxnIdle;
      end;
      undefine box;
      box.kind := MailNone;
    end;
  end;
end;


-- Home: ring heads

ruleset g : ring_t do
  rule "home takes a request"
    ring[g].count > 0 & ring[g].flit[0].kind = FlitRequest
  ==>
  var flit : flit_t;
  begin
    flit := ring[g].flit[0];
    RingPop(ring[g]);
    if phase = InReset | !enabled then
      PassRequest(g, flit);
    elsif phase != Running then
      StampFlit(flit);
      Bounce(flit);
    else
      StampFlit(flit);
      Lookup(g, flit);
    end;
  end;

  rule "home takes a data flit"
    ring[g].count > 0 & ring[g].flit[0].kind = FlitData
  ==>
  var flit : flit_t; hit : entry_t; found : boolean;
  begin
    flit := ring[g].flit[0];
    RingPop(ring[g]);
    found := false;
    if phase != InReset then
      for e : entry_t do
        if HalfOf(e) = g & tracker[e].phase = Data then
          if tracker[e].requester = flit.requester & tracker[e].txn = flit.txn
             & !tracker[e].stored[flit.beat] then
            hit := e;
            found := true;
          end;
        end;
      end;
    end;

    -- an unmatched flit goes back to its source, which removes it
    if found then
      bank[hit][flit.beat].write_id := flit.write_id;
      bank[hit][flit.beat].beat := flit.beat;
      tracker[hit].stored[flit.beat] := true;
      if tracker[hit].stored[0] & tracker[hit].stored[1] then
        tracker[hit].phase := Ready;
        undefine tracker[hit].stored;
      end;
    end;
  end;
end;

-- Lookups for one line in the same cycle: the loser by the A0 rule is
-- bounced, and a tie goes to CW. Lookups for different lines do not
-- interact, so the two single rules above cover them.
rule "home takes two requests for one line"
  ring[0].count > 0 & ring[1].count > 0
  & ring[0].flit[0].kind = FlitRequest & ring[1].flit[0].kind = FlitRequest
  & phase = Running & enabled
  & ring[0].flit[0].line = ring[1].flit[0].line
==>
var cw : flit_t; ccw : flit_t;
begin
  cw := ring[0].flit[0];
  ccw := ring[1].flit[0];
  RingPop(ring[0]);
  RingPop(ring[1]);
  StampFlit(cw);
  StampFlit(ccw);
  cover "two lookups for one line" true;

  if Beats(LookupAge(ccw.stamp), ccw.bounces, LookupAge(cw.stamp), cw.bounces) then
    Bounce(cw);
    Lookup(1, ccw);
  else
    Bounce(ccw);
    Lookup(0, cw);
  end;
end;


-- Home: arbiter, responses, stop enable

ruleset e : entry_t do
  rule "arbiter issues an entry"
    phase = Running & tracker[e].phase = Ready & !request_port.valid
    & (!tracker[e].write | write_queue[HalfOf(e)].count = 0)
  ==>
  begin
    tracker[e].phase := Issued;
    request_port.valid := true;
    request_port.entry := e;
    if tracker[e].write then
      alias queue : write_queue[HalfOf(e)] do
        for b : beat_t do
          queue.token[b].entry := e;
          queue.token[b].epoch := epoch;
          queue.token[b].beat := b;
          queue.token[b].word := bank[e][b];
        end;
        queue.count := 2;
      end;
    end;
  end;

  rule "home injects a response"
    tracker[e].phase = Respond
  ==>
  begin
    alias entry : tracker[e] do
      if entry.response = ResponseDone then
        Post(entry.requester, entry.txn, MailDone, false, 0, 0);
      else
        Post(entry.requester, entry.txn, MailRetry, true, entry.stamp, entry.bounces);
      end;
    end;
    FreeEntry(e);
  end;
end;

rule "software enables the stops"
  phase != InReset & !enabled
==>
begin
  enabled := true;
end;


-- Home: rst_n and the slice flush

rule "rst_n asserted"
  resets < RESETS & phase = Running
==>
begin
  resets := resets + 1;
  ClearHome();
  phase := InReset;
  enabled := false;
end;

rule "rst_n released"
  phase = InReset
==>
begin
  epoch := !epoch;
  phase := FlushWaitLow;
end;

rule "home raises the flush request"
  phase = FlushWaitLow & !flush_ack
==>
begin
  flush_req := true;
  phase := FlushRequest;
end;

rule "home lowers the flush request"
  phase = FlushRequest & flush_ack
==>
begin
  flush_req := false;
  phase := FlushWaitFall;
end;

rule "flush complete"
  phase = FlushWaitFall & !flush_ack
==>
begin
  phase := Running;
end;


-- Slice

ruleset s : slot_t do
  rule "slice takes a request"
    request_port.valid & phase != InReset & !slice[s].valid
    & forall other : slot_t do other < s -> slice[other].valid end
  ==>
  var e : entry_t;
  begin
    e := request_port.entry;
    assert tracker[e].phase = Issued "request port holds an entry that is not Issued";
    for other : slot_t do
      if slice[other].valid then
        assert slice[other].line != tracker[e].line "two requests for one line at the slice";
      end;
    end;
    assert owner[tracker[e].line].valid
           & owner[tracker[e].line].requester = tracker[e].requester
           & owner[tracker[e].line].txn = tracker[e].txn
           "slice request is not the latest accepted request of its line";

    slice[s].valid := true;
    slice[s].entry := e;
    slice[s].epoch := epoch;
    slice[s].line := tracker[e].line;
    slice[s].write := tracker[e].write;
    if tracker[e].write then slice[s].write_id := tracker[e].write_id; end;
    slice[s].beats := 0;
    undefine request_port;
    request_port.valid := false;
  end;

  rule "slice takes a write beat"
    phase != InReset & slice[s].valid & slice[s].write & slice[s].beats < 2
    & write_queue[HalfOf(slice[s].entry)].count > 0
    & write_queue[HalfOf(slice[s].entry)].token[0].entry = slice[s].entry
    & write_queue[HalfOf(slice[s].entry)].token[0].epoch = slice[s].epoch
  ==>
  begin
    alias queue : write_queue[HalfOf(slice[s].entry)] do
      assert queue.token[0].beat = slice[s].beats "write beats out of order";
      assert queue.token[0].word.beat = queue.token[0].beat "write beat read from the wrong word";
      assert queue.token[0].word.write_id = slice[s].write_id "write beat carries another write's data";
      slice[s].beats := slice[s].beats + 1;
      queue.token[0] := queue.token[1];
      undefine queue.token[1];
      queue.count := queue.count - 1;
    end;
  end;

  -- The completion port is always ready, so the home takes the answer at once.
  ruleset retry : boolean do
    rule "slice answers"
      phase != InReset & slice[s].valid & (!slice[s].write | slice[s].beats = 2)
    ==>
    var e : entry_t;
    begin
      e := slice[s].entry;
      if phase != Running then
        flush_drops := true;
      else
        assert slice[s].epoch = epoch & tracker[e].phase = Issued "stale completion in normal operation";
        if retry then
          cover "slice retry" true;
          tracker[e].phase := Ready;
        elsif tracker[e].write then
          tracker[e].phase := Respond;
          undefine tracker[e].age;
          tracker[e].response := ResponseDone;
          undefine tracker[e].write_id;
          undefine bank[e];
        else
          Post(tracker[e].requester, tracker[e].txn, MailReadData, false, 0, 0);
          FreeEntry(e);
        end;
      end;
      undefine slice[s];
      slice[s].valid := false;
    end;
  end;

  rule "slice discards for the flush"
    flush_req & slice[s].valid
  ==>
  begin
    undefine slice[s];
    slice[s].valid := false;
  end;
end;

rule "slice raises the flush acknowledge"
  flush_req & !flush_ack & forall s : slot_t do !slice[s].valid end
==>
begin
  flush_ack := true;
end;

rule "slice lowers the flush acknowledge"
  !flush_req & flush_ack
==>
begin
  flush_ack := false;
end;


-- Ownership

invariant "one live entry per line"
  forall e : entry_t do forall f : entry_t do
    (e != f & Live(e) & Live(f)) -> tracker[e].line != tracker[f].line
  end end;

invariant "request port holds an Issued entry"
  request_port.valid -> tracker[request_port.entry].phase = Issued;

invariant "slice works only on Issued entries"
  forall s : slot_t do
    (slice[s].valid & phase = Running & slice[s].epoch = epoch)
      -> tracker[slice[s].entry].phase = Issued
  end;

invariant "write beats belong to Issued writes"
  forall g : ring_t do forall b : beat_t do
    b < write_queue[g].count
      -> (tracker[write_queue[g].token[b].entry].phase = Issued
          & tracker[write_queue[g].token[b].entry].write)
  end end;

invariant "a reservation names a transaction that is waiting"
  forall g : ring_t do
    reservation[g].valid
      -> requester[reservation[g].requester].txn[reservation[g].txn].phase != TxnIdle
  end;


-- Coverage that needs a reset
cover "completion dropped during the flush" RESETS = 0 | flush_drops;


-- Progress

liveness "the home can drain"
  forall e : entry_t do tracker[e].phase = Free end
  & forall g : ring_t do !reservation[g].valid & ring[g].count = 0 end
  & !request_port.valid
  & forall s : slot_t do !slice[s].valid end;

liveness "every request can finish"
  resets > 0
  | forall r : requester_t do forall t : txn_t do
      requester[r].txn[t].phase = TxnIdle
    end end;
