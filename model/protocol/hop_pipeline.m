-- Tamarisk-HOP tracker pipeline, one rule firing per clk cycle

const
  TXNS            : 2;
  WIDE_REQUESTERS : 1;
  CW_REQUESTS     : 2;
  CCW_REQUESTS    : 1;
  LINES           : 1;
  HALF_ENTRIES    : 1;
  SLICE_SLOTS     : 1;
  WRITE_QUEUE     : 2;
  READ_QUEUE      : 2;

  -- Stamps are three bits, so the counter comes round after eight stamps
  -- and an entry reaches the wrap after a few requests. The bounce count is
  -- one bit and saturates at the escalation threshold.
  STAMP_MOD       : 8;
  BOUNCE_MAX      : 1;
  ESCALATE_AT     : 1;

  -- The counter may skip this many values just before it stamps a request.
  -- A skip stands for stamps given to requests for other lines, and lets
  -- three live stamps of one line span the whole range (0, 3, 6).
  SKIP            : 2;

  CHECK_PROGRESS  : true;

  -- Broken rule for the self-test only
  LOOKUP_MISSES_SELECTION : false;

type
  ring_t     : 0 .. 1;
  txn_t      : 0 .. TXNS - 1;
  line_t     : 0 .. LINES - 1;
  entry_t    : 0 .. 2 * HALF_ENTRIES - 1;
  index_t    : 0 .. HALF_ENTRIES - 1;
  slot_t     : 0 .. SLICE_SLOTS - 1;
  beat_t     : 0 .. 1;
  stamp_t    : 0 .. STAMP_MOD - 1;
  age_t      : 0 .. STAMP_MOD;
  bounce_t   : 0 .. BOUNCE_MAX;
  write_id_t : 0 .. CW_REQUESTS - 1;
  send_t     : 0 .. TXNS + 2 * LINES + 1;
  event_t    : 0 .. 3 * SLICE_SLOTS;

  request_t : record
    valid    : boolean;
    txn      : txn_t;
    line     : line_t;
    write    : boolean;
    write_id : write_id_t;
    stamped  : boolean;
    stamp    : stamp_t;
    bounces  : bounce_t;
  end;

  data_flit_t : record
    valid    : boolean;
    txn      : txn_t;
    beat     : beat_t;
    write_id : write_id_t;
  end;

  -- The match against the entries as they stood at the start of cycle 1 is
  -- kept with the flit instead of a registered copy of the entries. Both
  -- give the same result in cycle 2.
  data_stage_t : record
    flit  : data_flit_t;
    hit   : boolean;
    entry : entry_t;
  end;

  entry_phase_t : enum { Free, Data, Ready, Issued, Respond };
  response_t    : enum { ResponseDone, ResponseRetry };

  entry_state_t : record
    phase    : entry_phase_t;
    line     : line_t;
    stamp    : stamp_t;
    age      : age_t;
    bounces  : bounce_t;
    txn      : txn_t;
    write    : boolean;
    write_id : write_id_t;
    stored   : array [beat_t] of boolean;
    response : response_t;
  end;

  tracker_t : array [entry_t] of entry_state_t;

  word_t : record
    write_id : write_id_t;
    beat     : beat_t;
  end;

  token_phase_t : enum { TokenWaiting, TokenReading, TokenLoaded };

  token_t : record
    phase : token_phase_t;
    entry : entry_t;
    beat  : beat_t;
    word  : word_t;
  end;

  write_queue_t : record
    count : 0 .. WRITE_QUEUE;
    token : array [0 .. WRITE_QUEUE - 1] of token_t;
  end;

  read_flit_t : record
    txn  : txn_t;
    beat : beat_t;
  end;

  read_queue_t : record
    count : 0 .. READ_QUEUE;
    flit  : array [0 .. READ_QUEUE - 1] of read_flit_t;
  end;

  reservation_t : record
    valid : boolean;
    txn   : txn_t;
  end;

  txn_phase_t : enum { TxnIdle, TxnOpen, TxnResend };

  txn_state_t : record
    phase    : txn_phase_t;
    line     : line_t;
    write    : boolean;
    write_id : write_id_t;
    stamped  : boolean;
    stamp    : stamp_t;
    bounces  : bounce_t;
  end;

  requester_t : record
    made       : 0 .. CW_REQUESTS;
    txn        : array [txn_t] of txn_state_t;
    data_count : 0 .. 2;
    data_txn   : txn_t;
    data_id    : write_id_t;
    data_wait  : 0 .. 1;
  end;

  slice_slot_t : record
    valid    : boolean;
    entry    : entry_t;
    line     : line_t;
    write    : boolean;
    write_id : write_id_t;
    beats    : 0 .. 2;
    sent     : 0 .. 2;
  end;

  outcome_t : record
    bounce   : boolean;
    allocate : boolean;
    displace : boolean;
    victim   : entry_t;
    reserve  : boolean;
  end;

var
  -- one requester on each ring, requester g on ring g
  requester : array [ring_t] of requester_t;

  -- values on the ring input ports in this cycle
  driven       : boolean;
  port_request : array [ring_t] of request_t;
  port_data    : array [ring_t] of data_flit_t;
  skip         : boolean;

  -- request lane: input register (cycle 1) and lookup register (cycle 2)
  lane_input  : array [ring_t] of request_t;
  lane_lookup : array [ring_t] of request_t;

  -- data lane: cycle 1 and cycle 2
  data_input : array [ring_t] of data_flit_t;
  data_match : array [ring_t] of data_stage_t;

  stamp_next   : stamp_t;
  tracker      : tracker_t;
  bank         : array [entry_t] of array [beat_t] of word_t;
  reservation  : array [ring_t] of reservation_t;
  last_half    : ring_t;
  last_index   : array [ring_t] of index_t;
  request_port : record valid : boolean; entry : entry_t; end;
  write_queue  : array [ring_t] of write_queue_t;
  read_queue   : array [ring_t] of read_queue_t;

  slice  : array [slot_t] of slice_slot_t;
  answer : record valid : boolean; entry : entry_t; kind : 0 .. 2; beat : beat_t; end;

  -- latest accepted request of each line
  owner : array [line_t] of record valid : boolean; ring : ring_t; txn : txn_t; end;


-- Ordering

-- Stamps are kept relative to the counter, so a lookup's age is the
-- distance from its stamp up to 0. An entry keeps its own age, which stops
-- at STAMP_MOD once the counter has come round.
function LookupAge(stamp : stamp_t) : age_t;
begin
  return (STAMP_MOD - stamp) % STAMP_MOD;
end;

function Escalated(bounces : bounce_t) : boolean;
begin
  return bounces >= ESCALATE_AT;
end;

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

function HalfOf(e : entry_t) : ring_t;
begin
  return e / HALF_ENTRIES;
end;

function Waiting(phase : entry_phase_t) : boolean;
begin
  return phase = Data | phase = Ready;
end;

function Live(phase : entry_phase_t) : boolean;
begin
  return phase = Data | phase = Ready | phase = Issued;
end;

-- A reserved half keeps its last free entry for the owner
function MayTake(before : tracker_t; half : ring_t; txn : txn_t) : boolean;
var free : 0 .. HALF_ENTRIES;
begin
  free := 0;
  for e : entry_t do
    if HalfOf(e) = half & before[e].phase = Free then free := free + 1; end;
  end;
  if free = 0 then return false; end;
  return !reservation[half].valid | reservation[half].txn = txn | free >= 2;
end;


-- Slice arbiter: escalated first, halves alternate, round robin in a half

function Candidate(before : tracker_t; e : entry_t; port_free : boolean) : boolean;
begin
  if !port_free | before[e].phase != Ready then return false; end;
  if before[e].write then
    return write_queue[HalfOf(e)].count <= WRITE_QUEUE - 2;
  end;
  return true;
end;

function Pick(before : tracker_t; port_free : boolean; escalated_only : boolean;
              half : ring_t) : entry_t;
var e : entry_t;
begin
  for step : 1 .. HALF_ENTRIES do
    e := half * HALF_ENTRIES + (last_index[half] + step) % HALF_ENTRIES;
    if Candidate(before, e, port_free) then
      if !escalated_only | Escalated(before[e].bounces) then return e; end;
    end;
  end;
  error "no candidate in this half";
end;

function HalfHas(before : tracker_t; port_free : boolean; escalated_only : boolean;
                 half : ring_t) : boolean;
begin
  return exists e : entry_t do
    HalfOf(e) = half & Candidate(before, e, port_free)
    & (!escalated_only | Escalated(before[e].bounces))
  end;
end;


-- Tracker decision in the order of its five steps

procedure Decide(before : tracker_t; selected : boolean; chosen : entry_t;
                 half : ring_t; lookup : request_t; other : request_t;
                 var outcome : outcome_t);
var hit : entry_t; found : boolean; issued : boolean; free : boolean; may : boolean;
begin
  undefine outcome;
  outcome.bounce := false;
  outcome.allocate := false;
  outcome.displace := false;
  outcome.reserve := false;

  -- step 1
  if other.valid & other.line = lookup.line then
    if half = 0 then
      if Beats(LookupAge(other.stamp), other.bounces, LookupAge(lookup.stamp), lookup.bounces) then
        outcome.bounce := true;
        return;
      end;
    else
      if !Beats(LookupAge(lookup.stamp), lookup.bounces, LookupAge(other.stamp), other.bounces) then
        outcome.bounce := true;
        return;
      end;
    end;
  end;

  found := false;
  for e : entry_t do
    if Live(before[e].phase) then
      if before[e].line = lookup.line then
        hit := e;
        found := true;
      end;
    end;
  end;

  free := exists e : entry_t do HalfOf(e) = half & before[e].phase = Free end;
  may := MayTake(before, half, lookup.txn);

  if found then
    issued := before[hit].phase = Issued;
    if selected & !LOOKUP_MISSES_SELECTION then
      issued := issued | chosen = hit;
    end;

    -- step 2
    if issued then
      outcome.bounce := true;
      return;
    end;

    -- step 3, with equal age going to the entry
    if !Beats(LookupAge(lookup.stamp), lookup.bounces, before[hit].age, before[hit].bounces) then
      outcome.bounce := true;
      return;
    end;
  end;

  -- steps 4 and 5
  if may then
    outcome.allocate := true;
    if found then
      outcome.displace := true;
      outcome.victim := hit;
    end;
  else
    outcome.bounce := true;
    outcome.reserve := Escalated(lookup.bounces) & !free & !reservation[half].valid;
  end;
end;

-- The same decision as the tracker computes it: per-entry compares reduced
-- by OR trees, and the rule applied at three points after the reduction.
procedure DecideReduced(before : tracker_t; selected : boolean; chosen : entry_t;
                        half : ring_t; lookup : request_t; other : request_t;
                        var outcome : outcome_t);
var
  hit_issued : boolean; hit_waiting : boolean; entry_wins : boolean;
  free : boolean; may : boolean; lost_pair : boolean; victim : entry_t;
begin
  undefine outcome;
  hit_issued := false;
  hit_waiting := false;
  entry_wins := false;
  for e : entry_t do
    if Live(before[e].phase) then
      if before[e].line = lookup.line then
        if before[e].phase = Issued | (selected & chosen = e & !LOOKUP_MISSES_SELECTION) then
          hit_issued := true;
        else
          hit_waiting := true;
          victim := e;
          if !Beats(LookupAge(lookup.stamp), lookup.bounces, before[e].age, before[e].bounces) then
            entry_wins := true;
          end;
        end;
      end;
    end;
  end;

  free := exists e : entry_t do HalfOf(e) = half & before[e].phase = Free end;
  may := MayTake(before, half, lookup.txn);

  lost_pair := false;
  if other.valid & other.line = lookup.line then
    if half = 0 then
      lost_pair := Beats(LookupAge(other.stamp), other.bounces, LookupAge(lookup.stamp), lookup.bounces);
    else
      lost_pair := !Beats(LookupAge(lookup.stamp), lookup.bounces, LookupAge(other.stamp), other.bounces);
    end;
  end;

  outcome.bounce := lost_pair | hit_issued | (hit_waiting & entry_wins) | !may;
  outcome.allocate := !outcome.bounce;
  outcome.displace := !outcome.bounce & hit_waiting;
  if outcome.displace then outcome.victim := victim; end;
  outcome.reserve := outcome.bounce & !lost_pair & !hit_issued & !(hit_waiting & entry_wins)
                     & Escalated(lookup.bounces) & !free & !reservation[half].valid;
end;


-- Requesters

-- Requester action: 0 nothing, then a resend of each txn, a new request for
-- each line and kind, and last the next data flit.
function SendValid(g : ring_t; choice : send_t) : boolean;
begin
  if choice = 0 then return true; end;
  if choice = TXNS + 2 * LINES + 1 then
    return requester[g].data_count > 0 & requester[g].data_wait = 0;
  end;
  if requester[g].data_count > 0 then return false; end;
  if choice <= TXNS then
    return requester[g].txn[choice - 1].phase = TxnResend;
  end;
  if requester[g].made = CW_REQUESTS | (g = 1 & requester[g].made = CCW_REQUESTS) then
    return false;
  end;
  return exists candidate : txn_t do
    (g < WIDE_REQUESTERS | candidate = 0) & requester[g].txn[candidate].phase = TxnIdle
  end;
end;

-- Slice answers: done, retry, or the next read beat
function EventValid(event : event_t) : boolean;
var s : slot_t; kind : 0 .. 2;
begin
  if event = 0 then return true; end;
  s := (event - 1) / 3;
  kind := (event - 1) % 3;
  if !slice[s].valid then return false; end;
  if kind = 0 then return slice[s].write & slice[s].beats = 2; end;
  if kind = 1 then
    return (slice[s].write & slice[s].beats = 2) | (!slice[s].write & slice[s].sent = 0);
  end;
  if slice[s].write then return false; end;
  if answer.valid then
    if answer.kind = 2 then
      return read_queue[HalfOf(slice[s].entry)].count < READ_QUEUE - 1;
    end;
  end;
  return read_queue[HalfOf(slice[s].entry)].count < READ_QUEUE;
end;

procedure Post(g : ring_t; t : txn_t; kind : response_t; stamp : stamp_t; bounces : bounce_t);
begin
  alias txn : requester[g].txn[t] do
    assert txn.phase = TxnOpen "message for a transaction that is not open";
    if kind = ResponseRetry then
      txn.phase := TxnResend;
      txn.stamped := true;
      txn.stamp := stamp;
      txn.bounces := bounces;
    else
      undefine txn;
      txn.phase := TxnIdle;
    end;
  end;
end;

procedure PostReadData(g : ring_t; t : txn_t);
begin
  alias txn : requester[g].txn[t] do
    assert txn.phase = TxnOpen & !txn.write "read data for a transaction that is not an open read";
    undefine txn;
    txn.phase := TxnIdle;
  end;
end;

-- Put the chosen request on the ring's request input
procedure Send(g : ring_t; choice : send_t; var flit : request_t);
var t : txn_t; chosen : boolean;
begin
  undefine flit;
  flit.valid := false;
  if choice = 0 | choice = TXNS + 2 * LINES + 1 then return; end;

  if choice <= TXNS then
    t := choice - 1;
  else
    chosen := false;
    for candidate : txn_t do
      if !chosen & (g < WIDE_REQUESTERS | candidate = 0) & requester[g].txn[candidate].phase = TxnIdle then
        t := candidate;
        chosen := true;
      end;
    end;
    alias txn : requester[g].txn[t] do
      txn.line := (choice - TXNS - 1) / 2;
      txn.write := (choice - TXNS - 1) % 2 = 1;
      txn.stamped := false;
      txn.bounces := 0;
      if txn.write then txn.write_id := requester[g].made; end;
    end;
    requester[g].made := requester[g].made + 1;
  end;

  alias txn : requester[g].txn[t] do
    flit.valid := true;
    flit.txn := t;
    flit.line := txn.line;
    flit.write := txn.write;
    if txn.write then flit.write_id := txn.write_id; end;
    flit.stamped := txn.stamped;
    if txn.stamped then flit.stamp := txn.stamp; end;
    flit.bounces := txn.bounces;

    -- data may reach the home two cycles after the request at the earliest
    if txn.write then
      requester[g].data_count := 2;
      requester[g].data_txn := t;
      requester[g].data_id := txn.write_id;
      requester[g].data_wait := 1;
    end;

    txn.phase := TxnOpen;
    undefine txn.stamped;
    undefine txn.stamp;
    undefine txn.bounces;
  end;
end;


startstate
begin
  undefine requester;
  for g : ring_t do
    requester[g].made := 0;
    requester[g].data_count := 0;
    for t : txn_t do requester[g].txn[t].phase := TxnIdle; end;
  end;

  driven := false;
  skip := false;
  undefine port_request;
  undefine port_data;
  undefine lane_input;
  undefine lane_lookup;
  undefine data_input;
  undefine data_match;
  for g : ring_t do
    port_request[g].valid := false;
    port_data[g].valid := false;
    lane_input[g].valid := false;
    lane_lookup[g].valid := false;
    data_input[g].valid := false;
    data_match[g].flit.valid := false;
  end;

  stamp_next := 0;
  undefine tracker;
  for e : entry_t do tracker[e].phase := Free; end;
  undefine bank;
  undefine reservation;
  undefine write_queue;
  undefine read_queue;
  for g : ring_t do
    reservation[g].valid := false;
    write_queue[g].count := 0;
    read_queue[g].count := 0;
    last_index[g] := HALF_ENTRIES - 1;
  end;
  last_half := 1;
  undefine request_port;
  request_port.valid := false;

  undefine slice;
  for s : slot_t do slice[s].valid := false; end;
  undefine answer;
  answer.valid := false;

  undefine owner;
  for l : line_t do owner[l].valid := false; end;
end;


-- Each cycle takes two rule firings. The requesters first drive the ring
-- inputs, then the clock rule takes the slice inputs and updates the block.

ruleset cw_send : send_t; ccw_send : send_t; stamp_skip : boolean do
rule "requesters drive the ring inputs"
  !driven
  & SendValid(0, cw_send) & SendValid(1, ccw_send)
  & (!stamp_skip | (lane_input[0].valid & !lane_input[0].stamped)
                 | (lane_input[1].valid & !lane_input[1].stamped))
==>
var flit : data_flit_t;
begin
  Send(0, cw_send, port_request[0]);
  Send(1, ccw_send, port_request[1]);
  for g : ring_t do
    undefine flit;
    flit.valid := false;
    if (g = 0 & cw_send = TXNS + 2 * LINES + 1) | (g = 1 & ccw_send = TXNS + 2 * LINES + 1) then
      flit.valid := true;
      flit.txn := requester[g].data_txn;
      flit.beat := 2 - requester[g].data_count;
      flit.write_id := requester[g].data_id;
      requester[g].data_count := requester[g].data_count - 1;
      if requester[g].data_count = 0 then
        undefine requester[g].data_txn;
        undefine requester[g].data_id;
        undefine requester[g].data_wait;
      end;
    elsif requester[g].data_count > 0 & !port_request[g].valid then
      requester[g].data_wait := 0;
    end;
    port_data[g] := flit;
  end;
  skip := stamp_skip;
  driven := true;
end;
end;

ruleset
  port_ready : boolean;
  event : event_t;
  cw_take : boolean; ccw_take : boolean;
  cw_slot : boolean; ccw_slot : boolean
do
rule "clk"
  driven
  & (!port_ready | (request_port.valid & exists x : slot_t do !slice[x].valid end))
  & EventValid(event)
  & (!cw_take | (write_queue[0].count > 0 & write_queue[0].token[0].phase = TokenLoaded))
  & (!ccw_take | (write_queue[1].count > 0 & write_queue[1].token[0].phase = TokenLoaded))
  & (!cw_slot | (read_queue[0].count > 0 | exists e : entry_t do HalfOf(e) = 0 & tracker[e].phase = Respond end))
  & (!ccw_slot | (read_queue[1].count > 0 | exists e : entry_t do HalfOf(e) = 1 & tracker[e].phase = Respond end))
==>
var
  before       : tracker_t;
  port_free    : boolean;
  selected     : boolean;
  chosen       : entry_t;
  escalated    : boolean;
  half         : ring_t;
  outcome      : array [ring_t] of outcome_t;
  reduced      : outcome_t;
  taken        : array [entry_t] of boolean;
  free_entry   : entry_t;
  found        : boolean;
  s            : slot_t;
  e            : entry_t;
  take         : boolean;
  slot_free    : boolean;
  read_entry   : array [ring_t] of entry_t;
  reading      : array [ring_t] of boolean;
  next_lookup  : request_t;
  next_match   : data_stage_t;
begin
  before := tracker;

  -- Slice takes the request port
  port_free := !request_port.valid;
  if port_ready then
    found := false;
    for slot : slot_t do
      if !found & !slice[slot].valid then
        s := slot;
        found := true;
      end;
    end;
    if found then
      e := request_port.entry;
      assert before[e].phase = Issued "request port holds an entry that is not Issued";
      for other : slot_t do
        if slice[other].valid then
          assert slice[other].line != before[e].line "two requests for one line at the slice";
        end;
      end;
      assert owner[before[e].line].valid
             & owner[before[e].line].ring = HalfOf(e)
             & owner[before[e].line].txn = before[e].txn
             "slice request is not the latest accepted request of its line";
      undefine slice[s];
      slice[s].valid := true;
      slice[s].entry := e;
      slice[s].line := before[e].line;
      slice[s].write := before[e].write;
      if before[e].write then slice[s].write_id := before[e].write_id; end;
      slice[s].beats := 0;
      slice[s].sent := 0;
      port_free := true;
      undefine request_port;
      request_port.valid := false;
    end;
  end;

  -- Arbiter selection, made from the entries at the start of the cycle
  selected := false;
  escalated := exists x : entry_t do
    Candidate(before, x, port_free) & Escalated(before[x].bounces)
  end;
  if HalfHas(before, port_free, escalated, 0) | HalfHas(before, port_free, escalated, 1) then
    if HalfHas(before, port_free, escalated, 0) & HalfHas(before, port_free, escalated, 1) then
      half := 1 - last_half;
    elsif HalfHas(before, port_free, escalated, 0) then
      half := 0;
    else
      half := 1;
    end;
    chosen := Pick(before, port_free, escalated, half);
    selected := true;
  end;

  -- Lookups in cycle 2
  for g : ring_t do
    if lane_lookup[g].valid then
      Decide(before, selected, chosen, g, lane_lookup[g], lane_lookup[1 - g], outcome[g]);
      DecideReduced(before, selected, chosen, g, lane_lookup[g], lane_lookup[1 - g], reduced);
      assert outcome[g].bounce = reduced.bounce
             & outcome[g].displace = reduced.displace
             & outcome[g].reserve = reduced.reserve
             & (!outcome[g].displace | outcome[g].victim = reduced.victim)
             "reduced decision differs from the stated steps";
    end;
  end;

  -- Apply the lookups
  for x : entry_t do taken[x] := false; end;
  for g : ring_t do
    if lane_lookup[g].valid then
      alias lookup : lane_lookup[g]; result : outcome[g] do
        if result.bounce then
          Post(g, lookup.txn, ResponseRetry, lookup.stamp, Bump(lookup.bounces));
          if result.reserve then
            cover "half reserved" true;
            reservation[g].valid := true;
            reservation[g].txn := lookup.txn;
          end;
        else
          found := false;
          for x : entry_t do
            if !found & HalfOf(x) = g & before[x].phase = Free then
              free_entry := x;
              found := true;
            end;
          end;
          assert found "allocation without a free entry";
          taken[free_entry] := true;
          undefine tracker[free_entry];
          tracker[free_entry].line := lookup.line;
          tracker[free_entry].stamp := lookup.stamp;
          tracker[free_entry].age := LookupAge(lookup.stamp);
          tracker[free_entry].bounces := lookup.bounces;
          tracker[free_entry].txn := lookup.txn;
          tracker[free_entry].write := lookup.write;
          if lookup.write then
            tracker[free_entry].phase := Data;
            tracker[free_entry].write_id := lookup.write_id;
            tracker[free_entry].stored[0] := false;
            tracker[free_entry].stored[1] := false;
          else
            tracker[free_entry].phase := Ready;
          end;
          owner[lookup.line].valid := true;
          owner[lookup.line].ring := g;
          owner[lookup.line].txn := lookup.txn;
          if reservation[g].valid then
            if reservation[g].txn = lookup.txn then
              cover "reservation honoured" true;
              undefine reservation[g];
              reservation[g].valid := false;
            end;
          end;

          if result.displace then
            alias victim : tracker[result.victim] do
              assert before[result.victim].phase != Issued "Issued entry displaced";
              assert !(selected & chosen = result.victim) "entry displaced in the cycle it was selected";
              cover "entry displaced" true;
              taken[result.victim] := true;
              victim.phase := Respond;
              victim.response := ResponseRetry;
              victim.bounces := Bump(victim.bounces);
              undefine victim.stored;
              undefine victim.write_id;
              undefine victim.age;
            end;
          end;
        end;
      end;
    end;
  end;

  -- Apply the selection
  if selected then
    assert !taken[chosen] "selected entry changed by a lookup";
    taken[chosen] := true;
    tracker[chosen].phase := Issued;
    request_port.valid := true;
    request_port.entry := chosen;
    last_half := HalfOf(chosen);
    last_index[HalfOf(chosen)] := chosen % HALF_ENTRIES;
    if before[chosen].write then
      alias queue : write_queue[HalfOf(chosen)] do
        for b : beat_t do
          undefine queue.token[queue.count];
          queue.token[queue.count].phase := TokenWaiting;
          queue.token[queue.count].entry := chosen;
          queue.token[queue.count].beat := b;
          queue.count := queue.count + 1;
        end;
      end;
    end;
  end;

  -- A write moves to Ready the cycle after its second beat is stored
  for x : entry_t do
    if before[x].phase = Data & !taken[x] then
      if before[x].stored[0] & before[x].stored[1] then
        tracker[x].phase := Ready;
        undefine tracker[x].stored;
      end;
    end;
  end;

  -- Slice answers are registered at the port and take effect a cycle later
  if answer.valid then
    e := answer.entry;
    assert before[e].phase = Issued & !taken[e] "slice answers an entry that is not Issued";
    taken[e] := true;
    if answer.kind = 0 then
      tracker[e].phase := Respond;
      tracker[e].response := ResponseDone;
      undefine tracker[e].write_id;
      undefine tracker[e].age;
    elsif answer.kind = 1 then
      cover "slice retry" true;
      tracker[e].phase := Ready;
    else
      half := HalfOf(e);
      read_queue[half].flit[read_queue[half].count].txn := before[e].txn;
      read_queue[half].flit[read_queue[half].count].beat := answer.beat;
      read_queue[half].count := read_queue[half].count + 1;
      if answer.beat = 1 then
        undefine tracker[e];
        tracker[e].phase := Free;
        undefine bank[e];
      end;
    end;
  end;

  undefine answer;
  answer.valid := false;
  if event > 0 then
    s := (event - 1) / 3;
    answer.valid := true;
    answer.entry := slice[s].entry;
    answer.kind := (event - 1) % 3;
    if answer.kind = 2 then
      answer.beat := slice[s].sent;
    end;
    if answer.kind = 2 & slice[s].sent = 0 then
      slice[s].sent := 1;
    else
      undefine slice[s];
      slice[s].valid := false;
    end;
  end;

  -- Slice takes write beats
  for g : ring_t do
    if g = 0 then take := cw_take; else take := ccw_take; end;
    if take then
      alias queue : write_queue[g] do
        found := false;
        for slot : slot_t do
          if slice[slot].valid then
            if slice[slot].entry = queue.token[0].entry & slice[slot].write then
              s := slot;
              found := true;
            end;
          end;
        end;
        if found then
          assert queue.token[0].beat = slice[s].beats "write beats out of order";
          assert queue.token[0].word.beat = queue.token[0].beat "write beat read from the wrong word";
          assert queue.token[0].word.write_id = slice[s].write_id "write beat carries another write's data";
          slice[s].beats := slice[s].beats + 1;
          for i : 0 .. WRITE_QUEUE - 2 do
            if i + 1 < queue.count then queue.token[i] := queue.token[i + 1]; end;
          end;
          queue.count := queue.count - 1;
          undefine queue.token[queue.count];
        end;
      end;
    end;
  end;

  -- Responses and read data leave in empty output slots
  for g : ring_t do
    if g = 0 then slot_free := cw_slot; else slot_free := ccw_slot; end;
    if slot_free then
      found := false;
      for x : entry_t do
        if !found & HalfOf(x) = g & before[x].phase = Respond then
          found := true;
          taken[x] := true;
          Post(g, before[x].txn, before[x].response, before[x].stamp, before[x].bounces);
          undefine tracker[x];
          tracker[x].phase := Free;
          undefine bank[x];
        end;
      end;
      if read_queue[g].count > 0 then
        alias queue : read_queue[g] do
          if queue.flit[0].beat = 1 then PostReadData(g, queue.flit[0].txn); end;
          for i : 0 .. READ_QUEUE - 2 do
            if i + 1 < queue.count then queue.flit[i] := queue.flit[i + 1]; end;
          end;
          queue.count := queue.count - 1;
          undefine queue.flit[queue.count];
        end;
      end;
    end;
  end;

  -- Bank reads for the write-beat queues, one word a cycle in each bank
  for g : ring_t do
    reading[g] := false;
    alias queue : write_queue[g] do
      for i : 0 .. WRITE_QUEUE - 1 do
        if i < queue.count then
          if queue.token[i].phase = TokenReading then
            queue.token[i].phase := TokenLoaded;
          end;
        end;
      end;
      found := false;
      for i : 0 .. WRITE_QUEUE - 1 do
        if !found & i < queue.count then
          if queue.token[i].phase = TokenWaiting then
            found := true;
            reading[g] := true;
            read_entry[g] := queue.token[i].entry;
            queue.token[i].phase := TokenReading;
            queue.token[i].word := bank[queue.token[i].entry][queue.token[i].beat];
          end;
        end;
      end;
    end;
  end;

  -- Data flits in cycle 2 are stored at the word of the matched entry
  for g : ring_t do
    alias stage : data_match[g] do
      if stage.flit.valid & stage.hit then
        e := stage.entry;
        if reading[g] then
          assert read_entry[g] != e "bank word read and written in one cycle";
        end;
        bank[e][stage.flit.beat].write_id := stage.flit.write_id;
        bank[e][stage.flit.beat].beat := stage.flit.beat;
        if before[e].phase = Data then
          assert before[e].txn = stage.flit.txn "beat stored into an entry that was taken again";
          if tracker[e].phase = Data then
            tracker[e].stored[stage.flit.beat] := true;
          end;
        elsif before[e].phase = Respond then
          cover "beat stored into a displaced entry" true;
        else
          assert (before[e].phase = Ready | before[e].phase = Issued)
                 & before[e].txn = stage.flit.txn
                 & before[e].write_id = stage.flit.write_id
                 "beat stored into an entry that was taken again";
        end;
      end;
    end;
  end;

  -- Data flits in cycle 1 are matched against the entries at its start
  for g : ring_t do
    undefine next_match;
    next_match.flit := data_input[g];
    next_match.hit := false;
    if data_input[g].valid then
      for x : entry_t do
        if HalfOf(x) = g & before[x].phase = Data then
          if before[x].txn = data_input[g].txn & !before[x].stored[data_input[g].beat] then
            next_match.hit := true;
            next_match.entry := x;
          end;
        end;
      end;
    end;
    data_match[g] := next_match;
  end;

  -- Requests in cycle 1 get their stamps, CW before CCW
  if skip then
    stamp_next := (stamp_next + SKIP) % STAMP_MOD;
  end;
  for g : ring_t do
    next_lookup := lane_input[g];
    if next_lookup.valid then
      if !next_lookup.stamped then
        next_lookup.stamped := true;
        next_lookup.stamp := stamp_next;
        stamp_next := (stamp_next + 1) % STAMP_MOD;
      end;
    end;
    lane_lookup[g] := next_lookup;
  end;
  -- The compare only sees ages, so every stored stamp is kept relative to
  -- the counter. This folds the eight rotations of a state into one. Live
  -- entries age by the counter's advance.
  for x : entry_t do
    if tracker[x].phase != Free then
      tracker[x].stamp := (tracker[x].stamp + STAMP_MOD - stamp_next) % STAMP_MOD;
    end;
    if Live(tracker[x].phase) then
      if tracker[x].age + stamp_next >= STAMP_MOD then
        tracker[x].age := STAMP_MOD;
      else
        tracker[x].age := tracker[x].age + stamp_next;
      end;
    end;
  end;
  for g : ring_t do
    if lane_lookup[g].valid then
      lane_lookup[g].stamp := (lane_lookup[g].stamp + STAMP_MOD - stamp_next) % STAMP_MOD;
    end;
    if port_request[g].valid then
      if port_request[g].stamped then
        port_request[g].stamp := (port_request[g].stamp + STAMP_MOD - stamp_next) % STAMP_MOD;
      end;
    end;
    for t : txn_t do
      if requester[g].txn[t].phase = TxnResend then
        requester[g].txn[t].stamp := (requester[g].txn[t].stamp + STAMP_MOD - stamp_next) % STAMP_MOD;
      end;
    end;
  end;
  stamp_next := 0;

  -- Inputs of this cycle move to the cycle 1 registers
  for g : ring_t do
    lane_input[g] := port_request[g];
    data_input[g] := port_data[g];
    undefine port_request[g];
    port_request[g].valid := false;
    undefine port_data[g];
    port_data[g].valid := false;
  end;
  skip := false;
  driven := false;
end;
end;


-- Ownership

invariant "one live entry per line"
  forall e : entry_t do forall f : entry_t do
    (e != f & Live(tracker[e].phase) & Live(tracker[f].phase)) -> tracker[e].line != tracker[f].line
  end end;

invariant "request port holds an Issued entry"
  request_port.valid -> tracker[request_port.entry].phase = Issued;

invariant "slice works only on Issued entries"
  forall s : slot_t do
    slice[s].valid -> tracker[slice[s].entry].phase = Issued
  end;

invariant "write beats belong to Issued writes"
  forall g : ring_t do forall i : 0 .. WRITE_QUEUE - 1 do
    i < write_queue[g].count
      -> (tracker[write_queue[g].token[i].entry].phase = Issued
          & tracker[write_queue[g].token[i].entry].write)
  end end;

invariant "a reservation names a transaction that is waiting"
  forall g : ring_t do
    reservation[g].valid -> requester[g].txn[reservation[g].txn].phase != TxnIdle
  end;


-- Progress

-- The block can always go quiet: every entry free, nothing in flight and
-- every request answered. A write whose data can never arrive, a
-- reservation that is never honoured or a response that never leaves all
-- break it.
liveness "the block can go quiet"
  !CHECK_PROGRESS
  | (forall e : entry_t do tracker[e].phase = Free end
     & forall g : ring_t do
         !reservation[g].valid & !lane_input[g].valid & !lane_lookup[g].valid
         & write_queue[g].count = 0 & read_queue[g].count = 0
         & forall t : txn_t do requester[g].txn[t].phase = TxnIdle end
       end
     & !request_port.valid & !answer.valid
     & forall s : slot_t do !slice[s].valid end);
